#!/usr/bin/env python3
"""Which routing layers an ECO changed: signal wires of two DEFs by layer.

usage: eco_layers.py BEFORE.def AFTER.def

For each layer, prints the wire length before and after and the number of
nets whose wires or vias on that layer differ (a net that only one DEF has
counts on every layer it uses). Special nets (the supply grid) are compared
as a whole.
"""

import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return text[start:end]


def routes(text):
    """Per net, the set of (layer, statement) and the length on each layer."""
    shapes = {}
    lengths = defaultdict(float)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for entry in section(text, "NETS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1)
        items = set()
        for part in re.split(r"\+\s*ROUTED|\bNEW\b", entry)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            statement = " ".join(words)
            items.add((layer, statement))
            points = POINT.findall(part)
            previous = None
            for x, y in points:
                if previous is not None:
                    px, py = previous
                    x_value = px if x == "*" else x
                    y_value = py if y == "*" else y
                    lengths[layer] += (abs(float(x_value) - float(px)) + abs(float(y_value) - float(py))) / units
                    x, y = x_value, y_value
                previous = (x, y)
        shapes[net] = items
    return shapes, lengths


def main():
    before_text = open(sys.argv[1]).read()
    after_text = open(sys.argv[2]).read()
    before, before_length = routes(before_text)
    after, after_length = routes(after_text)
    changed = defaultdict(set)
    for net in set(before) | set(after):
        old = before.get(net, set())
        new = after.get(net, set())
        for layer, _ in old ^ new:
            changed[layer].add(net)
    rerouted = {net for nets in changed.values() for net in nets}
    print("layer wire_before_um wire_after_um nets_changed")
    for layer in sorted(set(before_length) | set(after_length) | set(changed)):
        print(f"{layer} {before_length.get(layer, 0):.0f} {after_length.get(layer, 0):.0f} "
              f"{len(changed.get(layer, ()))}")
    print(f"nets with any change {len(rerouted)} of {len(after)}")
    special = section(before_text, "SPECIALNETS") == section(after_text, "SPECIALNETS")
    print(f"special nets {'unchanged' if special else 'changed'}")


if __name__ == "__main__":
    main()
