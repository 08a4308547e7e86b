#!/usr/bin/env python3
"""RTL identity between the IHP and sky130 builds."""

import argparse
import hashlib
import pathlib
import re
import sys

KITS = ("rtl/ihp/", "rtl/sky130/")
KIT_CELL = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|sky130_\w+)\s+(#\s*\(|\w+\s*\()", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def kit_of(path):
    for kit in KITS:
        if path.startswith(kit):
            return kit
    return None


def sha(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


def digest_sums(path, count):
    lines = pathlib.Path(path).read_text().split()
    return lines[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ihp", nargs="+", required=True, help="file list of the IHP build")
    parser.add_argument("--sky130", nargs="+", required=True, help="file list of the sky130 build")
    parser.add_argument("--partition", nargs="+", default=[], help="file list of the IHP partition")
    parser.add_argument("--recorded", action="append", default=[],
                        help="BUILD:DIGEST, the sums that a synthesis recorded for its list "
                             "(BUILD ihp, sky130 or partition)")
    args = parser.parse_args()
    faults = []

    # Lists pair up file by file
    if len(args.ihp) != len(args.sky130):
        faults.append(f"lists differ in length: {len(args.ihp)} IHP, {len(args.sky130)} sky130")
    common = 0
    for ihp, sky in zip(args.ihp, args.sky130):
        if kit_of(ihp) or kit_of(sky):
            if kit_of(ihp) != KITS[0] or kit_of(sky) != KITS[1] \
                    or ihp[len(KITS[0]):] != sky[len(KITS[1]):]:
                faults.append(f"kit files do not pair: {ihp} against {sky}")
            continue
        common += 1
        if ihp != sky:
            faults.append(f"different files outside the kit folders: {ihp} against {sky}")

    # Sums that each synthesis recorded for its sources, in list order
    lists = {"ihp": args.ihp, "sky130": args.sky130, "partition": args.partition}
    recorded = {}
    for entry in args.recorded:
        build, path = entry.split(":", 1)
        sums = digest_sums(path, len(lists[build]))
        for name, value in zip(lists[build], sums):
            recorded.setdefault(name, {})[build] = value
    stale = set()
    for name, sums in sorted(recorded.items()):
        if len(set(sums.values())) > 1:
            builds = ", ".join(f"{build} {value[:12]}" for build, value in sorted(sums.items()))
            faults.append(f"{name}: the netlists were built from different versions ({builds})")
        elif sha(name) not in sums.values():
            stale.update(sums)
    if stale:
        print(f"note: the netlists of {', '.join(sorted(stale))} predate the checkout")

    # Kit folders hold the same modules
    folders = {kit: pathlib.Path(kit) for kit in KITS}
    names = {kit: sorted(p.name for p in folder.glob("*.sv")) for kit, folder in folders.items()}
    if names[KITS[0]] != names[KITS[1]]:
        faults.append(f"kit folders hold different files: {names[KITS[0]]} against {names[KITS[1]]}")
    for kit, folder in folders.items():
        for name in names[kit]:
            modules = MODULE.findall((folder / name).read_text())
            if modules != [pathlib.Path(name).stem]:
                faults.append(f"{kit}{name} declares {modules}")
    for name in set(names[KITS[0]]) & set(names[KITS[1]]):
        ports = [re.findall(r"^\s*(input|output|inout)\s+(?:logic\s*)?(\[[^\]]*\])?\s*(\w+)",
                            (folders[kit] / name).read_text(), re.M) for kit in KITS]
        if ports[0] != ports[1]:
            faults.append(f"{name}: ports differ between the kit folders")

    # Kit cells only behind the wrappers
    for path in sorted(set(args.ihp + args.sky130)):
        if kit_of(path):
            continue
        for match in KIT_CELL.finditer(pathlib.Path(path).read_text()):
            faults.append(f"{path} instantiates the kit cell {match.group(1)}")

    for fault in faults:
        print(f"FAIL {fault}")
    kit_files = len(args.ihp) - common
    if faults:
        print(f"RTL identity FAIL: {len(faults)} faults")
        return 1
    print(f"RTL identity PASS: {common} common files identical, {kit_files} kit wrappers paired, "
          f"{len(names[KITS[0]])} modules in each kit folder")
    return 0


if __name__ == "__main__":
    sys.exit(main())
