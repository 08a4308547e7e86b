#!/usr/bin/env python3
"""Sides and cut lines of release 4.0's top, sized from release 3.0's layout.

usage: sizing.py sides --partition LEF --settings FILE... --placed TABLE --routed TABLE
                       [--hold ESTIMATE] --guides GUIDES
       sizing.py cuts --partition LEF --settings FILE... --guides GUIDES --measured GUIDES
       sizing.py --selftest

Release 4.0's outline comes from the top's settings files, later files
overriding earlier ones, and the partition's abstract. Sites are counted
as the floorplan leaves them. The side tables come from
flow/sp_top/side_table.tcl, the hold estimate from
flow/sp_top/hold_estimate.tcl and the guides from checks/guide_dump.tcl.
Ends with SIZING or CUTS, then PASS or FAIL.
"""

import argparse
import collections
import math
import os
import re
import sys
import tempfile

ROW = 3.78
SITE = 0.48
PIECE = 4.8
PARTITIONS = 4
SRAM_HEIGHT = 118.78
RECIPROCAL_WIDTH = 416.64
HISTORY_WIDTH = 784.48
SIDES = ("west", "east", "north_west", "north_east", "south")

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
# Global routing cells of the dumped tops
GCELL = 7.2

Outline = collections.namedtuple(
    "Outline", "die_width die_rows west_strip channel south_margin partition_width partition_height "
    "core_margin_x core_margin_y sram_gap sram_halo_x sram_halo_y")

RELEASE_30 = Outline(2880.0, 476, 122.88, 18.9, 15.12, 2556.96, 378.0, 9.6, 7.56, 9.6, 10.0, 15.0)


def read_settings(paths):
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^set (\w+) (-?[0-9.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def read_partition(path):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", open(path).read(), re.M)
    if not match:
        raise SystemExit(f"SIZING FAIL {path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def outline_of(settings, partition):
    values = read_settings(settings)
    names = ("die_width", "die_rows", "west_strip", "channel", "south_margin", "core_margin_x",
             "core_margin_y", "sram_gap", "sram_halo_x", "sram_halo_y")
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit(f"SIZING FAIL the settings give no {', '.join(missing)}")
    width, height = read_partition(partition)
    return Outline(values["die_width"], int(values["die_rows"]), values["west_strip"], values["channel"],
                   values["south_margin"], width, height, values["core_margin_x"], values["core_margin_y"],
                   values["sram_gap"], values["sram_halo_x"], values["sram_halo_y"])


def geometry(outline):
    """Die, core, macro boxes and the column's edges of an outline."""
    o = outline
    die_height = o.die_rows * ROW
    core = (o.core_margin_x, o.core_margin_y, o.die_width - o.core_margin_x, die_height - o.core_margin_y)
    partitions = []
    y = o.south_margin
    for index in range(PARTITIONS):
        partitions.append((o.west_strip, y, o.west_strip + o.partition_width, y + o.partition_height))
        y += o.partition_height + o.channel
    sram_y = core[3] - SRAM_HEIGHT
    srams = [(core[0], sram_y, core[0] + RECIPROCAL_WIDTH, core[3])]
    x = core[2]
    for index in range(2):
        x = math.floor((x - HISTORY_WIDTH) / SITE + 1e-9) * SITE
        srams.append((x, sram_y, x + HISTORY_WIDTH, core[3]))
        x -= o.sram_gap
    return {
        "die": (0.0, 0.0, o.die_width, die_height), "core": core, "partitions": partitions, "srams": srams,
        "west_edge": o.west_strip, "east_edge": o.west_strip + o.partition_width,
        "column_top": partitions[-1][3], "middle": o.die_width / 2, "sram_bottom": sram_y,
    }


def band_rows(outline, partition_halo=4.8):
    """Rows between the column and the SRAMs' halo, as the floorplan counts them."""
    place = geometry(outline)
    return int(math.floor((place["sram_bottom"] - outline.sram_halo_y - place["column_top"] - partition_halo) / ROW
                          + 1e-6))


def side_of(place, x, y):
    if y >= place["column_top"]:
        return "north_west" if x < place["middle"] else "north_east"
    if x < place["west_edge"]:
        return "west"
    if x >= place["east_edge"]:
        return "east"
    return "south"


def sites(outline):
    """Placeable area of each side, in um2."""
    place = geometry(outline)
    core = place["core"]
    area = collections.Counter()
    halo_x, halo_y = outline.sram_halo_x, outline.sram_halo_y
    macros = place["partitions"] + place["srams"]
    rows = int(math.floor((core[3] - core[1]) / ROW + 1e-9))
    for index in range(rows):
        y0 = core[1] + index * ROW
        y1 = y0 + ROW
        if y0 < outline.south_margin - 1e-6:
            continue
        spans = [(core[0], core[2])]
        for llx, lly, urx, ury in macros:
            if y1 <= lly - halo_y + 1e-6 or y0 >= ury + halo_y - 1e-6:
                continue
            cut = []
            for x0, x1 in spans:
                left = core[0] + math.floor((llx - halo_x - core[0]) / SITE + 1e-9) * SITE
                right = core[0] + math.ceil((urx + halo_x - core[0]) / SITE - 1e-9) * SITE
                if right <= x0 or left >= x1:
                    cut.append((x0, x1))
                    continue
                if left > x0:
                    cut.append((x0, left))
                if right < x1:
                    cut.append((right, x1))
            spans = cut
        for x0, x1 in spans:
            x = x0
            while x < x1 - 1e-6:
                width = min(x1, x + PIECE) - x
                area[side_of(place, x + width / 2, (y0 + y1) / 2)] += width * ROW
                x += width
    return area


def cut_lines(outline):
    """Cut lines of an outline: name, direction of the line, fixed coordinate, span."""
    place = geometry(outline)
    lines = []
    for index, (llx, lly, urx, ury) in enumerate(place["partitions"]):
        middle = (lly + ury) / 2
        lines.append((f"east strip beside u_trial{index}", "H", middle, (urx, outline.die_width)))
        lines.append((f"west strip beside u_trial{index}", "H", middle, (0.0, llx)))
    across = outline.west_strip + outline.partition_width / 2
    for index in range(PARTITIONS - 1):
        lines.append((f"channel above u_trial{index}", "V", across,
                      (place["partitions"][index][3], place["partitions"][index + 1][1])))
    lines.append(("south margin", "V", across, (0.0, place["partitions"][0][1])))
    lines.append(("north band under the SRAMs", "V", place["east_edge"] - 400.0,
                  (place["column_top"], place["sram_bottom"])))
    lines.append(("north strip, whole height", "V", across, (place["column_top"], place["die"][3])))
    return lines


def crossings(guides, line):
    """Guide crossings of a cut line, on the layers that run across it.

    The line is moved to the nearest edge of the routing grid's cells, so
    that a guide of one cell, a via stack, never counts as a crossing.
    """
    name, direction, fixed, (low, high) = line
    fixed = round(fixed / GCELL) * GCELL
    count = 0
    for layer, box in guides:
        x0, y0, x1, y1 = box
        if direction == "H" and LAYERS[layer][0] == "V":
            count += y0 < fixed < y1 and low <= (x0 + x1) / 2 <= high
        elif direction == "V" and LAYERS[layer][0] == "H":
            count += x0 < fixed < x1 and low <= (y0 + y1) / 2 <= high
    return count


def usable(line):
    name, direction, fixed, (low, high) = line
    total = 0.0
    for layer, (layer_direction, pitch, kept) in LAYERS.items():
        if (direction == "H") == (layer_direction == "V"):
            total += (high - low) / pitch * (1 - kept) * (1 - STRAP_SHARE.get(layer, 0.0))
    return total


def read_guides(path):
    guides = []
    die = None
    for number, text in enumerate(open(path), 1):
        fields = text.split()
        if not fields or fields[0].startswith("#") or fields[0] == "macro":
            continue
        if fields[0] == "die" and len(fields) == 5:
            die = tuple(float(value) for value in fields[1:])
        elif fields[0] == "guide" and len(fields) == 8:
            if fields[3] == "Metal1":
                continue
            if fields[3] not in LAYERS:
                raise SystemExit(f"SIZING FAIL {path}:{number}: layer {fields[3]} is not a signal layer")
            guides.append((fields[3], tuple(float(value) for value in fields[4:8])))
        else:
            raise SystemExit(f"SIZING FAIL {path}:{number}: unparsed line")
    if die is None or not guides:
        raise SystemExit(f"SIZING FAIL {path}: no die or no guides")
    return die, guides


def check_die(die, outline, path):
    if abs(die[2] - outline.die_width) > 0.01 or abs(die[3] - outline.die_rows * ROW) > 0.01:
        raise SystemExit(f"SIZING FAIL {path} is of a {die[2]} x {die[3]} um die, not the outline's")


def read_side_table(path):
    """Cells by side from a side table: count and area."""
    cells = {}
    for number, text in enumerate(open(path), 1):
        match = re.search(r"\s(\w+)\s+(\d+) cells\s+([0-9.]+) um2 in\s+([0-9.]+) um2 of sites", text)
        if match:
            if match.group(1) not in ("west_side", "east_side"):
                cells[match.group(1)] = (int(match.group(2)), float(match.group(3)))
        elif text.strip() and not text.startswith("#"):
            raise SystemExit(f"SIZING FAIL {path}:{number}: unparsed line")
    if set(cells) != set(SIDES):
        raise SystemExit(f"SIZING FAIL {path}: sides {sorted(cells)} instead of {sorted(SIDES)}")
    return cells


def read_hold(path):
    """Hold buffers of the estimate at the expected skew, by side."""
    cells = {}
    for number, text in enumerate(open(path), 1):
        match = re.match(r"hold estimate at the expected skew (\w+)\s+(\d+) cells\s+([0-9.]+) um2", text)
        if match and match.group(1) not in ("west_side", "east_side"):
            cells[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    if set(cells) != set(SIDES):
        raise SystemExit(f"SIZING FAIL {path}: no estimate at the expected skew for every side")
    return cells


def strip_width(outline, side, area, density):
    """Strip width at which AREA fills the strip's sites to the placer's density."""
    width = outline.west_strip if side == "west" else outline.die_width - outline.west_strip - outline.partition_width
    current = sites(outline)[side]
    height = current / (width - outline.core_margin_x - outline.sram_halo_x)
    return area / density / height + outline.core_margin_x + outline.sram_halo_x


def sides_table(outline, placed, routed, hold, guides_path, density):
    old_sites = sites(RELEASE_30)
    new_sites = sites(outline)
    faults = 0
    east = outline.die_width - outline.west_strip - outline.partition_width
    place = geometry(outline)
    print(f"outline: die {outline.die_width:.2f} x {outline.die_rows * ROW:.2f} um, partition "
          f"{outline.partition_width:.2f} x {outline.partition_height:.2f} um, west strip {outline.west_strip:.2f}, "
          f"east strip {east:.2f}, channels {outline.channel:.2f}, south margin {outline.south_margin:.2f}, "
          f"north strip {place['die'][3] - place['column_top']:.2f} um, band of {band_rows(outline)} rows under the SRAMs")
    print("| side | sites 3.0 (um2) | sites 4.0 (um2) | placed 3.0 (um2) | hold estimate (um2) "
          "| placed and hold in 4.0 | routed 3.0 (um2) | routed in 4.0 |")
    print("|---|---|---|---|---|---|---|---|")
    for side in SIDES:
        if old_sites[side] == 0 and new_sites[side] == 0:
            continue
        extra = hold[side][1] if hold else 0.0
        share = (placed[side][1] + extra) / new_sites[side] if new_sites[side] else math.inf
        routed_share = routed[side][1] / new_sites[side] if new_sites[side] else math.inf
        print(f"| {side} | {old_sites[side]:.0f} | {new_sites[side]:.0f} | {placed[side][1]:.0f} | {extra:.0f} "
              f"| {100 * share:.1f}% | {routed[side][1]:.0f} | {100 * routed_share:.1f}% |")
        if share > density:
            faults += 1
    for name, parts in (("west side", ("west", "north_west")), ("east side", ("east", "north_east"))):
        area = sum(new_sites[part] for part in parts)
        cells = sum(placed[part][1] + (hold[part][1] if hold else 0.0) for part in parts)
        grown = sum(routed[part][1] for part in parts)
        print(f"| {name} | {sum(old_sites[part] for part in parts):.0f} | {area:.0f} "
              f"| {sum(placed[part][1] for part in parts):.0f} "
              f"| {sum(hold[part][1] for part in parts) if hold else 0.0:.0f} | {100 * cells / area:.1f}% "
              f"| {grown:.0f} | {100 * grown / area:.1f}% |")
    densest = max((placed[side][1] / old_sites[side], side) for side in SIDES if old_sites[side])
    print(f"release 3.0's densest side at placement: {densest[1]} at {100 * densest[0]:.1f}%")
    for side, width in (("west", outline.west_strip), ("east", east)):
        needed = strip_width(outline, side, routed[side][1], density)
        print(f"{side} strip: {width:.2f} um, routed cells of release 3.0 at the placer's density of "
              f"{density:.2f} need {needed:.2f} um")
    faults += cuts_table(outline, guides_path, None)
    print(f"SIZING {'FAIL' if faults else 'PASS'}: {faults} sides or cut lines over the placer's density or "
          "their usable tracks")
    return 1 if faults else 0


def cuts_table(outline, guides_path, measured_path):
    die, guides = read_guides(guides_path)
    check_die(die, RELEASE_30, guides_path)
    own = None
    if measured_path:
        die, own = read_guides(measured_path)
        check_die(die, outline, measured_path)
    faults = 0
    print("| cut line | demand 3.0 | usable 3.0 | usable 4.0 | demand 3.0 / usable 4.0 | demand 4.0 "
          "| demand 4.0 / usable 4.0 |")
    print("|---|---|---|---|---|---|---|")
    for old, new in zip(cut_lines(RELEASE_30), cut_lines(outline)):
        demand = crossings(guides, old)
        room = usable(new)
        share = demand / room if room else math.inf
        own_demand = crossings(own, new) if own is not None else None
        own_text = f"{own_demand} | {100 * own_demand / room:.0f}%" if own is not None else "- | -"
        print(f"| {new[0]} | {demand} | {usable(old):.0f} | {room:.0f} | {100 * share:.0f}% | {own_text} |")
        if share > 1.0 or (own_demand is not None and own_demand > room):
            faults += 1
    return faults


def selftest():
    """Release 3.0's own sites must come out as its side table gave them,
    a crowded side and a crowded cut line must fail, and an unparsed line too."""
    expected = {"west": 161890, "east": 283119, "north_west": 197624, "north_east": 83833}
    found = sites(RELEASE_30)
    ok_sites = all(abs(found[side] - area) <= 1.0 for side, area in expected.items())
    with tempfile.TemporaryDirectory() as folder:
        table = os.path.join(folder, "sides.txt")
        with open(table, "w") as out:
            for side in SIDES:
                area = 150000.0 if side == "east" else 1000.0
                out.write(f"side x {side} 10 cells {area} um2 in 1 um2 of sites, 1.0%\n")
        cells = read_side_table(table)
        guides = os.path.join(folder, "guides.txt")
        with open(guides, "w") as out:
            out.write("die 0 0 2880.0 1799.28\n")
            for index in range(1200):
                x = 2700.0 + (index % 170)
                out.write(f"guide n{index} SIGNAL Metal4 {x} 100 {x + 0.5} 400\n")
        outline = RELEASE_30._replace(die_width=2599.68, die_rows=429, west_strip=126.72,
                                      partition_width=2237.76, partition_height=328.86)
        with open(os.devnull, "w") as quiet:
            saved, sys.stdout = sys.stdout, quiet
            try:
                crowded = sides_table(outline, cells, cells, None, guides, 0.65) == 1
                busy = cuts_table(outline, guides, None) > 0
            finally:
                sys.stdout = saved
        with open(table, "a") as out:
            out.write("nonsense\n")
        try:
            read_side_table(table)
            unparsed = False
        except SystemExit:
            unparsed = True
    ok = ok_sites and crowded and busy and unparsed
    print(f"SIZING self-test {'PASS' if ok else 'FAIL'}: release 3.0's sites "
          f"{'reproduced' if ok_sites else 'missed'}, crowded side {'caught' if crowded else 'missed'}, "
          f"crowded cut line {'caught' if busy else 'missed'}, unparsed line {'caught' if unparsed else 'missed'}")
    return 0 if ok else 1


def main():
    if sys.argv[1:] == ["--selftest"]:
        return selftest()
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=("sides", "cuts"))
    parser.add_argument("--partition", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--placed")
    parser.add_argument("--routed")
    parser.add_argument("--hold")
    parser.add_argument("--measured")
    options = parser.parse_args()
    for path in [options.partition, options.guides] + options.settings + \
            [path for path in (options.placed, options.routed, options.hold, options.measured) if path]:
        if not os.path.isfile(path):
            raise SystemExit(f"SIZING FAIL missing {path}")
    outline = outline_of(options.settings, options.partition)
    if options.mode == "sides":
        if not (options.placed and options.routed):
            raise SystemExit("SIZING FAIL sides needs --placed and --routed")
        hold = read_hold(options.hold) if options.hold else None
        density = read_settings(options.settings).get("place_density")
        if density is None:
            raise SystemExit("SIZING FAIL the settings give no place_density")
        return sides_table(outline, read_side_table(options.placed), read_side_table(options.routed), hold,
                           options.guides, density)
    if not options.measured:
        raise SystemExit("CUTS FAIL cuts needs --measured")
    faults = cuts_table(outline, options.guides, options.measured)
    print(f"CUTS {'FAIL' if faults else 'PASS'}: {faults} cut lines over release 4.0's usable tracks")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
