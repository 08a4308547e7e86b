#!/usr/bin/env python3
"""Scan chains of placed netlists: structure, and a shift simulation's data."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;:\[\]#=]")
FLOP = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)")
INVERTER = re.compile(r"sg13g2_inv_\d+")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def parse(paths):
    modules = {}
    for path in paths:
        words = tokens(open(path).read())
        i = 0
        while i < len(words):
            if words[i] != "module":
                i += 1
                continue
            module = Module(words[i + 1])
            modules[module.name] = module
            while words[i] != ";":
                i += 1
            i += 1
            while words[i] != "endmodule":
                statement = []
                while words[i] != ";":
                    statement.append(words[i])
                    i += 1
                i += 1
                read_statement(module, statement)
            i += 1
    return modules


def read_range(words, i):
    if i < len(words) and words[i] == "[":
        return int(words[i + 1]), int(words[i + 3]), i + 5
    return None, None, i


def read_statement(module, words):
    if not words:
        return
    if words[0] in ("input", "output", "inout"):
        msb, lsb, i = read_range(words, 1)
        for name in words[i:]:
            if name != ",":
                module.ports[name] = (words[0], msb, lsb)
        return
    if words[0] in ("wire", "assign", "reg", "supply0", "supply1"):
        if words[0] == "assign" and "=" in words:
            equals = words.index("=")
            target = "".join(words[1:equals])
            source = "".join(words[equals + 1:])
            module.instances.append(("assign", "assign", {"X": [target], "A": [source]}))
        return
    cell, name = words[0], words[1]
    pins = {}
    i = 3
    while i < len(words):
        if words[i] == ".":
            pin = words[i + 1]
            i += 3
            nets = []
            depth = 1
            current = []
            while depth:
                word = words[i]
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                    if not depth:
                        break
                if word in ("{", "}", ","):
                    if current:
                        nets.append("".join(current))
                    current = []
                else:
                    current.append(word)
                i += 1
            if current:
                nets.append("".join(current))
            pins[pin] = nets
        i += 1
    module.instances.append((cell, name, pins))


def bits(module, nets):
    """Single-bit names of a connection, most significant bit first."""
    out = []
    for net in nets:
        base = net.split("[")[0]
        if base in module.ports and module.ports[base][1] is not None and "[" not in net:
            _, msb, lsb = module.ports[base]
            step = -1 if msb >= lsb else 1
            out.extend(f"{base}[{b}]" for b in range(msb, lsb + step, step))
        else:
            out.append(net)
    return out


class Level:
    """Loads of every net of one module, for walking chains."""

    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.loads = {}
        self.flops = 0
        for cell, instance, pins in self.module.instances:
            if FLOP.fullmatch(cell):
                self.flops += 1
                self.add(pins["SCD"][0], ("flop", instance, pins["Q"][0]))
            elif (BUFFER.fullmatch(cell) or cell == "assign") and "X" in pins:
                self.add(pins["A"][0], ("buffer", instance, pins["X"][0]))
            elif INVERTER.fullmatch(cell) and "Y" in pins:
                self.add(pins["A"][0], ("inverter", instance, pins["Y"][0]))
            elif cell in modules:
                child = modules[cell]
                inputs = bits(child, ["scan_in"])
                outputs = bits(child, ["scan_out"])
                outer_in = bits(self.module, pins.get("scan_in", []))
                outer_out = bits(self.module, pins.get("scan_out", []))
                for inner, outer in zip(inputs, outer_in):
                    self.add(outer, ("block", instance, (cell, inner, dict(zip(outputs, outer_out)))))

    def add(self, net, load):
        self.loads.setdefault(net, []).append(load)

    def walk(self, start, end):
        """Flops from net start to net end: (count, inversions, blocks passed, fault)."""
        net = start
        count = 0
        inversions = 0
        seen = set()
        path = []
        while net != end:
            if net in seen:
                return count, inversions, path, f"loop at {net}"
            seen.add(net)
            step = self.next_step(net)
            if step is None:
                return count, inversions, path, f"ends at net {net}"
            kind, instance, target = step
            if kind == "flop":
                count += 1
                net = target
            elif kind == "buffer":
                net = target
            elif kind == "inverter":
                inversions += 1
                net = target
            else:
                cell, inner, outer_out = target
                child = level_of(self.modules, cell)
                inner_end = "scan_out" + inner[len("scan_in"):]
                length, inner_inversions, _, fault = child.walk(inner, inner_end)
                if fault:
                    return count, inversions, path, f"inside {instance}: {fault}"
                count += length
                inversions += inner_inversions
                path.append((instance, inner, length))
                net = outer_out[inner_end]
        return count, inversions, path, None

    def next_step(self, net):
        """The one chain element that net feeds; a buffer counts only if the chain goes on behind it."""
        found = []
        for load in self.loads.get(net, []):
            if load[0] in ("buffer", "inverter"):
                if self.leads_on(load[2], 1):
                    found.append(load)
            else:
                found.append(load)
        return found[0] if len(found) == 1 else None

    def leads_on(self, net, depth):
        if depth > 20:
            return False
        if net.startswith("scan_out["):
            return True
        for load in self.loads.get(net, []):
            if load[0] not in ("buffer", "inverter") or self.leads_on(load[2], depth + 1):
                return True
        return False


LEVELS = {}


def level_of(modules, name):
    if name not in LEVELS:
        LEVELS[name] = Level(modules, name)
    return LEVELS[name]


def read_shift(path):
    """Per level and chain: bits shifted in and seen at scan_out, cycle by cycle."""
    shifts = {}
    alternating = None
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] == "SHIFT_PHASES":
            alternating = int(words[1])
        if len(words) != 4 or words[0] != "SHIFT":
            continue
        level, chain, shifted = words[1], int(words[2]), words[3]
        entry = shifts.setdefault((level, chain), ([], []))
        entry[0].append(shifted[0])
        entry[1].append(shifted[1])
    return shifts, alternating


def judge_shift(shifted_in, seen_out, length):
    """The pattern must come out exactly length cycles later, with no unknown after that."""
    wrong = 0
    for t in range(length, len(seen_out)):
        if seen_out[t] != shifted_in[t - length]:
            wrong += 1
    latency = None
    for delay in range(0, len(seen_out) - 64):
        if all(seen_out[t] == shifted_in[t - delay] for t in range(delay, len(seen_out))):
            latency = delay
            break
    return wrong, latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME:CHAINS, a module and its chain count")
    parser.add_argument("--shift", help="output of the shift simulation")
    parser.add_argument("--lengths", help="write the traced chain lengths here")
    args = parser.parse_args()
    modules = parse(args.netlist)
    faults = 0
    lengths = {}

    # Structure
    for entry in args.level:
        name, chains = entry.split(":")
        level = level_of(modules, name)
        total = 0
        for chain in range(int(chains)):
            count, inversions, path, fault = level.walk(f"scan_in[{chain}]", f"scan_out[{chain}]")
            through = "".join(f", {length} in {instance}" for instance, _, length in path)
            if fault:
                print(f"FAIL {name} chain {chain}: {fault} after {count} flops")
                faults += 1
                continue
            own = count - sum(length for _, _, length in path)
            total += own
            lengths[(name, chain)] = (count, inversions % 2)
            inverting = ", inverting" if inversions % 2 else ""
            print(f"{name} chain {chain}: {count} flops ({own} own{through}){inverting}")
        if total != level.flops:
            print(f"FAIL {name}: {level.flops} flops, {total} on its chains")
            faults += 1
        else:
            print(f"{name}: all {level.flops} flops on its {chains} chains")
    if args.lengths:
        with open(args.lengths, "w") as out:
            for (name, chain), (count, inverting) in sorted(lengths.items()):
                out.write(f"{name} {chain} {count} {inverting}\n")

    # Shift simulation
    if args.shift:
        shifts, alternating = read_shift(args.shift)
        for (name, chain), (length, inverting) in sorted(lengths.items()):
            if (name, chain) not in shifts:
                print(f"FAIL {name} chain {chain}: not in the shift simulation")
                faults += 1
                continue
            shifted_in, seen_out = shifts[(name, chain)]
            if inverting:
                shifted_in = [{"0": "1", "1": "0"}.get(bit, bit) for bit in shifted_in]
            if alternating is None or alternating < length + 16 or len(seen_out) < alternating + 2 * length + 16:
                print(f"FAIL {name} chain {chain}: {len(seen_out)} cycles shifted, "
                      f"too few for a whole chain of each pattern")
                faults += 1
                continue
            wrong, latency = judge_shift(shifted_in, seen_out, length)
            if wrong or latency != length:
                seen = f"seen after {latency} cycles" if latency is not None else "seen at no delay"
                print(f"FAIL {name} chain {chain}: {wrong} of {len(seen_out) - length} bits wrong after "
                      f"{length} cycles, the pattern is {seen}")
                faults += 1
            else:
                print(f"{name} chain {chain}: {alternating} alternating and "
                      f"{len(seen_out) - length - alternating} random bits out after {length} cycles")

    if faults:
        print(f"SCAN FAIL: {faults} faults")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
