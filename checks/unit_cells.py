#!/usr/bin/env python3
"""Cells, registers and area of flat netlists by unit, side by side."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_units  # noqa: E402

PORT_ONLY = re.compile(r"^(\S+): cell \S+ drives only output ports and no register feeds it$")
LAST_UNITS = ["clock tree", "ports", "spare", "physical", "unloaded"]


def cell_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)\barea\s*:\s*([0-9.eE+-]+)', text, re.S):
            areas.setdefault(match.group(1), float(match.group(3)))
    return areas


# Units as checks/power_units.py gives them, but for port buffers that only
# join two ports (the tied scan outputs), which go to "ports"
def count(path, library, areas, partitions):
    netlist = power_units.Netlist(path)
    result, faults = power_units.analyse(netlist, library, partitions, True)
    if result is None:
        raise power_units.Fault(f"{path}: {faults[0]}")
    units = dict(result["units"])
    for fault in faults:
        match = PORT_ONLY.match(fault)
        if not match:
            raise power_units.Fault(f"{path}: {fault}")
        units[match.group(1)] = "ports"
    cells = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    for name, cell, pins in netlist.instances:
        unit = units.get(name)
        if unit is None:
            raise power_units.Fault(f"{path}: {name} has no unit")
        kind = result["classes"][name]
        if kind in ("SRAMs", "partitions"):
            unit = f"{unit} ({kind})"
        if kind != "partitions" and cell not in areas:
            raise power_units.Fault(f"{path}: no area for cell {cell}")
        cells[unit] += 1
        area[unit] += areas.get(cell, 0.0)
        if kind == "registers":
            registers[unit] += 1
    return cells, registers, area


def order(units):
    def key(unit):
        bracket = "(" in unit
        last = LAST_UNITS.index(unit) if unit in LAST_UNITS else -1
        return (bracket, last, unit)
    return sorted(units, key=key)


def render(title, tables):
    width = max(24, *(len(unit) + 2 for _, cells, _, _ in tables for unit in cells))
    lines = [title, f"{'unit':<{width}}" + "".join(
        f"{label[:18] + ' cells':>24}{'registers':>11}{'area um2':>13}" for label, *_ in tables)]
    for unit in order(set().union(*(cells for _, cells, _, _ in tables))) + ["all"]:
        line = f"{unit:<{width}}"
        for label, cells, registers, area in tables:
            if unit == "all":
                values = (sum(cells.values()), sum(registers.values()), sum(area.values()))
            else:
                values = (cells[unit], registers[unit], area[unit])
            line += f"{values[0]:>24}{values[1]:>11}{values[2]:>13.1f}"
        lines.append(line)
    lines.append("A partition's row counts its instances, with no area.")
    return "\n".join(lines) + "\n"


# Self-test

TEST_LIBERTY = """library (test) {
  cell (buf) { area : 2; pin (A) { direction : input; } pin (X) { direction : output; function : "A"; } }
  cell (nand) { area : 3; pin (A) { direction : input; } pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A&B)"; } }
  cell (dff) { area : 10; ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; } pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; } }
}
"""

TEST_NETLIST = """module tiny (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire n1, n2, q1, q2;
 nand _1_ (.A(a), .B(b), .Y(n1));
 dff \\u_first.state$_DFF_P_  (.CLK(clk), .D(n1), .Q(q1));
 nand _2_ (.A(q1), .B(a), .Y(n2));
 dff \\u_second.state$_DFF_P_  (.CLK(clk), .D(n2), .Q(q2));
 buf output1 (.A(q2), .X(y));
%s
endmodule
"""


def self_test():
    outcomes = []
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "cells.lib").write_text(TEST_LIBERTY)
        cases = (("good", "", 0, [r"^u_first\s+2\s+1\s+13\.0", r"^u_second\s+3\s+1\s+15\.0", r"^all\s+5\s+2\s+28\.0"]),
                 ("cell with no view", " xor _3_ (.A(a), .B(b), .Y(n3));", 1, []),
                 ("missing netlist", None, 1, []))
        for label, extra, wanted, patterns in cases:
            netlist = folder / f"{label.replace(' ', '_')}.v"
            if extra is not None:
                netlist.write_text(TEST_NETLIST % extra)
            run = subprocess.run([sys.executable, __file__, "--liberty", str(folder / "cells.lib"),
                                  f"test={netlist}"], capture_output=True, text=True)
            passed = run.returncode == wanted and all(re.search(pattern, run.stdout, re.M) for pattern in patterns)
            outcomes.append(passed)
            print(f"{'PASS' if passed else 'FAIL'} {label}: exit {run.returncode}, wanted {wanted}")
            if not passed:
                print(run.stdout + run.stderr)
    failed = outcomes.count(False)
    print(f"{len(outcomes) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", action="append", default=[],
                        help="more Liberty files (the kit's typical standard cells are always read)")
    parser.add_argument("--partition", action="append", default=[], help="the cell of a hardened partition")
    parser.add_argument("--title", default="Cells by unit", help="the table's title")
    parser.add_argument("--table", help="also write the table to this file")
    parser.add_argument("--self-test", action="store_true", help="check the script on a tiny netlist")
    parser.add_argument("netlists", nargs="*", metavar="LABEL=NETLIST")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.netlists:
        parser.error("no netlist given")

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    libraries = [Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [Path(path) for path in arguments.liberty]
    try:
        library = {}
        for path in libraries:
            power_units.liberty_cells(path, library)
        areas = cell_areas(libraries)
        partitions = {cell: None for cell in arguments.partition}
        tables = []
        for item in arguments.netlists:
            label, _, path = item.partition("=")
            if not path:
                parser.error(f"{item} is not LABEL=NETLIST")
            tables.append((label, *count(path, library, areas, partitions)))
    except (power_units.Fault, OSError, ValueError, KeyError) as error:
        print(f"UNITS FAIL {error}")
        return 1

    text = render(arguments.title, tables)
    print(text, end="")
    if arguments.table:
        sources = ", ".join(arguments.netlists)
        Path(arguments.table).write_text(f"# Generated by checks/unit_cells.py from {sources}\n" + text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
