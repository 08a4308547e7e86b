#!/usr/bin/env python3
"""Pins, pin order and outline of one hand-off against another's.

usage: handoff_pins.py FIRST_DIR SECOND_DIR LEVEL

Compares LEVEL.lef (the macro's SIZE, ORIGIN, CLASS and every PIN block,
shapes included) and the four pin order files of both folders. The
obstructions are not compared, since an ECO reroutes wires inside the
outline, and the antenna figures of a pin, which follow the wires that
reach it, are listed as notes. Prints one line for each difference and
PINS PASS or PINS FAIL.
"""

import pathlib
import re
import sys

EDGES = ("west", "east", "north", "south")


def abstract(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"PINS FAIL {path} has no MACRO")
    body = macro.group(2)
    header = [line.strip() for line in body.split("\n")
              if re.match(r"\s*(CLASS|ORIGIN|SIZE|SYMMETRY|FOREIGN)\b", line)]
    pins = {}
    antennas = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        lines = [line.strip() for line in match.group(2).split("\n") if line.strip()]
        pins[match.group(1)] = [line for line in lines if not line.startswith("ANTENNA")]
        antennas[match.group(1)] = [line for line in lines if line.startswith("ANTENNA")]
    return header, pins, antennas


def main():
    first, second, level = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
    faults = []
    for path in [first / f"{level}.lef", second / f"{level}.lef"] + \
            [folder / f"{level}_pins_{edge}.txt" for folder in (first, second) for edge in EDGES]:
        if not path.is_file():
            faults.append(f"missing {path}")
    if faults:
        for fault in faults:
            print(f"PINS {fault}")
        print("PINS FAIL")
        return 1

    header_a, pins_a, antennas_a = abstract(first / f"{level}.lef")
    header_b, pins_b, antennas_b = abstract(second / f"{level}.lef")
    notes = [name for name in sorted(set(pins_a) & set(pins_b)) if antennas_a[name] != antennas_b[name]]
    if header_a != header_b:
        faults.append(f"outline or class differs: {header_a} against {header_b}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_a or name not in pins_b:
            faults.append(f"pin {name} is only in {'the first' if name in pins_a else 'the second'}")
        elif pins_a[name] != pins_b[name]:
            faults.append(f"pin {name} differs")

    for edge in EDGES:
        rows = []
        for folder in (first, second):
            lines = (folder / f"{level}_pins_{edge}.txt").read_text().split("\n")
            rows.append([line for line in lines if line and not line.startswith("#")])
        if rows[0] != rows[1]:
            faults.append(f"pin order of the {edge} edge differs")
        if not rows[0]:
            faults.append(f"pin order of the {edge} edge is empty")

    for name in notes:
        print(f"PINS note: the antenna figures of {name} differ")
    for fault in faults:
        print(f"PINS {fault}")
    print(f"PINS {'FAIL' if faults else 'PASS'}: {len(pins_a)} pins, outline {' '.join(header_a)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
