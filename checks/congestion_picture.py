#!/usr/bin/env python3
"""Picture of a top's routing congestion at global route.

usage: congestion_picture.py HEATMAP.csv GUIDES OUTPUT.png

HEATMAP.csv is the viewer's routing congestion map of the global route
(flow/compact/congestion_map.tcl), one line a routing cell with its box
and its usage in percent of the cell's capacity. GUIDES, a dump of
checks/guide_dump.tcl, gives the die and the macros, which are drawn as
outlines; cells under a macro are left white. A cell is grey under 50%,
then green, yellow and orange, and red above 100%. Prints the count of
cells outside the macros in each band, and fails on an unparsed line.
"""

import collections
import struct
import sys
import zlib

BANDS = [(0.5, "#b0b0b0"), (0.7, "#2e9e3e"), (0.9, "#e0c020"), (1.0, "#f08020"), (float("inf"), "#d02020")]


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    die = None
    macros = []
    for line in open(sys.argv[2]):
        fields = line.split()
        if fields and fields[0] == "die":
            die = tuple(float(value) for value in fields[1:5])
        elif fields and fields[0] == "macro":
            macros.append(tuple(float(value) for value in fields[3:7]))
    if die is None:
        raise SystemExit(f"congestion: no die in {sys.argv[2]}")
    cells = []
    with open(sys.argv[1]) as heatmap:
        header = heatmap.readline()
        if not header.startswith("x0,y0,x1,y1"):
            raise SystemExit(f"congestion: {sys.argv[1]} is not a heat map dump")
        for number, line in enumerate(heatmap, 2):
            try:
                cells.append(tuple(float(value) for value in line.split(",")))
            except ValueError:
                raise SystemExit(f"congestion: {sys.argv[1]}:{number}: unparsed line")
    if not cells:
        raise SystemExit(f"congestion: {sys.argv[1]} has no cells")

    def under_macro(x0, y0, x1, y1):
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        return any(mx0 <= cx <= mx1 and my0 <= cy <= my1 for mx0, my0, mx1, my1 in macros)

    width = 800
    scale = width / die[2]
    height = int(die[3] * scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    counts = collections.Counter()
    for x0, y0, x1, y1, value in cells:
        if under_macro(x0, y0, x1, y1):
            continue
        share = value / 100.0
        band = next(index for index, (limit, colour) in enumerate(BANDS) if share <= limit)
        counts[band] += 1
        colour = BANDS[band][1]
        rgb = tuple(int(colour[k:k + 2], 16) for k in (1, 3, 5))
        for y in range(int(y0 * scale), min(height, max(int(y0 * scale) + 1, int(y1 * scale)))):
            row = pixels[height - 1 - y]
            for x in range(int(x0 * scale), min(width, max(int(x0 * scale) + 1, int(x1 * scale)))):
                row[x] = rgb
    for x0, y0, x1, y1 in macros + [(0.0, 0.0, die[2], die[3])]:
        for x in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
            for y in (y0, y1):
                pixels[max(0, min(height - 1, height - 1 - int(y * scale)))][x] = (32, 32, 32)
        for y in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
            for x in (x0, x1):
                pixels[height - 1 - y][max(0, min(width - 1, int(x * scale)))] = (32, 32, 32)
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(sys.argv[3], "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    names = ["under 50%", "50 to 70%", "70 to 90%", "90 to 100%", "over 100%"]
    print("congestion: " + ", ".join(f"{counts[index]} cells {name}" for index, name in enumerate(names)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
