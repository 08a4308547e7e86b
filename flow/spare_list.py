#!/usr/bin/env python3
"""Spare cells of a DEF: instance, master, lower-left corner, orientation and group."""

import argparse
import re
import sys

SPARE = re.compile(r"spare_([^_]+)_\S+")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def components(path):
    """Name, master and the rest of every component statement."""
    units = None
    inside = False
    statement = ""
    for line in open(path):
        words = line.split()
        if not inside:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            words = statement.split()
            yield units, words[1], words[2], statement
            statement = ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final DEF of one level")
    parser.add_argument("-o", "--output", help="list file; the list goes to standard output without it")
    args = parser.parse_args()

    rows = []
    unplaced = []
    for units, name, master, statement in components(args.def_file):
        match = SPARE.fullmatch(name)
        if not match:
            continue
        placement = PLACEMENT.search(statement)
        if placement:
            x, y = (f"{int(placement.group(n)) / units:.3f}" for n in (2, 3))
            orient = placement.group(4)
        else:
            x = y = orient = "-"
            unplaced.append(name)
        rows.append((name, master, x, y, orient, match.group(1)))

    lines = [f"# spare cells, written by flow/spare_list.py from {args.def_file}",
             f"{'instance':<24} {'master':<18} {'x um':>10} {'y um':>10} {'orient':<6} group"]
    in_row = sorted(rows, key=lambda row: (row[5], float(row[2]) if row[2] != "-" else float("inf"), row[0]))
    for name, master, x, y, orient, group in in_row:
        lines.append(f"{name:<24} {master:<18} {x:>10} {y:>10} {orient:<6} {group}")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)

    if not rows:
        print(f"spare list: no spare cells in {args.def_file}", file=sys.stderr)
        return 1
    if unplaced:
        print(f"spare list: {len(unplaced)} spare cells not placed, such as {unplaced[0]}", file=sys.stderr)
        return 1
    groups = len({row[5] for row in rows})
    print(f"spare list: {len(rows)} spare cells in {groups} groups", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
