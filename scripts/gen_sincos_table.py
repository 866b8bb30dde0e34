#!/usr/bin/env python3
"""Write rtl/sincos_table.sv, the quarter-wave sine table of the burst correlator."""

import math
import pathlib
import sys

target = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "sincos_table.sv"
text = target.read_text()

# Build the case items
items = [f"      7'd{index}: quarter = 7'd{round(127 * math.sin(2 * math.pi * index / 256))};" for index in range(65)]

# Splice them between the case header and the default item
head, rest = text.split("    case (index)\n", 1)
_, tail = rest.split("      default: quarter", 1)
fresh = head + "    case (index)\n" + "\n".join(items) + "\n      default: quarter" + tail

if "--check" in sys.argv:
    if fresh != text:
        print("sincos_table.sv differs from its generator")
        sys.exit(1)
    print("sincos_table.sv matches its generator")
else:
    target.write_text(fresh)
    print(f"wrote {target}")
