#!/usr/bin/env python3
"""Cells, registers and area of synthesized partitions by unit, side by side.

Units are those of checks/power_units.py: a register or SRAM belongs to the
first level of its instance name, and other logic to the units of the
registers that it reaches. The port buffers of the tied scan outputs, which
reach no register, are counted as the unit "scan ports".

    synth_units.py [--liberty FILE].. LABEL=NETLIST..
"""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
import power_units  # noqa: E402

PORT_ONLY = re.compile(r"^(\S+): cell \S+ drives only output ports and no register feeds it$")


def cell_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)\barea\s*:\s*([0-9.eE+-]+)', text, re.S):
            areas.setdefault(match.group(1), float(match.group(3)))
    return areas


def units_of(path, library):
    netlist = power_units.Netlist(path)
    result, faults = power_units.analyse(netlist, library, {}, True)
    if result is None:
        raise power_units.Fault(f"{path}: {faults[0]}")
    units = dict(result["units"])
    for fault in faults:
        match = PORT_ONLY.match(fault)
        if not match:
            raise power_units.Fault(f"{path}: {fault}")
        units[match.group(1)] = "scan ports"
    return netlist, result["classes"], units


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", action="append", default=[], help="a macro's Liberty file, for its pins")
    parser.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST")
    arguments = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    libraries = [Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [Path(path) for path in arguments.liberty]
    try:
        library = {}
        for path in libraries:
            power_units.liberty_cells(path, library)
        areas = cell_areas(libraries)
        tables = []
        for item in arguments.netlists:
            label, _, path = item.partition("=")
            if not path:
                parser.error(f"{item} is not LABEL=NETLIST")
            netlist, classes, units = units_of(path, library)
            cells = collections.Counter()
            registers = collections.Counter()
            area = collections.Counter()
            for name, cell, pins in netlist.instances:
                if cell not in areas:
                    raise power_units.Fault(f"{path}: no area for cell {cell}")
                unit = units.get(name)
                if unit is None:
                    raise power_units.Fault(f"{path}: {name} has no unit")
                if classes[name] == "SRAMs":
                    unit = f"{unit} SRAMs"
                cells[unit] += 1
                area[unit] += areas[cell]
                if classes[name] == "registers":
                    registers[unit] += 1
            tables.append((label, cells, registers, area))
    except (power_units.Fault, OSError, ValueError) as error:
        print(f"UNITS FAIL {error}")
        return 1

    order = sorted(set().union(*(cells for _, cells, _, _ in tables)),
                   key=lambda unit: (unit.endswith("SRAMs"), unit == "scan ports", unit))
    header = f"{'unit':<24}" + "".join(f"{label + ' cells':>12}{'registers':>11}{'area um2':>12}" for label, *_ in tables)
    print("Synthesized cells by unit (SRAMs apart)")
    print(header)
    for unit in order + ["all"]:
        line = f"{unit:<24}"
        for label, cells, registers, area in tables:
            if unit == "all":
                values = (sum(cells.values()), sum(registers.values()), sum(area.values()))
            else:
                values = (cells[unit], registers[unit], area[unit])
            line += f"{values[0]:>12}{values[1]:>11}{values[2]:>12.1f}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
