#!/usr/bin/env python3
"""Port traces of one testbench run on several builds, compared edge by edge."""

import argparse
import os
import sys

# Fields of a trace line after the time, as the trace module writes them
GROUPS = [
    [("rst_core_n", 1), ("rst_mux_n", 1), ("in_valid", 1), ("in_config", 1), ("in_mb_start", 1),
     ("in_channel", 4), ("in_intra", 1), ("in_slice_start", 1), ("in_picture_start", 1),
     ("in_picture_type", 2), ("in_coef0", 12), ("in_coef1", 12), ("mux_alloc_valid", 1),
     ("mux_alloc_channel", 4), ("mux_alloc_drain", 32), ("mux_cplx_ready", 1), ("scan_en", 1),
     ("scan_mode", 1), ("scan_in", 21)],
    [("out_valid", 1), ("out_mb_start", 1), ("out_level0", 12), ("out_level1", 12),
     ("out_channel", 4), ("out_scale_code", 5), ("out_bit_count", 16), ("out_cbp", 6),
     ("out_error_flags", 6), ("out_drop_count", 8)],
    [("mux_alloc_ready", 1), ("mux_cplx_valid", 1), ("mux_cplx_channel", 4),
     ("mux_cplx_picture_type", 2), ("mux_cplx_complexity", 32), ("mux_cplx_bits", 28),
     ("mux_cplx_overrun", 1)],
    [("scan_out", 21)],
]
REPORTS = 5


def load(path, ignored):
    """Samples by time in ps, with the ignored ports blanked."""
    spans = []
    for index, group in enumerate(GROUPS):
        position = 0
        for name, width in group:
            if name in ignored:
                spans.append((index, position, width))
            position += width
    samples = {}
    if not os.path.exists(path):
        return samples
    with open(path) as trace:
        for line in trace:
            time, _, text = line.rstrip("\n").partition(" ")
            values = text.split(" ")
            for index, position, width in spans:
                if index < len(values):
                    value = values[index]
                    values[index] = value[:position] + "-" * width + value[position + width:]
            samples[int(time)] = values
    previous = None
    for time in sorted(samples):
        if samples[time] == previous:
            del samples[time]
        else:
            previous = samples[time]
    return samples


def fields(values):
    out = {}
    for group, value in zip(GROUPS, values):
        position = 0
        for name, width in group:
            out[name] = value[position:position + width]
            position += width
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="NAME=TRACE")
    parser.add_argument("others", nargs="+", help="NAME=TRACE")
    parser.add_argument("--ignore", action="append", default=[], help="a port left out")
    args = parser.parse_args()
    reference_name, reference_path = args.reference.split("=", 1)
    reference = load(reference_path, args.ignore)
    status = 0
    if not reference:
        print(f"FAIL {reference_name}: no trace in {reference_path}")
        return 1
    widths = [sum(width for _, width in group) for group in GROUPS]
    first = reference[min(reference)]
    if [len(value) for value in first] != widths:
        print(f"FAIL {reference_name}: trace lines do not have the fields {widths}")
        return 1

    for other in args.others:
        name, path = other.split("=", 1)
        trace = load(path, args.ignore)
        if not trace:
            print(f"FAIL {name}: no trace in {path}")
            status = 1
            continue

        # Both traces hold a line wherever a port changed, so the state at
        # every sampled edge is the last line at or before it.
        times = sorted(set(reference) | set(trace))
        ours = theirs = None
        differences = 0
        for time in times:
            ours = reference.get(time, ours)
            theirs = trace.get(time, theirs)
            if ours == theirs:
                continue
            differences += 1
            if differences <= REPORTS:
                if ours is None or theirs is None:
                    print(f"{name}: at {time} ps only {name if ours is None else reference_name} has a sample")
                    continue
                want, got = fields(ours), fields(theirs)
                changed = [f"{port} {reference_name} {want[port]} {name} {got[port]}"
                           for port in want if want[port] != got[port]]
                print(f"{name}: at {time} ps " + ", ".join(changed))
        end = max(times) / 1000.0
        if differences:
            print(f"FAIL {name} differs from {reference_name} at {differences} of {len(times)} sampled changes")
            status = 1
        else:
            print(f"PASS {name} equals {reference_name}: {len(times)} port changes up to {end:.3f} ns")
    return status


if __name__ == "__main__":
    sys.exit(main())
