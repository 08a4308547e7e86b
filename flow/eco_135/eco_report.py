#!/usr/bin/env python3
"""Record of release 2.1's metal-only ECO, counted from the DEFs.

usage: eco_report.py START.def FINAL.def SPEC.json TECH.lef OUT_DIR

Writes to OUT_DIR:
  eco_cells.txt   spare cells used, by name and type, with their pins' new nets
  eco_nets.txt    nets whose wiring changed, and how
  eco_layers.txt  for every layer, the nets whose wires or vias on it changed,
                  then the layers changed and those left alone

A via counts on its cut layer and on the metal below and above it, as
sign-off's frozen check counts it. The script fails where the change is not
metal-only: a component, pin, special net, row, track or blockage that
differs from the start (all text outside the regular nets must be equal), or
a layer outside the spec's own that changed.
"""

import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defnets  # noqa: E402


def tech_layers(path):
    """Layer order from the tech LEF (routing and cut), and each via's layers."""
    text = open(path).read()
    order = []
    for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+(ROUTING|CUT)\s*;", match.group(2), re.M):
            order.append(match.group(1))
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        vias[match.group(1)] = re.findall(r"^\s*LAYER (\S+)", match.group(2), re.M)
    return order, vias


def def_vias(text):
    """Vias defined in a DEF's VIAS section, with their layers."""
    vias = {}
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if match:
        for entry in match.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if head:
                vias[head.group(1)] = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
                vias[head.group(1)] = list(vias[head.group(1)][0]) if vias[head.group(1)] else []
    return vias


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def by_layer(statements, vias):
    """Statements of a net's wiring on each layer, and its wire length by layer."""
    items = collections.defaultdict(set)
    length = collections.defaultdict(float)
    via_count = collections.defaultdict(int)
    for statement in statements:
        words = statement.split()
        layer = words[0]
        via = words[-1] if words[-1] in vias else None
        if via:
            for via_layer in vias[via]:
                items[via_layer].add(statement)
            cut = [name for name in vias[via] if name.startswith(("Via", "TopVia", "Cont"))]
            via_count[cut[0] if cut else via] += 1
        else:
            items[layer].add(statement)
        points = POINT.findall(statement)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length[layer] += (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / 1000.0
    return items, length, via_count


def main():
    start_path, final_path, spec_path, lef_path, out_dir = sys.argv[1:]
    spec = json.load(open(spec_path))
    order, vias = tech_layers(lef_path)
    start = defnets.Def(start_path)
    final = defnets.Def(final_path)
    vias.update(def_vias(start.before))
    failures = []

    # Metal-only: everything outside the regular nets stays as it was, apart
    # from the net count.
    strip = lambda text: re.sub(r"^# .*\n", "", text, flags=re.M)  # noqa: E731
    if strip(start.before) != strip(final.before) or start.after != final.after:
        failures.append("the DEFs differ outside their regular nets (cells, pins, special nets, rows or tracks)")

    # Components, for the spare cells' masters and places
    components = {}
    section = start.before[start.before.index("\nCOMPONENTS"):]
    for match in re.finditer(r"^\s+- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000,
                                      match.group(5))

    start_owner = start.pin_owner()
    final_owner = final.pin_owner()

    # Spare cells used
    used = collections.OrderedDict()
    for instance, pin, net, why in spec["connections"]:
        if instance.startswith("spare_"):
            used.setdefault(instance, []).append((pin, start_owner.get((instance, pin), "-"), net, why))
    with open(os.path.join(out_dir, "eco_cells.txt"), "w") as out:
        out.write("# spare cells of release 2.0's top that release 2.1's metal-only ECO uses\n")
        out.write("# no cell added, removed, moved or resized: every component of the final DEF is as in the start\n")
        out.write("instance           master            x um       y um  group  pin  was                  now\n")
        counts = collections.Counter()
        for instance, pins in used.items():
            master, x, y, _status = components[instance]
            counts[master] += 1
            group = instance.split("_")[1]
            for pin, was, now, why in pins:
                if final_owner.get((instance, pin)) != now:
                    failures.append(f"{instance}/{pin} is not on {now} in the final DEF")
                out.write(f"{instance:18} {master:16} {x:9.3f} {y:10.3f}  {group:5}  {pin:4} {was:20} {now}"
                          f"{'  (' + why + ')' if why else ''}\n")
        out.write("# used by type: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
                  + f"; {sum(counts.values())} cells in all\n")

    # Nets whose wiring changed
    changed_nets = {}
    layer_nets = collections.defaultdict(set)
    total_before = collections.defaultdict(float)
    total_after = collections.defaultdict(float)
    vias_before = collections.defaultdict(int)
    vias_after = collections.defaultdict(int)
    for name in sorted(set(start.nets) | set(final.nets)):
        old = start.nets.get(name)
        new = final.nets.get(name)
        old_items, old_length, old_vias = by_layer(old.statements() if old else [], vias)
        new_items, new_length, new_vias = by_layer(new.statements() if new else [], vias)
        for layer, value in old_length.items():
            total_before[layer] += value
        for layer, value in new_length.items():
            total_after[layer] += value
        for layer, value in old_vias.items():
            vias_before[layer] += value
        for layer, value in new_vias.items():
            vias_after[layer] += value
        layers = sorted({layer for layer in set(old_items) | set(new_items)
                         if old_items.get(layer, set()) != new_items.get(layer, set())},
                        key=lambda layer: order.index(layer) if layer in order else 99)
        pins_changed = (sorted(old.pins) if old else None) != (sorted(new.pins) if new else None)
        if layers or pins_changed:
            old_set = set(old.statements()) if old else set()
            new_set = set(new.statements()) if new else set()
            if old is None:
                kind = "new net"
            elif old_set <= new_set:
                kind = "tapped: its wiring kept, a stub added"
            else:
                kind = "rerouted"
            change = "pins " + ("changed" if pins_changed else "kept")
            length = sum(new_length.values()) - (sum(old_length.values()) if old else 0.0)
            changed_nets[name] = (kind, change, layers, length)
            for layer in layers:
                layer_nets[layer].add(name)

    with open(os.path.join(out_dir, "eco_nets.txt"), "w") as out:
        out.write("# nets whose wiring or pins release 2.1's metal-only ECO changed, against release 2.0's final DEF\n")
        out.write("net                     kind                                    pins     wire_um_added  layers\n")
        for name, (kind, change, layers, length) in sorted(changed_nets.items()):
            out.write(f"{name:23} {kind:39} {change.split()[1]:8} {length:13.1f}  {' '.join(layers)}\n")
        out.write(f"# {len(changed_nets)} nets changed of {len(final.nets)}; every other net keeps its wiring "
                  "statement for statement\n")

    allowed_metals = spec["layers"].split("-")
    low, high = order.index(allowed_metals[0]), order.index(allowed_metals[-1])
    # The spec's routing layers, the cuts between them, and Via1 with Metal1
    # for the pins' access
    allowed = set(order[low:high + 1]) | {"Metal1", "Via1"}
    changed_layers = [layer for layer in order if layer in layer_nets]
    unchanged = [layer for layer in order if layer not in layer_nets]
    for layer in changed_layers:
        if layer not in allowed:
            failures.append(f"layer {layer} changed, outside the ECO's layers")
    with open(os.path.join(out_dir, "eco_layers.txt"), "w") as out:
        out.write("# layers of release 2.1's metal-only ECO against release 2.0, from the final DEFs; a via counts on\n")
        out.write("# its cut layer and on the metals below and above it, as sign-off's frozen check counts it\n")
        out.write("layer      status     nets_changed  wire_um_before  wire_um_after  vias_before  vias_after\n")
        for layer in order:
            status = "changed" if layer in layer_nets else "unchanged"
            out.write(f"{layer:10} {status:10} {len(layer_nets.get(layer, ())):12}  {total_before.get(layer, 0):14.1f}"
                      f"  {total_after.get(layer, 0):13.1f}  {vias_before.get(layer, 0):11}  {vias_after.get(layer, 0):10}\n")
        out.write(f"changed: {' '.join(changed_layers)} ({len(changed_layers)} masks)\n")
        out.write(f"unchanged: {' '.join(unchanged)}\n")
        out.write(f"why: the changed nets are routed on {spec['layers']} alone, Metal3 (horizontal) along the north "
                  "band and Metal2 (vertical) for the jogs, with Via2 between them; every cell pin is on Metal1, so "
                  "each reconnected spare pin takes a Via1 with its Metal1 enclosure, and each pin taken off a tie "
                  "net loses one. Fewer layers cannot carry an east-west wire of 1.5 mm: Metal2 runs north-south "
                  "and Metal1 holds the cells' pins and rails.\n")
        out.write(f"special nets (supply grid) unchanged, cells unchanged: "
                  f"{'yes' if not any('outside their regular nets' in f for f in failures) else 'NO'}\n")
    for failure in failures:
        print(f"eco_report: {failure}")
    print(f"eco_report: {len(used)} spare cells, {len(changed_nets)} nets, layers changed: {' '.join(changed_layers)}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
