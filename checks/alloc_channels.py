#!/usr/bin/env python3
"""Allocations offered for channels 12 to 15 in port traces."""

import pathlib
import sys

from port_compare import GROUPS, fields

FIRST_UNUSED_CHANNEL = 12


def offers(path):
    """Times in ps of the samples with an allocation for an unused channel."""
    widths = [sum(width for _, width in group) for group in GROUPS]
    times = []
    lines = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        time, _, text = line.partition(" ")
        values = text.split(" ")
        if not time.isdigit() or [len(value) for value in values] != widths:
            raise ValueError(f"line {number} is not a trace line")
        lines += 1
        ports = fields(values)
        if ports["mux_alloc_valid"] != "1":
            continue
        channel = ports["mux_alloc_channel"]
        if set(channel) - {"0", "1"}:
            raise ValueError(f"line {number} offers an allocation for channel {channel}")
        if int(channel, 2) >= FIRST_UNUSED_CHANNEL:
            times.append(int(time))
    if not lines:
        raise ValueError("no trace line")
    return times


def main():
    traces = [pathlib.Path(name) for name in sys.argv[1:]]
    faults = 0 if traces else 1
    for path in traces:
        try:
            if not path.is_file():
                raise ValueError("no such file")
            times = offers(path)
        except ValueError as error:
            print(f"FAIL {path}: {error}")
            faults += 1
            continue
        if times:
            print(f"FAIL {path}: {len(times)} samples with an allocation for channel 12 to 15, "
                  f"the first at {times[0]} ps")
            faults += 1
        else:
            print(f"{path}: no allocation for channel 12 to 15")
    print(f"ALLOCATIONS {'FAIL' if faults else 'PASS'}: {len(traces)} traces")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
