#!/usr/bin/env python3
"""Power of the SRAMs by cell and unit, from sign-off's tables and checks/power_corner.tcl's reports."""

import argparse
import collections
import csv
import subprocess
import sys
import tempfile
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Fault(Exception):
    pass


def first_level(name):
    depth = 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            return name[:index]
    return name


def read_table(path):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    total = 0.0
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            raise Fault(f"{path}: header {header} is not {HEADER}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(HEADER):
                raise Fault(f"{path}:{number}: {len(row)} columns")
            try:
                values = [float(value) * 1e3 for value in row[2:]]
            except ValueError:
                raise Fault(f"{path}:{number}: a figure is not a number") from None
            total += values[3]
            if row[1].startswith("RM_"):
                group = groups[(row[1], first_level(row[0]))]
                group[0] += 1
                for column in range(4):
                    group[column + 1] += values[column]
    if not groups:
        raise Fault(f"{path}: no SRAM instance")
    return groups, total


def pairs(items, kind):
    result = {}
    for item in items:
        label, _, value = item.partition("=")
        if not value:
            raise Fault(f"{item} is not LABEL={kind}")
        result.setdefault(label, []).append(value)
    return result


# Sign-off counts a partition once for each instance, so --copies gives the
# block's share.
def sram_lines(tables, copies, expected):
    lines = [f"{'level':<16}{'cell':<34}{'unit':<16}{'count':>6}{'internal':>10}{'switching':>11}"
             f"{'leakage':>9}{'total':>9}{'share':>8}"]
    faults = []
    for label, path in tables.items():
        groups, total = read_table(path[0])
        for (cell, unit), (count, internal, switching, leakage, power) in sorted(groups.items()):
            share = 100.0 * power / total if total > 0 else 0.0
            lines.append(f"{label:<16}{cell:<34}{unit:<16}{count:>6}{internal:>10.3f}{switching:>11.3f}"
                         f"{leakage:>9.4f}{power:>9.3f}{share:>7.1f}%")
            for copy in copies.get(label, []):
                lines.append(f"{'  x ' + copy + ' at the block':<50}{'':<16}{count * int(copy):>6}"
                             f"{internal * int(copy):>10.3f}{switching * int(copy):>11.3f}"
                             f"{leakage * int(copy):>9.4f}{power * int(copy):>9.3f}")
        lines.append(f"{label:<16}{'table total':<50}{'':>6}{'':>10}{'':>11}{'':>9}{total:>9.3f}")
        for cell in expected.get(label, []):
            found = [values for (name, _), values in groups.items() if name == cell]
            if not found:
                faults.append(f"{label}: no instance of {cell}")
            elif sum(values[4] for values in found) <= 0.0:
                faults.append(f"{label}: {cell} draws no power")
    return lines, faults


def report_figures(path):
    if not Path(path).is_file():
        raise Fault(f"no report {path}")
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0].endswith("_mw"):
            try:
                values[words[0]] = float(words[1])
            except ValueError:
                raise Fault(f"{path}: {line} is not a figure") from None
    for key in ("macro_mw", "total_mw"):
        if key not in values:
            raise Fault(f"no {key} in {path}")
    return values


# A partition's only macros are its level buffers' SRAMs, so the macro
# power of each instance's report is theirs.
def corner_lines(folder, corners, instances):
    if not corners or not instances:
        raise Fault("no corners or no instances")
    lines = ["Level buffer SRAMs of each partition instance on its own activity, mW (of the partition's total)",
             " | ".join(["corner", "partition (sign-off activity)"] + instances + ["sum of instances"])]
    for corner in corners:
        partition = report_figures(f"{folder}/signoff/qte_trial_{corner}.txt")
        each = [report_figures(f"{folder}/instances/{name}_{corner}.txt") for name in instances]
        row = [corner, f"{partition['macro_mw']:.3f} ({partition['total_mw']:.3f})"]
        row += [f"{values['macro_mw']:.3f} ({values['total_mw']:.3f})" for values in each]
        row.append(f"{sum(values['macro_mw'] for values in each):.3f} "
                   f"({sum(values['total_mw'] for values in each):.3f})")
        lines.append(" | ".join(row))
    return lines


# Self-test

def tsv(rows):
    return "\n".join(["\t".join(HEADER)] + ["\t".join(row) for row in rows]) + "\n"


GOOD_ROWS = [["u_level_buffer.g_lane[0].u_sram.u_macro", "RM_IHPSG13_1P_256x48_c2_bm_bist", "0.002", "1e-8", "1e-7", "0.0020101"],
             ["u_level_buffer.g_lane[1].u_sram.u_macro", "RM_IHPSG13_1P_256x48_c2_bm_bist", "0.002", "1e-8", "1e-7", "0.0020101"],
             ["g_lane[0].q_reg", "sg13g2_dfrbpq_1", "1e-5", "1e-6", "1e-9", "1.1001e-5"]]
GOOD_REPORT = "level qte_trial\nmacro_mw 4.0000\ntotal_mw 12.0000\n"


def self_test():
    outcomes = []
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "signoff").mkdir()
        (folder / "instances").mkdir()
        (folder / "good.tsv").write_text(tsv(GOOD_ROWS))
        (folder / "no_srams.tsv").write_text(tsv(GOOD_ROWS[2:]))
        (folder / "bad_header.tsv").write_text(tsv(GOOD_ROWS).replace("total_w", "power_w"))
        (folder / "bad_figure.tsv").write_text(tsv(GOOD_ROWS).replace("0.0020101", "n/a", 1))
        (folder / "signoff/qte_trial_typ.txt").write_text(GOOD_REPORT)
        (folder / "instances/u_trial0_typ.txt").write_text(GOOD_REPORT)
        (folder / "instances/u_trial1_typ.txt").write_text("level qte_trial\ntotal_mw 12.0000\n")
        expect = ["--expect", "4.0=RM_IHPSG13_1P_256x48_c2_bm_bist"]
        cases = (
            ("good table", [f"4.0={folder}/good.tsv", "--copies", "4.0=4"] + expect, 0),
            ("expected SRAM missing", [f"4.0={folder}/good.tsv", "--expect", "4.0=RM_IHPSG13_2P_512x32_c2_bm_bist"], 1),
            ("no SRAM at all", [f"4.0={folder}/no_srams.tsv"], 1),
            ("wrong header", [f"4.0={folder}/bad_header.tsv"], 1),
            ("unreadable figure", [f"4.0={folder}/bad_figure.tsv"], 1),
            ("missing table", [f"4.0={folder}/absent.tsv"], 1),
            ("good corner reports", ["--corner-reports", str(folder), "--corners", "typ", "--instances", "u_trial0"], 0),
            ("report without macro power", ["--corner-reports", str(folder), "--corners", "typ",
                                            "--instances", "u_trial0 u_trial1"], 1),
            ("missing report", ["--corner-reports", str(folder), "--corners", "slow", "--instances", "u_trial0"], 1),
        )
        for label, arguments, wanted in cases:
            run = subprocess.run([sys.executable, __file__] + arguments, capture_output=True, text=True)
            passed = run.returncode == wanted
            if label == "good table":
                passed = passed and "x 4 at the block" in run.stdout and "16.081" in run.stdout
            outcomes.append(passed)
            print(f"{'PASS' if passed else 'FAIL'} {label}: exit {run.returncode}, wanted {wanted}")
            if not passed:
                print(run.stdout + run.stderr)
    failed = outcomes.count(False)
    print(f"{len(outcomes) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tables", nargs="*", metavar="LABEL=TSV", help="sign-off's power/instances.tsv of a level")
    parser.add_argument("--copies", action="append", default=[], metavar="LABEL=N",
                        help="instances of that level in the block")
    parser.add_argument("--expect", action="append", default=[], metavar="LABEL=CELL",
                        help="a cell that must be in that level and draw power")
    parser.add_argument("--corner-reports", metavar="DIR", help="a folder of checks/power_corner.tcl's reports")
    parser.add_argument("--corners", default="", help="corners of the reports")
    parser.add_argument("--instances", default="", help="partition instances of the reports")
    parser.add_argument("--table", help="also write the lines to this file")
    parser.add_argument("--self-test", action="store_true", help="check the script on made-up tables")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.tables and not arguments.corner_reports:
        parser.error("no table and no corner reports")

    lines = []
    faults = []
    try:
        if arguments.tables:
            tables = {label: paths for label, paths in pairs(arguments.tables, "TSV").items()}
            copies = pairs(arguments.copies, "N")
            for values in copies.values():
                if not all(value.isdigit() and int(value) > 0 for value in values):
                    raise Fault(f"copies {values} are not positive whole numbers")
            lines.append("SRAM power by cell and unit on sign-off's activity at the typical corner (mW)")
            table_lines, faults = sram_lines(tables, copies, pairs(arguments.expect, "CELL"))
            lines.extend(table_lines)
        if arguments.corner_reports:
            if lines:
                lines.append("")
            lines.extend(corner_lines(arguments.corner_reports, arguments.corners.split(),
                                      arguments.instances.split()))
    except (Fault, OSError) as error:
        print(f"SRAM POWER FAIL {error}")
        return 1
    lines.extend(f"SRAM POWER FAIL {fault}" for fault in faults)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.table:
        Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.table).write_text("# Generated by checks/sram_power.py\n" + text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
