#!/usr/bin/env python3
"""Tiles of the released top whose sites lie under dense signal wiring.

The functional ECO places its new cells among the released cells and
wires. A new cell's pins are reached through Metal2 and Metal3, so where
those layers are already full over the free sites, the wires that pass
there are taken off and routed again. This script reads the released
DEF, measures in square tiles the share of each named layer's tracks that
its signal wires take, and writes a Tcl file for the ECO stage:

    set eco_wired_tiles {{x1 y1 x2 y2} ...}

in microns, with the tiles of a row that exceed their limit joined into
one rectangle.

    eco_wiring_map.py DEF TECH_LEF OUT.tcl --tile 10 --limit Metal2=0.25 --limit Metal3=0.30

The share of a tile is the length of the layer's wire segments in it,
divided by the tile's length of track in the layer's direction (tracks
across the tile times the tile's side). Vias and special nets are not
counted. A limit on a layer that has no tracks or no direction in the
inputs is an error, and so is a DEF without NETS.
"""
import argparse
import collections
import re
import sys


def layer_directions(lef_path):
    """Direction of each routing layer in the technology LEF."""
    directions = {}
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ['LAYER'] and len(words) > 1:
                layer = words[1]
            elif words[:1] == ['END'] and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words[:1] == ['DIRECTION']:
                directions[layer] = words[1].rstrip(';').upper()
    return directions


POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def segments(routed, layers):
    """Wire segments (layer, x1, y1, x2, y2) of a net's ROUTED text."""
    for part in re.split(r'\+ ROUTED|\bNEW\b', routed):
        words = part.split()
        if not words or words[0] not in layers:
            continue
        points = []
        for x, y in POINT.findall(part):
            if points:
                x = points[-1][0] if x == '*' else int(x)
                y = points[-1][1] if y == '*' else int(y)
            else:
                x, y = int(x), int(y)
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if (x1, y1) != (x2, y2):
                yield words[0], x1, y1, x2, y2


def read_def(path, layers):
    """Units, die, track pitches and signal wiring of the DEF."""
    units = None
    die = None
    pitch = {}
    usage = collections.Counter()
    saw_nets = False
    with open(path) as handle:
        inside = False
        text = []
        for line in handle:
            if not inside:
                words = line.split()
                if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    units = int(words[3])
                elif words[:1] == ['DIEAREA']:
                    numbers = [int(n) for n in re.findall(r'-?\d+', line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[:1] == ['TRACKS'] and words[-2] in layers:
                    pitch[(words[-2], words[1])] = int(words[6])
                elif words[:1] == ['NETS']:
                    inside = True
                    saw_nets = True
                continue
            if line.startswith('END NETS'):
                break
            stripped = line.strip()
            if stripped.startswith('- '):
                text = []
            text.append(stripped)
            if stripped.endswith(';'):
                joined = ' '.join(text)
                start = joined.find('+ ROUTED')
                if start >= 0:
                    for segment in segments(joined[start:], layers):
                        usage[segment] += 1
                text = []
    if units is None or die is None or not saw_nets:
        sys.exit(f'{path}: no UNITS, DIEAREA or NETS')
    return units, die, pitch, usage


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('def_file')
    parser.add_argument('tech_lef')
    parser.add_argument('out')
    parser.add_argument('--tile', type=float, default=10.0, help='side of a tile, um')
    parser.add_argument('--limit', action='append', required=True,
                        help='LAYER=SHARE: tiles over this share of the layer\'s tracks')
    args = parser.parse_args()

    limits = {}
    for item in args.limit:
        layer, _, share = item.partition('=')
        limits[layer] = float(share)
    directions = layer_directions(args.tech_lef)
    units, die, pitch, usage = read_def(args.def_file, set(limits))
    tile = int(round(args.tile * units))

    track_length = {}
    for layer in limits:
        direction = directions.get(layer)
        # Vertical wires sit on the tracks counted along x, and horizontal
        # ones on those counted along y.
        axis = {'VERTICAL': 'X', 'HORIZONTAL': 'Y'}.get(direction)
        if axis is None or (layer, axis) not in pitch:
            sys.exit(f'{layer}: no direction in {args.tech_lef} or no tracks in {args.def_file}')
        track_length[layer] = tile / pitch[(layer, axis)] * tile

    wire = collections.Counter()
    for (layer, x1, y1, x2, y2), count in usage.items():
        if x1 == x2:
            low, high = sorted((y1, y2))
            while low < high:
                step = min(high, (low // tile + 1) * tile)
                wire[(layer, x1 // tile, low // tile)] += (step - low) * count
                low = step
        else:
            low, high = sorted((x1, x2))
            while low < high:
                step = min(high, (low // tile + 1) * tile)
                wire[(layer, low // tile, y1 // tile)] += (step - low) * count
                low = step

    over = set()
    for (layer, column, row), length in wire.items():
        if length / track_length[layer] > limits[layer]:
            over.add((column, row))

    rows = collections.defaultdict(list)
    for column, row in over:
        rows[row].append(column)
    regions = []
    for row in sorted(rows):
        columns = sorted(rows[row])
        first = last = columns[0]
        for column in columns[1:] + [None]:
            if column is not None and column == last + 1:
                last = column
                continue
            x1 = max(die[0], first * tile)
            x2 = min(die[2], (last + 1) * tile)
            y1 = max(die[1], row * tile)
            y2 = min(die[3], (row + 1) * tile)
            regions.append((x1, y1, x2, y2))
            if column is not None:
                first = last = column

    def um(value):
        return f'{value / units:g}'

    with open(args.out, 'w') as out:
        out.write(f'# Written by flow/eco_wiring_map.py from {args.def_file}: '
                  f'{len(over)} tiles of {args.tile:g} um over '
                  + ', '.join(f'{layer} {share:g}' for layer, share in sorted(limits.items()))
                  + f' of their tracks, in {len(regions)} rectangles\n')
        out.write('set eco_wired_tiles {\n')
        for region in regions:
            out.write('    {' + ' '.join(um(v) for v in region) + '}\n')
        out.write('}\n')
    print(f'{len(over)} tiles in {len(regions)} rectangles')


if __name__ == '__main__':
    main()
