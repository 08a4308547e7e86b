#!/usr/bin/env python3
"""Table of release 2.1's timing beside release 2.0's, from the TIMING lines
of flow/eco_135/timing_report.tcl.

usage: timing_table.py LOG... > TABLE

Every item of every corner gets one row with both releases' values and the
difference; the details (path ends) follow. Fails where a line of the plan's
list is missing, or where the new path misses setup at the slow corner or
hold at the slow or fast corner, or where the top's worst setup or hold is
negative.
"""

import collections
import sys

ROWS = [
    ("new_path_setup", "slow_1p08V_125C", "new path, setup"),
    ("new_path_hold", "slow_1p08V_125C", "new path, hold"),
    ("new_path_hold", "fast_1p32V_m40C", "new path, hold"),
    ("flag4_setup", "slow_1p08V_125C", "flag 4's input, setup"),
    ("flag4_hold", "slow_1p08V_125C", "flag 4's input, hold"),
    ("flag4_hold", "fast_1p32V_m40C", "flag 4's input, hold"),
    ("worst_setup", "slow_1p08V_125C", "top's worst setup"),
    ("worst_setup", "fast_1p32V_m40C", "top's worst setup"),
    ("worst_hold", "slow_1p08V_125C", "top's worst hold"),
    ("worst_hold", "fast_1p32V_m40C", "top's worst hold"),
    ("net_setup_net4307", "slow_1p08V_125C", "tapped net4307 (alloc_go), setup at its old loads"),
    ("net_hold_net4307", "fast_1p32V_m40C", "tapped net4307 (alloc_go), hold at its old loads"),
    ("net_setup__00658_", "slow_1p08V_125C", "tapped _00658_ (channel 12-15), setup at its old loads"),
    ("net_hold__00658_", "fast_1p32V_m40C", "tapped _00658_ (channel 12-15), hold at its old loads"),
]
for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
    for item in ("insertion_mean", "insertion_min", "insertion_max"):
        ROWS.append((item, corner, "clk_core insertion delay at the registers, " + item.split("_")[1]))


def main():
    values = collections.defaultdict(dict)
    details = collections.defaultdict(dict)
    for path in sys.argv[1:]:
        for line in open(path):
            words = line.split()
            if len(words) < 5 or words[0] != "TIMING":
                continue
            release, corner, item, value = words[1:5]
            values[(item, corner)][release] = value
            details[(item, corner)][release] = " ".join(words[5:])
    failures = []
    print(f"{'figure':58} {'corner':16} {'2.0':>8} {'2.1':>8} {'change':>8}")
    for item, corner, label in ROWS:
        old = values[(item, corner)].get("2.0")
        new = values[(item, corner)].get("2.1")
        if new is None:
            failures.append(f"no figure {item} at {corner} for release 2.1")
            continue
        change = ""
        try:
            change = f"{float(new) - float(old):+8.3f}"
        except (TypeError, ValueError):
            pass
        print(f"{label:58} {corner:16} {old or '-':>8} {new:>8} {change:>8}")
        if item.startswith(("new_path", "worst_")) and new != "-" and float(new) < 0:
            failures.append(f"{item} at {corner} is {new} ns")
    print()
    for (item, corner), by_release in sorted(details.items()):
        if item.startswith(("new_path", "worst_", "flag4")):
            for release, text in sorted(by_release.items()):
                if text:
                    print(f"{release} {corner} {item}: {text}")
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
