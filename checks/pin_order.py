#!/usr/bin/env python3
"""Pin edges, layers and order of one hand-off against another's, at any positions.

usage: pin_order.py FIRST_DIR SECOND_DIR LEVEL
       pin_order.py --selftest

Reads the four pin order files of LEVEL in both folders and LEVEL.lef in
both. Every edge must list the same pins on the same layer in the same
order, and every signal pin must keep its shape. Positions may differ; the
largest move along each edge is printed. The supply pins follow the chip
grid's straps over the new outline and are not compared. Prints PINS PASS or PINS FAIL.
"""

import pathlib
import re
import sys
import tempfile

EDGES = ("west", "east", "north", "south")


def order(path):
    rows = []
    for number, line in enumerate(path.read_text().split("\n"), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: unparsed line")
        rows.append((fields[0], fields[1], fields[2], float(fields[3])))
    return rows


def shapes(path):
    text = path.read_text()
    found = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", match.group(2)):
            continue
        rects = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
        found[match.group(1)] = sorted(
            (layer, round(float(x1) - float(x0), 3), round(float(y1) - float(y0), 3))
            for layer, x0, y0, x1, y1 in rects)
    return found


def compare(first, second, level):
    faults = []
    moves = []
    for edge in EDGES:
        paths = [folder / f"{level}_pins_{edge}.txt" for folder in (first, second)]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            faults.extend(f"missing {path}" for path in missing)
            continue
        try:
            rows = [order(path) for path in paths]
        except ValueError as error:
            faults.append(str(error))
            continue
        keys = [[row[:3] for row in side] for side in rows]
        if not keys[0]:
            faults.append(f"the {edge} edge of the first hand-off has no pins")
        if keys[0] != keys[1]:
            faults.append(f"pins, layers or order of the {edge} edge differ")
        elif rows[0]:
            move = max(abs(a[3] - b[3]) for a, b in zip(*rows))
            moves.append(f"{edge} {len(rows[0])} pins, moved up to {move:.2f} um")
    lefs = [folder / f"{level}.lef" for folder in (first, second)]
    if all(path.is_file() for path in lefs):
        a, b = (shapes(path) for path in lefs)
        if not a:
            faults.append(f"{lefs[0]} has no pins")
        for name in sorted(set(a) | set(b)):
            if a.get(name) != b.get(name):
                faults.append(f"pin {name} differs in shape or layer")
    else:
        faults.extend(f"missing {path}" for path in lefs if not path.is_file())
    return faults, moves


def selftest():
    with tempfile.TemporaryDirectory() as folder:
        root = pathlib.Path(folder)
        for name in ("a", "b"):
            (root / name).mkdir()
            (root / name / "top.lef").write_text(
                "MACRO top\n  PIN x\n    PORT\n      LAYER Metal3 ;\n        RECT 0 0 0.72 0.2 ;\n"
                "    END\n  END x\nEND top\n")
            for edge in EDGES:
                lines = ["# order", f"p1 {edge} Metal3 10.0", f"p2 {edge} Metal3 20.0"]
                if name == "b":
                    lines = ["# order", f"p1 {edge} Metal3 12.0", f"p2 {edge} Metal3 19.0"]
                (root / name / f"top_pins_{edge}.txt").write_text("\n".join(lines) + "\n")
        moved, _ = compare(root / "a", root / "b", "top")
        (root / "b" / "top_pins_east.txt").write_text("p2 east Metal3 5.0\np1 east Metal3 9.0\n")
        swapped, _ = compare(root / "a", root / "b", "top")
    ok = not moved and any("east" in fault for fault in swapped)
    print(f"PINS self-test {'PASS' if ok else 'FAIL'}: moved pins {'accepted' if not moved else 'refused'}, "
          f"swapped pins {'caught' if swapped else 'missed'}")
    return 0 if ok else 1


def main():
    if sys.argv[1:] == ["--selftest"]:
        return selftest()
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    faults, moves = compare(pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3])
    for move in moves:
        print(f"PINS {move}")
    for fault in faults:
        print(f"PINS {fault}")
    print(f"PINS {'FAIL' if faults else 'PASS'}: edges, layers, order and shapes against {sys.argv[1]}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
