#!/usr/bin/env python3
"""Stricter antenna check of a level's GDS, with KLayout.

The kit's antenna deck sets one flag per net when a protection diode of more
than 0.16 um2 is anywhere on it, and then judges the whole net against the
ratio with a diode. A net whose diode joins only on a higher metal (a
partition pin driven through the top's wires, say) then passes, though the
gate sees the charge of the lower metals before the diode is connected.

This check derives a stricter copy of the deck at run time, into the build
folder (nothing of the kit is committed):
  * the per-net diode flag is cleared, so every net is judged against the
    ratio without a diode (Ant.b, Ant.d);
  * each layer's metal or via counts only where no diode of more than
    0.16 um2 is connected at that layer's stage of the stack.

A gate whose cumulative ratio exceeds the limit is a violation. The check
passes when no violation reaches the tolerated ratio (220 for metal against
the limit of 200; 22 for vias against 20), and lists the rest. Exit 0 only
on a pass; a deck that can't be derived, a KLayout run that fails, or a
report that can't be read fails the check.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Edits to the kit's deck, each of which must match exactly as many times as
# given, or the deck has changed and the derivation fails.
EDITS = [
    # The per-net diode flag: always 0, so every net is judged without one.
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # Each layer's ratio also sees the diodes connected at its stage ...
    (r"\{ var => ", '{ "d" => diode, var => ', 1),
    # ... and its area counts only where none of them is large enough.
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def derive(pdk_root: Path, out: Path) -> Path:
    source = pdk_root / "ihp-sg13g2" / DECK
    text = source.read_text()
    for pattern, replacement, count in EDITS:
        text, found = re.subn(pattern, replacement, text)
        if found != count:
            raise SystemExit(f"FAIL deck: '{pattern}' matched {found} times, expected {count}")
    # The deck finds its rule values beside itself; the copy points there.
    text, found = re.subn(r"^( *script_dir = ).*$", rf"\g<1>'{source.parent}'", text, flags=re.M)
    if found != 1:
        raise SystemExit("FAIL deck: script_dir not found")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return out


def read_report(path: Path):
    """Violations by category, from KLayout's report database."""
    if not path.exists():
        raise SystemExit(f"FAIL no report {path}")
    root = ET.parse(path).getroot()
    declared = {name.text for name in root.iter("name")}
    missing = [name for name in LAST_RULES if name not in declared]
    if missing:
        raise SystemExit(f"FAIL report {path} lacks {', '.join(missing)}: the deck did not run to its end")
    found = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        found.setdefault(category, []).append(values)
    return found


# The deck's last rules of each kind; a report without them is cut short.
LAST_RULES = ["Ant.b_TopMetal2", "Ant.d_TopVia2", "Ant.i"]

RATIO = re.compile(r"\[#(\w+)\] float: ([0-9.eE+-]+)")


def ratios(values, via):
    """Metal or via ratios that KLayout attached to a violation, as name: value."""
    out = {}
    for text in values:
        for name, number in RATIO.findall(text):
            is_via = name.startswith(("v", "tv", "sum_v"))
            if name.endswith("ratio") or name.startswith("sum_"):
                if is_via == via:
                    out[name] = float(number)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, report and log")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--metal-tolerated", type=float, default=220.0)
    parser.add_argument("--via-tolerated", type=float, default=22.0)
    parser.add_argument("--report-only", action="store_true",
                        help="read an existing report, don't run KLayout")
    args = parser.parse_args()

    out = Path(args.out)
    report = out / f"{args.top}.lyrdb"
    if not args.report_only:
        pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
        deck = derive(pdk_root, out / "antenna_strict.drc")
        gds = Path(args.gds)
        if not gds.exists():
            raise SystemExit(f"FAIL no GDS {gds}")
        report.unlink(missing_ok=True)
        log = out / f"{args.top}.log"
        with open(log, "w") as handle:
            run = subprocess.run(
                ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}",
                 "-rd", f"topcell={args.top}", "-rd", f"report={report.resolve()}",
                 "-rd", f"threads={args.threads}", "-rd", f"log={(out / (args.top + '.deck.log')).resolve()}"],
                stdout=handle, stderr=subprocess.STDOUT)
        if run.returncode != 0:
            print(f"FAIL klayout exited {run.returncode}; see {log}")
            return 1

    found = read_report(report)
    failed = False
    total = 0
    for category in sorted(found):
        items = found[category]
        total += len(items)
        via = category.startswith(("Ant.d", "Ant.f", "Ant.c"))
        limit = args.via_tolerated if via else args.metal_tolerated
        worst = 0.0
        over = 0
        for values in items:
            value = max(ratios(values, via).values(), default=None)
            if value is None:
                # No figure: the violation can't be weighed, so it counts.
                over += 1
                continue
            worst = max(worst, value)
            if value >= limit:
                over += 1
        status = "over" if over else "within"
        print(f"{category}: {len(items)} violations, worst ratio {worst:.1f}, "
              f"{over} at or over {limit:g} ({status})")
        failed |= over > 0
    print(f"{total} violations in {len(found)} categories")
    print("FAIL" if failed else "PASS", f"stricter antenna check of {args.top}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
