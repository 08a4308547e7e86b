#!/usr/bin/env python3
"""The first macroblock at the east port of a port trace, with its
coefficients from the west port 224 edges earlier.

usage: sample_macroblock.py TRACE.txt [PAIRS]

Reads a trace that tests/port_trace.sv wrote (time in ps, then the inputs,
the east outputs, the north outputs and scan_out as bit strings) and prints
the header of the first macroblock that leaves, then its first PAIRS pairs
(default 8) of coefficients and levels.
"""

import sys

PERIOD_PS = 8695
LATENCY = 224
INPUTS = [("rst_core_n", 1), ("rst_mux_n", 1), ("in_valid", 1), ("in_config", 1), ("in_mb_start", 1),
          ("in_channel", 4), ("in_intra", 1), ("in_slice_start", 1), ("in_picture_start", 1),
          ("in_picture_type", 2), ("in_coef0", 12), ("in_coef1", 12)]
EAST = [("out_valid", 1), ("out_mb_start", 1), ("out_level0", 12), ("out_level1", 12), ("out_channel", 4),
        ("out_scale_code", 5), ("out_bit_count", 16), ("out_cbp", 6)]


def fields(bits, layout):
    values = {}
    position = 0
    for name, width in layout:
        values[name] = bits[position:position + width]
        position += width
    return values


def signed(bits):
    value = int(bits, 2)
    return value - (1 << len(bits)) if bits[0] == "1" else value


def main():
    pairs = int(sys.argv[2]) if len(sys.argv) > 2 else 8
    states = []
    for line in open(sys.argv[1]):
        words = line.split()
        if len(words) >= 3:
            states.append((int(words[0]), fields(words[1], INPUTS), fields(words[2], EAST)))

    def at(time):
        """The state in force at a time, from the last change at or before it.
        The callers look 100 ps after the sampling point of an edge."""
        chosen = None
        for state in states:
            if state[0] <= time:
                chosen = state
            else:
                break
        return chosen

    start = next((s for s in states if s[2]["out_valid"] == "1" and s[2]["out_mb_start"] == "1"), None)
    if start is None:
        raise SystemExit("no macroblock leaves the east port in this trace")
    east = start[2]
    print(f"channel {int(east['out_channel'], 2)} scale_code {int(east['out_scale_code'], 2)} "
          f"bit_count {int(east['out_bit_count'], 2)} cbp {int(east['out_cbp'], 2)}")
    print("pair coef0 coef1 level0 level1")
    for pair in range(pairs):
        out_time = start[0] + pair * PERIOD_PS
        in_time = out_time - LATENCY * PERIOD_PS
        west = at(in_time + 100)[1]
        levels = at(out_time + 100)[2]
        print(f"{pair} {signed(west['in_coef0'])} {signed(west['in_coef1'])} "
              f"{signed(levels['out_level0'])} {signed(levels['out_level1'])}")


if __name__ == "__main__":
    main()
