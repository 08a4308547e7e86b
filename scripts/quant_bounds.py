#!/usr/bin/env python3
"""Check the specification's bounds on AC levels for every coefficient
magnitude, weight and quantiser_scale.

usage: quant_bounds.py [--release-1.0]

Forms every level with the specification's fixed-point quantizer (section
Quantization) and checks D = 32|F| - N against the table of bounds, with N
the numerator of the inverse quantizer of ISO/IEC 13818-2, clause 7.4.2.3.
With --release-1.0 the levels come from release 1.0's weighting, which the
bounds must reject. Exits 1 when any level misses (or, with --release-1.0,
when none does).
"""

import sys

import numpy


def quantiser_scales():
    scales = set()
    for code in range(1, 32):
        scales.add(2 * code)
        if code <= 8:
            scales.add(code)
        elif code <= 16:
            scales.add(2 * (code - 4))
        elif code <= 24:
            scales.add(4 * (code - 10))
        else:
            scales.add(8 * (code - 17))
    return sorted(scales)


def main():
    old = "--release-1.0" in sys.argv[1:]
    magnitude = numpy.arange(1, 2049, dtype=numpy.int64)
    misses = 0
    checked = 0
    for weight in range(1, 256):
        reciprocal = (65536 + weight) // (2 * weight)
        if old:
            x = (magnitude * reciprocal + 1024) >> 11
        else:
            x = numpy.minimum((magnitude * reciprocal + 512) >> 10, 65535)
        for q in quantiser_scales():
            scale = (262144 + q) // (2 * q)
            rounding = (3 * q + 2) >> 2
            slack = (3 * weight) // 2 + (weight * q) // 4
            for intra in (False, True):
                level = numpy.minimum(2047, ((x + (rounding if intra else 0)) * scale) >> 18)
                numerator = numpy.where(level > 0, (2 * level + (0 if intra else 1)) * weight * q, 0)
                d = 32 * magnitude - numerator
                if intra:
                    low = -(rounding * weight) - slack
                    high = 2 * weight * q - rounding * weight + slack
                else:
                    low = numpy.where(level > 0, -(weight * q) - slack, -(1 << 40))
                    high = numpy.where(level > 0, weight * q + slack, 2 * weight * q + slack)
                good = (d >= low) & ((d <= high) | (level == 2047))
                misses += int(numpy.count_nonzero(~good))
                checked += len(magnitude)
    print(f"{checked} levels checked, {misses} outside the bounds"
          f"{' (release 1.0 weighting)' if old else ''}")
    if old:
        return 0 if misses else 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
