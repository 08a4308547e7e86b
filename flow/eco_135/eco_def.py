#!/usr/bin/env python3
"""DEF edits of release 2.1's metal-only ECO.

usage:
  eco_def.py connect START.def SPEC.json OUT.def ROUTE_NETS.txt
      Puts the pins of SPEC's connections on their nets. Nets whose pins
      changed lose their wiring, except the tapped ones, which keep theirs
      and are joined where their wires pass. ROUTE_NETS.txt lists the nets
      that the scratch session routes: first the rerouted ones, then the
      tapped ones, each line "NAME rerouted|tapped".
  eco_def.py splice CONNECTED.def ROUTED.def ROUTE_NETS.txt OUT.def
      Takes the wiring of the routed nets from the scratch session's DEF
      into the connected DEF: all of it for a rerouted net, and for a tapped
      net its own wiring with the scratch session's new statements added.
      Every other net keeps its text byte for byte.
"""

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defnets  # noqa: E402

# Name of a tapped net's stub in the scratch session
STUB = "__eco_tap"


def connect(start_path, spec_path, out_path, list_path):
    spec = json.load(open(spec_path))
    design = defnets.Def(start_path)
    owner = design.pin_owner()
    tapped = set(spec["tapped"])
    changed = []
    new_pins = {}
    for instance, pin, net_name, _why in spec["connections"]:
        old = owner.get((instance, pin))
        if old == net_name:
            continue
        if old is not None:
            old_net = design.nets[old]
            old_net.pins.remove((instance, pin))
            old_net.raw = None
            if old not in changed:
                changed.append(old)
        if net_name not in design.nets:
            design.add(defnets.Net(net_name, [], "+ USE SIGNAL", ""))
        net = design.nets[net_name]
        net.pins.append((instance, pin))
        new_pins.setdefault(net_name, []).append(f"{instance}/{pin}")
        net.raw = None
        owner[(instance, pin)] = net_name
        if net_name not in changed:
            changed.append(net_name)
    rerouted = [name for name in changed if name not in tapped]
    for name in rerouted:
        design.nets[name].routing = ""
    for name in tapped:
        if name not in changed:
            sys.exit(f"tapped net {name} has no new pin")
    design.write(out_path)
    with open(list_path, "w") as out:
        for name in rerouted:
            out.write(f"{name} rerouted\n")
        for name in changed:
            if name in tapped:
                layer, x, y = spec["taps"][name][:3]
                out.write(f"{name} tapped {layer} {x} {y} {' '.join(new_pins[name])}\n")
    print(f"eco_def: {len(rerouted)} nets rerouted, {len(changed) - len(rerouted)} tapped")


SEGMENT = re.compile(r"^(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$")


def on_own_wire(statement, own, layer, tap_x, tap_y):
    """Whether a stub's wire runs along the tapped net's own wire at the tap:
    the router may draw a piece of the tap's line, which the net's wire
    already covers."""
    match = SEGMENT.match(statement)
    if not match or match.group(1) != layer or match.group(5) != "*" or int(match.group(3)) != tap_y:
        return False
    x1, x2 = sorted((int(match.group(2)), int(match.group(4))))
    for wire in own:
        other = SEGMENT.match(wire)
        if other and other.group(1) == layer and other.group(5) == "*" and int(other.group(3)) == tap_y:
            a, b = sorted((int(other.group(2)), int(other.group(4))))
            if a <= x1 and x2 <= b and a < tap_x < b:
                return True
    return False


def splice(connected_path, routed_path, list_path, out_path):
    design = defnets.Def(connected_path)
    routed = defnets.Def(routed_path)
    for line in open(list_path):
        words = line.split()
        name, kind = words[:2]
        net = design.nets[name]
        if kind == "rerouted":
            source = routed.nets[name]
            if sorted(net.pins) != sorted(source.pins):
                sys.exit(f"splice: net {name} has other pins in the routed DEF")
            net.routing = source.routing
            net.raw = None
            continue
        # A tapped net keeps its own wiring, and its stub comes from the
        # scratch session's stub net, which ends on the tap.
        source = routed.nets[name + STUB]
        stub_pins = sorted(tuple(pin.split("/", 1)) for pin in words[5:])
        if sorted(pin for pin in source.pins if pin[0] != "PIN") != stub_pins:
            sys.exit(f"splice: stub of {name} has other pins in the routed DEF")
        own = net.statements()
        new = [statement for statement in source.statements()
               if not on_own_wire(statement, own, words[2], int(words[3]), int(words[4]))]
        if not new:
            sys.exit(f"splice: tapped net {name} got no stub")
        dropped = len(source.statements()) - len(new)
        if dropped:
            print(f"splice: {dropped} wires of {name}'s stub lie on its own wire at the tap and are left out")
        net.routing = net.routing.rstrip() + "".join(f"\n      NEW {statement}" for statement in new)
        net.raw = None
        print(f"splice: {name} keeps its {len(own)} statements and gets {len(new)} of its stub")
    design.write(out_path)


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "connect":
        connect(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
