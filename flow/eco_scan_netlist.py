#!/usr/bin/env python3
"""Give a new synthesized netlist the scan chains of a routed level.

usage: eco_scan_netlist.py ROUTED.v NEW.v OUT.v

Every flop of NEW.v takes the scan twin and drive strength that its namesake
has in ROUTED.v, shift enable from scan_en, and the scan data of the same
chain position, so the chains are those of the routed level. Scan outputs
that NEW.v ties low are driven by the last flop of their chain. A flop that
only one of the netlists has, or a chain that a removed flop would break,
stops the script, since that needs new stitching.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|qte_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate")


def instances(text):
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        yield master, name.strip(), pins, match


def is_flop(master):
    return master.startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp"))


def routed_chains(text):
    """Scan twin of each flop, the source of its scan data, and the last flop
    of each top-level scan output."""
    driver = {}
    cells = {}
    for master, name, pins, _ in instances(text):
        cells[name] = (master, pins)
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                driver[pins[pin]] = name

    def source(net):
        inverted = False
        while net in driver:
            master, pins = cells[driver[net]]
            if master.startswith(PASS_THROUGH):
                net = pins["A"]
                continue
            # Repair splits long nets with pairs of inverters.
            if master.startswith("sg13g2_inv_"):
                net = pins["A"]
                inverted = not inverted
                continue
            if inverted:
                raise SystemExit(f"scan: an odd number of inverters lies before {net}")
            if is_flop(master) and pins.get("Q") == net:
                return ("flop", driver[net])
            raise SystemExit(f"scan: {net} is driven by {master} {driver[net]}, not a flop or buffer")
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return ("port", net)
        return ("other", net)

    twins = {}
    scan_data = {}
    for name, (master, pins) in cells.items():
        if master.startswith("sg13g2_sdfrbp"):
            twins[name] = master
            scan_data[name] = source(pins["SCD"])
    outputs = {}
    for name, (master, pins) in cells.items():
        net = pins.get("X", "")
        if re.fullmatch(r"scan_out\[\d+\]", net) and source(pins["A"])[0] == "flop":
            outputs[net] = source(pins["A"])
    for name, origin in scan_data.items():
        if origin[0] == "other":
            raise SystemExit(f"scan: the scan data of {name} comes from {origin[1]}, not a chain")
    return twins, scan_data, outputs


def main():
    routed_path, new_path, out_path = sys.argv[1:4]
    twins, scan_data, outputs = routed_chains(open(routed_path).read())
    text = open(new_path).read()

    flop_q = {}
    new_flops = set()
    scan_out_buffers = {}
    for master, name, pins, _ in instances(text):
        if is_flop(master):
            new_flops.add(name)
            if "Q" in pins:
                flop_q[name] = pins["Q"]
        net = pins.get("X", "")
        if master.startswith("sg13g2_buf_") and re.fullmatch(r"scan_out\[\d+\]", net):
            scan_out_buffers[name] = net

    missing = sorted(set(twins) - new_flops)
    added = sorted(new_flops - set(twins))
    if missing or added:
        raise SystemExit(f"scan: flops differ, {len(missing)} only routed (such as {missing[:3]}), "
                         f"{len(added)} only new (such as {added[:3]}); the chains need new stitching")

    extra_wires = []

    def q_net(flop):
        if flop not in flop_q:
            flop_q[flop] = f"eco_scan_q_{len(extra_wires)}"
            extra_wires.append(flop_q[flop])
        return flop_q[flop]

    def data_net(source):
        kind, name = source
        net = q_net(name) if kind == "flop" else name
        # An escaped name ends at white space
        return net + " " if net.startswith("\\") else net

    # Unused flop outputs get a wire first, so that every source has a net
    for source in list(scan_data.values()) + list(outputs.values()):
        if source[0] == "flop":
            q_net(source[1])

    pieces = []
    last = 0
    for master, name, pins, match in instances(text):
        if is_flop(master):
            body = match.group(3).rstrip()
            if "Q" not in pins:
                body += f",\n    .Q({flop_q[name]})"
            body += f",\n    .SCD({data_net(scan_data[name])}),\n    .SCE(scan_en)\n  "
            start, end = match.span()
            pieces.append(text[last:start])
            head = match.group(0)[: match.start(3) - start]
            head = head.replace(master, twins[name], 1)
            pieces.append(head + body + ");")
            last = end
        elif name in scan_out_buffers and scan_out_buffers[name] in outputs:
            start, end = match.span()
            pieces.append(text[last:start])
            net = data_net(outputs[scan_out_buffers[name]])
            pieces.append(f"  {master} {name} (\n    .X({scan_out_buffers[name]}),\n    .A({net})\n  );")
            last = end
    pieces.append(text[last:])
    result = "".join(pieces)
    if extra_wires:
        declarations = "".join(f"  wire {wire};\n" for wire in extra_wires)
        result = re.sub(r"(\n\s*input clk_core;)", "\n" + declarations.rstrip("\n") + r"\1", result, count=1)

    with open(out_path, "w") as out:
        out.write(result)
    print(f"scan: {len(twins)} flops on the routed chains, {len(outputs)} top scan outputs, "
          f"{len(extra_wires)} flop outputs given a wire")


if __name__ == "__main__":
    main()
