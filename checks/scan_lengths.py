#!/usr/bin/env python3
"""Scan chain lengths of one build against another's, as check-scan lists them."""

import argparse
import pathlib
import sys


def chains(path):
    """Flops and polarity by level and chain."""
    table = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4 or not all(word.isdigit() for word in words[1:]):
            raise ValueError(f"{path} line {number} is not LEVEL CHAIN FLOPS INVERTING")
        table[(words[0], int(words[1]))] = (int(words[2]), int(words[3]))
    if not table:
        raise ValueError(f"{path} lists no chain")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="NAME=LENGTHS, the build that the other must match")
    parser.add_argument("other", help="NAME=LENGTHS")
    args = parser.parse_args()
    (reference_name, reference_path), (other_name, other_path) = (
        entry.split("=", 1) for entry in (args.reference, args.other))
    try:
        reference, other = chains(reference_path), chains(other_path)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("SCAN LENGTHS FAIL")
        return 1

    faults = 0
    for key in sorted(set(reference) | set(other)):
        level, chain = key
        if key not in reference or key not in other:
            print(f"FAIL {level} chain {chain} is only in {reference_name if key in reference else other_name}")
            faults += 1
        elif reference[key] != other[key]:
            (flops_before, inverting_before), (flops_after, inverting_after) = reference[key], other[key]
            print(f"FAIL {level} chain {chain}: {flops_before} flops{', inverting' * inverting_before} "
                  f"in {reference_name}, {flops_after}{', inverting' * inverting_after} in {other_name}")
            faults += 1
    if faults:
        print(f"SCAN LENGTHS FAIL: {faults} of {len(reference)} chains differ")
        return 1
    print(f"SCAN LENGTHS PASS: all {len(reference)} chains of {other_name} as in {reference_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
