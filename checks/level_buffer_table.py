#!/usr/bin/env python3
"""Verdicts and level buffer counts of bench runs, a row a run and level buffer."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

REPORT = re.compile(
    r"^LEVEL BUFFER (?P<instance>\S+): edge (?P<edge>\d+), peak occupancy (?P<peak0>\d+) (?P<peak1>\d+) "
    r"of (?P<depth>\d+), read-outs (?P<reads>\d+), odd bases read again (?P<odd>\d+), "
    r"held half reused (?P<reused>\d+), read-out rule broken (?P<broken>\d+), stale pairs (?P<stale>\d+)$")
OVERFLOW = re.compile(r"no_buffer_overflow")
FIRST_FAULT = re.compile(r"^(BENCH FAIL|ERROR|Error|%Error|.*[Aa]ssertion.*fail)")
NETLIST_NOTE = "no line: a netlist holds no simulation counts"


class Fault(Exception):
    pass


# One line a run, parted by tabs: build, run, log and the simulator's
# status ("-" where the bench rule has judged the run already)
def read_manifest(path):
    runs = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise Fault(f"{path}:{number}: {len(fields)} fields, wanted build, run, log and status")
        runs.append(fields)
    if not runs:
        raise Fault(f"{path}: no run listed")
    return runs


def judge(build, log_path, status, instances, no_rule_breaks):
    """Rows and faults of one run."""
    faults = []
    path = Path(log_path)
    if not path.is_file():
        return [], [f"no log {log_path}"]
    text = path.read_text(errors="replace").splitlines()
    if status not in ("-", "0"):
        faults.append(f"the simulator ended with status {status}")
    if not any(line.startswith("BENCH PASS") for line in text):
        faults.append("no BENCH PASS")
    first = next((line for line in text if FIRST_FAULT.match(line)), None)
    if first:
        faults.append(first.strip()[:160])
    if any(OVERFLOW.search(line) for line in text):
        faults.append("the overflow assertion fired")

    last = {}
    for line in text:
        if line.startswith("LEVEL BUFFER"):
            match = REPORT.match(line.strip())
            if not match:
                faults.append(f"unparsed line: {line.strip()[:120]}")
                continue
            instance = re.sub(r"\.report$", "", match["instance"])
            last[instance] = {key: int(value) for key, value in match.groupdict().items() if key != "instance"}
    # A level buffer reports at each read-out and new peak only, so one that
    # a block's run never reads stays silent. Netlists hold no such code.
    if build == "rtl" and len(last) < instances:
        faults.append(f"{len(last)} level buffers report, at least {instances} expected")

    rows = []
    for instance, counts in sorted(last.items()):
        if counts["stale"]:
            faults.append(f"{instance}: {counts['stale']} stale pairs")
        if max(counts["peak0"], counts["peak1"]) > counts["depth"]:
            faults.append(f"{instance}: peak occupancy over the depth of {counts['depth']}")
        if no_rule_breaks and counts["broken"]:
            faults.append(f"{instance}: {counts['broken']} read-outs broke the read-out rule")
        rows.append((instance, counts))
    return rows, faults


def table(runs, instances, no_rule_breaks):
    judged = []
    failed = 0
    notes = []
    for build, run, log, status in runs:
        rows, faults = judge(build, log, status.strip(), instances, no_rule_breaks)
        judged.append((build, run, rows, faults))
        failed += bool(faults)
        notes.extend(f"FAIL {build} {run}: {fault} ({log})" for fault in faults)
    run_width = max(len(run) for _, run, _, _ in judged) + 2
    names = [instance.split(".dut.", 1)[-1] for _, _, rows, _ in judged for instance, _ in rows]
    name_width = max([len(name) for name in names] + [len("level buffer")]) + 2
    lines = [f"{'build':<7}{'run':<{run_width}}{'verdict':<9}{'level buffer':<{name_width}}{'peak':>6}"
             f"{'read-outs':>11}{'odd again':>11}{'reused':>8}{'broken':>8}{'stale':>7}"]
    for build, run, rows, faults in judged:
        verdict = "FAIL" if faults else "pass"
        if not rows:
            detail = NETLIST_NOTE if build != "rtl" and not faults else "no line"
            lines.append(f"{build:<7}{run:<{run_width}}{verdict:<9}{detail}")
        for instance, counts in rows:
            name = instance.split(".dut.", 1)[-1]
            peak = f"{counts['peak0']} {counts['peak1']}"
            lines.append(f"{build:<7}{run:<{run_width}}{verdict:<9}{name:<{name_width}}{peak:>6}"
                         f"{counts['reads']:>11}{counts['odd']:>11}{counts['reused']:>8}{counts['broken']:>8}"
                         f"{counts['stale']:>7}")
    return lines, notes, failed


# Self-test

GOOD_LINE = ("LEVEL BUFFER qte_trial_tb.dut.u_level_buffer.report: edge {edge}, peak occupancy 1 1 of 2, "
             "read-outs 3, odd bases read again 1, held half reused 1, read-out rule broken {broken}, "
             "stale pairs {stale}")

CASES = [
    # label, build, log text, status, wanted exit
    ("good RTL run", "rtl", [GOOD_LINE.format(edge=9, broken=0, stale=0), "BENCH PASS"], "0", 0),
    ("good netlist run", "synth", ["BENCH PASS"], "0", 0),
    ("bench failure", "rtl", [GOOD_LINE.format(edge=9, broken=0, stale=0), "BENCH FAIL 2 errors"], "0", 1),
    ("no verdict", "final", ["random seed 6: 31 totals"], "0", 1),
    ("simulator status", "synth", ["BENCH PASS"], "1", 1),
    ("missing line", "rtl", ["BENCH PASS"], "0", 1),
    ("stale pairs", "rtl", [GOOD_LINE.format(edge=9, broken=0, stale=1), "BENCH PASS"], "0", 1),
    ("unparsed line", "rtl", ["LEVEL BUFFER x: peak occupancy 3", GOOD_LINE.format(edge=9, broken=0, stale=0),
                              "BENCH PASS"], "0", 1),
    ("overflow assertion", "rtl", [GOOD_LINE.format(edge=9, broken=0, stale=0),
                                   "qte_level_buffer.sv:311: assertion no_buffer_overflow failed", "BENCH PASS"],
     "1", 1),
    ("rule break without the option", "rtl", [GOOD_LINE.format(edge=9, broken=2, stale=0), "BENCH PASS"], "0", 0),
]


def self_test():
    outcomes = []
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        cases = [(label, build, lines, status, wanted, []) for label, build, lines, status, wanted in CASES]
        cases.append(("rule break with --no-rule-breaks", "rtl",
                      [GOOD_LINE.format(edge=9, broken=1, stale=0), "BENCH PASS"], "-", 1, ["--no-rule-breaks"]))
        cases.append(("missing log", "rtl", None, "0", 1, []))
        for number, (label, build, lines, status, wanted, options) in enumerate(cases):
            log = folder / f"run{number}.log"
            if lines is not None:
                log.write_text("\n".join(lines) + "\n")
            manifest = folder / f"runs{number}.tsv"
            manifest.write_text(f"{build}\ttest=case,seed={number}\t{log}\t{status}\n")
            run = subprocess.run([sys.executable, __file__, str(manifest), "--table", str(folder / "table.txt")]
                                 + options, capture_output=True, text=True)
            passed = run.returncode == wanted
            outcomes.append(passed)
            print(f"{'PASS' if passed else 'FAIL'} {label}: exit {run.returncode}, wanted {wanted}")
            if not passed:
                print(run.stdout + run.stderr)
        manifest = folder / "empty.tsv"
        manifest.write_text("# nothing\n")
        run = subprocess.run([sys.executable, __file__, str(manifest)], capture_output=True, text=True)
        outcomes.append(run.returncode == 1)
        print(f"{'PASS' if run.returncode == 1 else 'FAIL'} empty manifest: exit {run.returncode}, wanted 1")
    failed = outcomes.count(False)
    print(f"{len(outcomes) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("manifest", nargs="?", help="tab-separated build, run, log and status, a line a run")
    parser.add_argument("--table", help="also write the table to this file")
    parser.add_argument("--instances", type=int, default=1, help="level buffers that an RTL run must report at least")
    parser.add_argument("--no-rule-breaks", action="store_true", help="fail a run whose read-outs break the rule")
    parser.add_argument("--title", default="Level buffer counts of each run", help="the table's title")
    parser.add_argument("--self-test", action="store_true", help="check the script on made-up logs")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.manifest:
        parser.error("a manifest is needed")

    try:
        runs = read_manifest(arguments.manifest)
    except (Fault, OSError) as error:
        print(f"LEVEL BUFFER FAIL {error}")
        return 1
    lines, notes, failed = table(runs, arguments.instances, arguments.no_rule_breaks)
    summary = f"{len(runs) - failed} passed, {failed} failed"
    text = "\n".join([arguments.title, *lines, "", *notes, summary]) + "\n"
    print(text, end="")
    if arguments.table:
        Path(arguments.table).write_text(f"# Generated by checks/level_buffer_table.py from {arguments.manifest}\n"
                                         + text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
