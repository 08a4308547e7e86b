#!/usr/bin/env python3
"""Constraints of a grade against the released ones: only the core period may differ."""

import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
PERIOD = re.compile(r"^\s*set core_period (\S+)\s*$")


def expand(path, seen=()):
    """Lines of a constraint file with every file that it sources put in place."""
    path = pathlib.Path(path)
    if path in seen:
        raise SystemExit(f"FAIL {path} sources itself")
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = SOURCE.match(line)
        if match:
            lines += expand(path.parent / match.group(1), seen + (path,))
        elif line.strip() and not line.lstrip().startswith("#"):
            lines.append((f"{path}:{number}", line.strip()))
        elif line.lstrip().startswith("source"):
            raise SystemExit(f"FAIL {path}:{number}: a source line that this check can't follow")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", required=True, help="the grade's core period, in ns")
    parser.add_argument("pairs", nargs="+", help="RELEASED=GRADE, one pair a mode file")
    args = parser.parse_args()
    failures = 0
    for pair in args.pairs:
        released, grade = pair.split("=")
        old = expand(released)
        new = expand(grade)
        differences = []
        for index in range(max(len(old), len(new))):
            old_where, old_line = old[index] if index < len(old) else ("(end)", "")
            new_where, new_line = new[index] if index < len(new) else ("(end)", "")
            if old_line != new_line:
                differences.append((old_where, old_line, new_where, new_line))
        allowed = []
        for old_where, old_line, new_where, new_line in differences:
            old_period = PERIOD.match(old_line)
            new_period = PERIOD.match(new_line)
            if old_period and new_period and float(new_period.group(1)) == float(args.period):
                allowed.append(f"core_period {old_period.group(1)} -> {new_period.group(1)} ns ({new_where})")
            else:
                failures += 1
                print(f"FAIL {grade}: '{new_line}' at {new_where} where {released} has '{old_line}' at {old_where}")
        if len(allowed) != 1:
            failures += 1
            print(f"FAIL {grade}: {len(allowed)} core period changes to {args.period} ns, where one is expected")
        for line in allowed:
            print(f"{grade}: {len(new)} constraint lines, one difference: {line}")
    if failures:
        print(f"CONSTRAINTS FAIL: {failures} differences beyond the core period")
        return 1
    print("CONSTRAINTS PASS: the grade's constraints differ from the released ones in the core period alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
