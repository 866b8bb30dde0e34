# Sardine-AFD GDS merge
import os
import sys

import pya

top_name = "afd_top"
metal_layers = (68, 69, 70, 71, 72)
pin_datatype = 16
drawing_datatype = 20


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


# Load the layer map and DEF options of the kit
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config

# Name every LEF by its full path
# The technology file lists its LEFs relative to the DEF, which would drop the vias of a DEF read from elsewhere.
lef_files = [os.path.abspath(path) for path in lefs.split()]
for path in lef_files:
    if not os.path.exists(path):
        fail(f"no LEF {path}")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Take every cell's layout from the cell libraries
# The SRAM LEFs name no FOREIGN cell, so the DEF reader is told to take the GDS for all of them.
libraries = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    print(f"gds: read {path} ({library.cells()} cells)")
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 2

# Read the DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"no top cell {top_name} in the DEF")
print(f"gds: read the DEF, {layout.cells()} cells")

# Check that every macro of the LEFs that the DEF places has a layout
macros = set()
for path in lef_files:
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
library_cells = set()
for library in libraries:
    for cell in library.each_cell():
        library_cells.add(cell.name)
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed if name in macros and name not in library_cells)
if missing:
    fail(f"{len(missing)} placed cells have no layout, first {missing[:5]}")
print(f"gds: {len(placed & macros)} cell masters placed, each with a layout")

# Copy the block's pin shapes to the drawing datatype
# The pins stand on datatype 16 alone, and metal that stops at a pin would otherwise not reach the wire behind it.
copied = 0
for layer_number in metal_layers:
    source = layout.find_layer(layer_number, pin_datatype)
    if source is None:
        continue
    target = layout.layer(layer_number, drawing_datatype)
    shapes = top.shapes(source)
    for shape in shapes.each():
        if shape.is_text():
            continue
        top.shapes(target).insert(shape)
        copied += 1
print(f"gds: copied {copied} pin shapes to datatype {drawing_datatype}")

# Write the merged layout
# The writer stamps the library and every cell with the time of the run, so
# two builds of one DEF would differ. The stamps are written as zero.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"gds: written {out}")
