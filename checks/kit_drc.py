#!/usr/bin/env python3
"""Kit's KLayout DRC deck on a level's GDS, outside sign-off.

This stands in where sign-off's decks check does not end on a level. It
runs the kit's run_drc.py with its main rules, as sign-off's release runs
do for levels over 10,000 cells, and without the density rules, which
sign-off leaves out unless a configuration asks for them. Every marker of
every report counts, inside the SRAMs too, where sign-off checks only the
pins and the metal around them.

Exit 0 only when the deck finished, at least one report was read and no
report holds a marker. A deck that fails to run, a missing or unreadable
report, or a time-out fails the check.
"""

import argparse
import os
import signal
import subprocess
import sys
import xml.etree.ElementTree as ET
from collections import Counter
from pathlib import Path


def stop(run, reason):
    try:
        os.killpg(run.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    print(f"KITDRC FAIL {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--parts", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=10800)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    gds = Path(args.gds).resolve()
    out = Path(args.out).resolve()
    if not deck.is_file() or not gds.is_file():
        print(f"KITDRC FAIL missing {deck if not deck.is_file() else gds}")
        return 1
    run_dir = out / "run"
    out.mkdir(parents=True, exist_ok=True)
    for old in run_dir.glob("*.lyrdb"):
        old.unlink()

    # Tables over a large die run in tiles, one thread a tile, and each
    # thread holds its tile flat: with a thread for every core the Activ
    # filler table alone passed 30 GB on release 4.0's top.
    command = [os.environ.get("PYTHON_EXE", sys.executable), str(deck), f"--path={gds}",
               f"--topcell={args.top}", f"--run_dir={run_dir}", f"--mp={args.parts}",
               f"--density_thr={args.threads}", "--disable_extra_rules", "--no_density"]
    # The deck's worker processes outlive their parent, so the whole
    # session goes on a time-out or a stop.
    with open(out / "deck.log", "w") as log:
        run = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        signal.signal(signal.SIGTERM, lambda *_: stop(run, "stopped"))
        try:
            run.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            stop(run, f"the deck ran past {args.timeout} s")

    # The deck exits 1 on markers too, so its reports decide.
    reports = sorted(run_dir.glob("*.lyrdb"))
    if not reports:
        print(f"KITDRC FAIL the deck wrote no report (exit {run.returncode}, {out / 'deck.log'})")
        return 1
    markers = Counter()
    for report in reports:
        try:
            root = ET.parse(report).getroot()
        except ET.ParseError as error:
            print(f"KITDRC FAIL unreadable report {report}: {error}")
            return 1
        for item in root.iter("item"):
            category = item.findtext("category", default="?").strip("'")
            markers[category] += 1
    log_text = (out / "deck.log").read_text(errors="replace")
    if run.returncode not in (0, 1) or ("Total DRC Run time" not in log_text):
        print(f"KITDRC FAIL the deck did not finish (exit {run.returncode}, {out / 'deck.log'})")
        return 1

    for rule, count in sorted(markers.items()):
        print(f"KITDRC marker {rule} {count}")
    total = sum(markers.values())
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"KITDRC {verdict} {args.top}: {total} markers in {len(reports)} reports")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
