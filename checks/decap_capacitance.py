#!/usr/bin/env python3
"""Supply capacitance of the SG13G2 decap cells, from the kit's CDL and ngspice models."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]

# Corner name: model section, supply (V), temperature (C)
CORNERS = {
    "typical": ("mos_tt", 1.20, 25),
    "slow": ("mos_ss", 1.08, 125),
    "fast": ("mos_ff", 1.32, -40),
}

FREQUENCY = 1e6
SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3, "meg": 1e6}
NUMBER = re.compile(r"^([-+]?[0-9.]+(?:e[-+]?\d+)?)(meg|[fpnumk])?", re.I)
RESULT = re.compile(r"^RESULT\s+(\S+)\s*$", re.M)


def value(text):
    match = NUMBER.match(text)
    if not match:
        raise ValueError(text)
    scale = SCALE.get((match.group(2) or "").lower(), 1.0)
    return float(match.group(1)) * scale


def find_cdl(given):
    if given:
        return Path(given)
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    candidates = [Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]
    if "FLOW_HOME" in os.environ:
        candidates.append(Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl")
    for path in candidates:
        if path.is_file():
            return path
    raise SystemExit("FAIL no cell CDL in " + ", ".join(str(path) for path in candidates))


def read_cell(cdl, cell):
    """The cell's subcircuit for ngspice, with its gate area in um2."""
    lines = []
    for raw in cdl.read_text().splitlines():
        line = raw.split("$", 1)[0].rstrip()
        if not line or line.startswith("*"):
            continue
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:].strip()
        else:
            lines.append(line)

    body = None
    for line in lines:
        words = line.split()
        if body is None:
            if words[0].upper() == ".SUBCKT" and len(words) > 1 and words[1] == cell:
                body = [line]
            continue
        body.append(line)
        if words[0].upper() == ".ENDS":
            break
    if body is None:
        raise SystemExit(f"FAIL {cell} not in {cdl}")
    if body[-1].split()[0].upper() != ".ENDS":
        raise SystemExit(f"FAIL {cell} has no .ENDS in {cdl}")

    # The kit's transistors are subcircuits in ngspice, so M becomes X
    area = 0.0
    netlist = []
    for line in body:
        words = line.split()
        if words[0][0].upper() == "M":
            parameters = dict(word.lower().split("=", 1) for word in words if "=" in word)
            try:
                # w is the total width over all fingers
                area += value(parameters["w"]) * value(parameters["l"]) * value(parameters.get("m", "1"))
            except (KeyError, ValueError):
                raise SystemExit(f"FAIL {cell}: no w or l in '{line}'")
            line = "X" + line
        netlist.append(line)
    if area == 0.0:
        raise SystemExit(f"FAIL {cell} has no transistors in {cdl}")
    return "\n".join(netlist), area * 1e12


def write_deck(path, cell, subcircuit, section, supply, temperature):
    # Small-signal AC on the biased supply: C = -Im(I(VDD)) / (2 pi f), with 1 V AC
    path.write_text(f"""* {cell} supply capacitance
.lib cornerMOSlv.lib {section}
.temp {temperature}

{subcircuit}

Xcell vdd 0 {cell}
Vdd vdd 0 dc {supply} ac 1

.control
ac lin 1 {FREQUENCY:g} {FREQUENCY:g}
let capacitance = -imag(i(vdd)) / (2 * pi * frequency)
echo "RESULT $&capacitance"
.endc
.end
""")


def simulate(deck, environment, timeout):
    log = deck.with_suffix(".log")
    try:
        with open(log, "w") as handle:
            run = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, env=environment,
                                 stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"FAIL ngspice timed out after {timeout} s on {deck}")
    if run.returncode != 0:
        raise SystemExit(f"FAIL ngspice exited {run.returncode} on {deck}; see {log}")
    found = RESULT.findall(log.read_text(errors="replace"))
    try:
        capacitance = value(found[-1])
    except (IndexError, ValueError):
        raise SystemExit(f"FAIL no capacitance from {deck}; see {log}")
    if not math.isfinite(capacitance) or capacitance <= 0:
        raise SystemExit(f"FAIL capacitance {found[-1]} from {deck}; see {log}")
    return capacitance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/decap", help="folder for decks and logs")
    parser.add_argument("--cdl", help="cell CDL (default: the kit's)")
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--timeout", type=float, default=120)
    args = parser.parse_args()

    if shutil.which("ngspice") is None:
        raise SystemExit("FAIL ngspice not found")
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    spiceinit = pdk_root / "ihp-sg13g2/libs.tech/ngspice/.spiceinit"
    if not spiceinit.is_file():
        raise SystemExit(f"FAIL no {spiceinit}")
    cdl = find_cdl(args.cdl)
    cells = {cell: read_cell(cdl, cell) for cell in args.cells}

    # Run-time set-up for the kit's models
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(spiceinit, out / ".spiceinit")
    environment = dict(os.environ, PDK_ROOT=str(pdk_root), PDK="ihp-sg13g2")

    print(f"{'cell':<16} {'corner':<8} {'supply':>7} {'temp':>6} {'C (fF)':>8} {'area (um2)':>11} {'fF/um2':>7}")
    for cell, (subcircuit, area) in cells.items():
        for corner in args.corners:
            section, supply, temperature = CORNERS[corner]
            deck = out / f"{cell}_{corner}.sp"
            write_deck(deck, cell, subcircuit, section, supply, temperature)
            femtofarads = simulate(deck, environment, args.timeout) * 1e15
            print(f"{cell:<16} {corner:<8} {supply:>6.2f}V {temperature:>5}C {femtofarads:>8.2f} "
                  f"{area:>11.3f} {femtofarads / area:>7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
