#!/usr/bin/env python3
"""Congestion picture

Draws the die outline, the SRAM macros (grey) and the gcell edges over their
adjusted capacity from a global-route congestion report, as a PNG 600 pixels
tall. Each edge is drawn a little larger than its gcell, in yellow where it
lacks one track, orange for two and red for three or more.

Usage: congestion_picture.py DEF REPORT OUT.png
"""

import re
import struct
import sys
import zlib


def read_def(path):
    units = 1000.0
    die = None
    macros = []
    in_components = False
    pending = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*- (\S+) (sky130_sram_\S+)", line)
                if match:
                    pending = match.group(2)
                if pending:
                    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if place:
                        macros.append((pending, float(place.group(2)) / units, float(place.group(3)) / units,
                                       place.group(4)))
                        pending = None
    if die is None:
        sys.exit("congestion_picture: no DIEAREA in " + path)
    return die, macros


def read_report(path):
    edges = []
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("violation type:"):
                current = {"kind": line.split(":", 1)[1].strip()}
            elif "congestion:" in line and current is not None:
                current["lack"] = int(re.search(r"congestion:(-?\d+)", line).group(1))
            elif line.strip().startswith("bbox") and current is not None:
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                if len(numbers) != 4 or "lack" not in current:
                    sys.exit("congestion_picture: unparsed entry near: " + line.strip())
                current["box"] = numbers
                edges.append(current)
                current = None
    return edges


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, report_path, out = sys.argv[1:]
    die, macros = read_def(def_path)
    edges = read_report(report_path)
    sizes = {
        "sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54),
        "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5),
        "sky130_sram_1kbyte_1rw1r_8x1024_8": (455.3, 446.46),
    }
    height = 600
    scale = height / (die[3] - die[1])
    width = int(round((die[2] - die[0]) * scale))
    pixels = bytearray([255]) * (width * height * 3)

    def fill(x0, y0, x1, y1, colour, outline=None):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, max(left, int((x1 - die[0]) * scale)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height - 1, max(top, int((die[3] - y0) * scale)))
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                edge = x in (left, right) or y in (top, bottom)
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(outline if outline and edge else colour)

    fill(die[0], die[1], die[2], die[3], (255, 255, 255), (0, 0, 0))
    for name, x, y, orient in macros:
        size = sizes.get(name)
        if size is None:
            sys.exit("congestion_picture: no size for " + name)
        w, h = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
        fill(x, y, x + w, y + h, (216, 216, 216), (128, 128, 128))
    colours = {1: (240, 192, 0), 2: (240, 112, 0), 3: (224, 0, 0)}
    for edge in sorted(edges, key=lambda item: item["lack"]):
        x0, y0, x1, y1 = edge["box"]
        grow = 3.0 / scale
        fill(x0 - grow, y0 - grow, x1 + grow, y1 + grow, colours[max(1, min(edge["lack"], 3))])
    write_png(out, width, height, pixels)
    tracks = sum(edge["lack"] for edge in edges)
    print(f"congestion_picture: {len(edges)} edges, {tracks} tracks over capacity, written {out}")


if __name__ == "__main__":
    main()
