#!/usr/bin/env python3
"""Routing demand across the top's cut lines against the tracks of an outline.

usage: cut_lines.py GUIDES [--measured COMPACT_GUIDES]
       cut_lines.py --selftest

GUIDES is a dump of a routed top's global-route guides (checks/guide_dump.tcl).
The demand of each cut line is the number of guide crossings there, on the
layers that run across it. The capacity is given for the dumped outline and
for the compact outline, from the layers' track pitches, the share of each
layer that global routing keeps back and the TopMetal1 straps. Prints one
table row a cut line and CUTS PASS, or CUTS FAIL where a line of the compact
outline has more demand than usable tracks or the dump cannot be read.
"""

import collections
import re
import sys

# Signal layers up to TopMetal1: direction, pitch (um), share kept back
LAYERS = {
    "Metal2": ("V", 0.48, 0.2),
    "Metal3": ("H", 0.42, 0.1),
    "Metal4": ("V", 0.48, 0.05),
    "Metal5": ("H", 0.42, 0.05),
    "TopMetal1": ("V", 2.28, 0.05),
}
# TopMetal1 straps of the top's grid, 3.2 um wide every 50.4 um
STRAP_SHARE = {"TopMetal1": 3.2 / 50.4}

PARTITION = (2556.96, 378.0)
SRAM_HEIGHT = 118.78
# Global routing cells of the dumped top
GCELL = 7.2


def outline(die_width, die_height, west, south, channel, core_margin_y=7.56):
    """Cut lines of one outline: name, direction of the line, fixed coordinate, span."""
    width, height = PARTITION
    east_edge = west + width
    rows = [south + k * (height + channel) for k in range(4)]
    column_top = rows[-1] + height
    sram_bottom = die_height - core_margin_y - SRAM_HEIGHT
    middle = west + width / 2
    lines = []
    for k, y in enumerate(rows):
        lines.append((f"east strip beside u_trial{k}", "H", y + height / 2, (east_edge, die_width)))
        lines.append((f"west strip beside u_trial{k}", "H", y + height / 2, (0.0, west)))
    for k in range(3):
        lines.append((f"channel above u_trial{k}", "V", middle, (rows[k] + height, rows[k + 1])))
    lines.append(("south margin", "V", middle, (0.0, rows[0])))
    lines.append(("north band under the SRAMs", "V", east_edge - 400.0, (column_top, sram_bottom)))
    lines.append(("north strip, whole height", "V", middle, (column_top, die_height)))
    return lines


def crossings(guides, line):
    """Guide crossings of a cut line of the dumped outline, by layer.

    The line is moved to the nearest edge of the routing grid's cells, so
    that a guide of one cell, a via stack, never counts as a crossing.
    """
    name, direction, fixed, (low, high) = line
    fixed = round(fixed / GCELL) * GCELL
    count = collections.Counter()
    for net, layer, box in guides:
        layer_direction = LAYERS[layer][0]
        x0, y0, x1, y1 = box
        if direction == "H" and layer_direction == "V":
            if y0 < fixed < y1 and low <= (x0 + x1) / 2 <= high:
                count[layer] += 1
        elif direction == "V" and layer_direction == "H":
            if x0 < fixed < x1 and low <= (y0 + y1) / 2 <= high:
                count[layer] += 1
    return count


def capacity(line):
    name, direction, fixed, (low, high) = line
    tracks = 0.0
    usable = 0.0
    for layer, (layer_direction, pitch, kept) in LAYERS.items():
        if (direction == "H") != (layer_direction == "V"):
            continue
        count = (high - low) / pitch
        tracks += count
        usable += count * (1 - kept) * (1 - STRAP_SHARE.get(layer, 0.0))
    return tracks, usable


def read(path):
    guides = []
    die = None
    for number, text in enumerate(open(path), 1):
        fields = text.split()
        if not fields or fields[0].startswith("#") or fields[0] == "macro":
            continue
        if fields[0] == "die" and len(fields) == 5:
            die = tuple(float(value) for value in fields[1:])
        elif fields[0] == "guide" and len(fields) == 8:
            if fields[3] not in LAYERS:
                if fields[3] == "Metal1":
                    continue
                raise SystemExit(f"CUTS FAIL {path}:{number}: layer {fields[3]} is not a signal layer")
            if fields[2] == "CLOCK":
                pass
            guides.append((fields[1], fields[3], tuple(float(value) for value in fields[4:8])))
        else:
            raise SystemExit(f"CUTS FAIL {path}:{number}: unparsed line")
    if die is None or not guides:
        raise SystemExit(f"CUTS FAIL {path}: no die or no guides")
    return die, guides


BEFORE = (3017.28, 1886.22, 200.16, 41.58, 37.8)
AFTER = (2880.0, 1799.28, 122.88, 15.12, 18.9)


def table(die, guides, measured=None):
    if abs(die[2] - BEFORE[0]) > 0.01 or abs(die[3] - BEFORE[1]) > 0.01:
        raise SystemExit(f"CUTS FAIL the guides are of a {die[2]} x {die[3]} um die, not release 2.2's")
    if measured and (abs(measured[0][2] - AFTER[0]) > 0.01 or abs(measured[0][3] - AFTER[1]) > 0.01):
        raise SystemExit("CUTS FAIL the measured guides are not of the compact die")
    rows = []
    for old, new in zip(outline(*BEFORE), outline(*AFTER)):
        demand = crossings(guides, old)
        own = sum(crossings(measured[1], new).values()) if measured else None
        rows.append((old[0], sum(demand.values()), dict(demand), capacity(old), capacity(new), own))
    return rows


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--selftest":
        return selftest()
    if len(sys.argv) == 4 and sys.argv[2] == "--measured":
        measured = read(sys.argv[3])
    elif len(sys.argv) == 2:
        measured = None
    else:
        raise SystemExit(__doc__)
    die, guides = read(sys.argv[1])
    faults = 0
    print("| cut line | demand 2.2 | by layer | tracks 2.2 | usable 2.2 | tracks 3.0 | usable 3.0 "
          "| demand 2.2 / usable 3.0 | demand 3.0 | demand 3.0 / usable 3.0 |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for name, total, by_layer, (tracks_old, usable_old), (tracks_new, usable_new), own in table(die, guides, measured):
        share = total / usable_new
        layers = " ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items()))
        own_text = f"{own} | {100 * own / usable_new:.0f}%" if own is not None else "- | -"
        print(f"| {name} | {total} | {layers} | {tracks_old:.0f} | {usable_old:.0f} | {tracks_new:.0f} "
              f"| {usable_new:.0f} | {100 * share:.0f}% | {own_text} |")
        if share > 1.0 or (own is not None and own > usable_new):
            faults += 1
    print(f"CUTS {'FAIL' if faults else 'PASS'}: {faults} cut lines of the compact outline over their usable tracks")
    return 1 if faults else 0


def selftest():
    """A dump with a crowded east strip must fail, and an unparsed line too."""
    import tempfile
    import os
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "guides.txt")
        with open(path, "w") as out:
            out.write("die 0 0 3017.28 1886.22\n")
            for index in range(900):
                x = 2760.0 + (index % 250)
                out.write(f"guide n{index} SIGNAL Metal4 {x} 100 {x + 0.5} 400\n")
        die, guides = read(path)
        east = [row for row in table(die, guides) if row[0] == "east strip beside u_trial0"][0]
        crowded = east[1] > east[4][1]
        with open(path, "a") as out:
            out.write("nonsense\n")
        try:
            read(path)
            unparsed = False
        except SystemExit:
            unparsed = True
    ok = crowded and unparsed
    print(f"CUTS self-test {'PASS' if ok else 'FAIL'}: crowded strip {'caught' if crowded else 'missed'}, "
          f"unparsed line {'caught' if unparsed else 'missed'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
