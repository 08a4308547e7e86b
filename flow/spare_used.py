#!/usr/bin/env python3
"""A level's spare cell list with the cells that a metal-only ECO used marked."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spares", help="spare cell list of the released level, from flow/spare_list.py")
    parser.add_argument("changes", help="cell list of the ECO stage")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    header = None
    rows = []
    for line in open(args.spares):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "instance":
            header = line.rstrip("\n")
        elif len(words) == 6:
            rows.append((words[0], line.rstrip("\n")))
        else:
            print(f"spare use: cannot read '{line.strip()}' in {args.spares}", file=sys.stderr)
            return 1
    if header is None or not rows:
        print(f"spare use: no spare cell list in {args.spares}", file=sys.stderr)
        return 1

    # The ECO's list gives one pin a line, instance and master first.
    masters = {name: line.split()[1] for name, line in rows}
    used = set()
    for line in open(args.changes):
        words = line.split()
        if not words or line.startswith("#") or words[0] == "instance":
            continue
        name, master = words[0], words[1] if len(words) > 1 else None
        if name not in masters:
            print(f"spare use: {args.changes} names {name}, which is no spare cell of {args.spares}",
                  file=sys.stderr)
            return 1
        if master != masters[name]:
            print(f"spare use: {args.changes} gives {name} as {master}, {args.spares} as {masters[name]}",
                  file=sys.stderr)
            return 1
        used.add(name)
    if not used:
        print(f"spare use: {args.changes} names no spare cell", file=sys.stderr)
        return 1

    width = max(len(line) for _, line in rows)
    with open(args.output, "w") as output:
        output.write(f"# spare cells, written by flow/spare_used.py from {args.spares} and {args.changes}\n")
        output.write("# used: yes for a spare cell that the ECO connected\n")
        output.write(f"{header:<{width}} used\n")
        for name, line in rows:
            output.write(f"{line:<{width}} {'yes' if name in used else '-'}\n")
    print(f"spare use: {len(used)} of {len(rows)} spare cells used, {', '.join(sorted(used))}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
