#!/usr/bin/env python3
import sys

import numpy as np

from duc_model import HALFBAND_COEFFICIENTS

FRACTION_BITS = 17
GRID_POINTS = 10000

# Plain least squares misses the HB1 and HB2 stopband figures by about 3 dB and the HB1
# ripple limit. Lawson reweighting moves the design toward equiripple, and 16 passes on this
# grid give the integers that the RTL and the model use. Fully converged, the design differs
# from them by up to 6 LSB.
LAWSON_PASSES = 16

# name, taps, passband edge in fs_out, stopband figure in dB as published
STAGES = (
    ("HB1", 23, 0.175, 57.7),
    ("HB2", 11, 0.100, 62.9),
    ("HB3", 7, 0.050, 66.7),
)
RIPPLE_LIMIT_DB = 0.015


def odd_tap_basis(frequencies, count):
    offsets = 2 * np.arange(count) + 1
    return 2 * np.cos(2 * np.pi * np.outer(frequencies, offsets))


def design(taps, passband_edge):
    count = (taps + 1) // 4
    grid = np.linspace(0.0, passband_edge, GRID_POINTS)
    basis = odd_tap_basis(grid, count)

    # The centre tap is fixed at 1, so the odd taps must supply the other 1 of the passband
    # gain of 2. By the halfband symmetry the stopband error mirrors the passband error, so
    # the passband alone is fitted.
    weights = np.full(GRID_POINTS, 1.0 / GRID_POINTS)
    for _ in range(LAWSON_PASSES + 1):
        root = np.sqrt(weights)
        solution = np.linalg.lstsq(basis * root[:, None], root, rcond=None)[0]
        weights = weights * np.abs(basis @ solution - 1.0)
        weights /= weights.sum()

    # quantize, DC gain exactly 1
    quantized = [int(v) for v in np.round(solution * 2 ** FRACTION_BITS)]
    quantized[0] += 2 ** (FRACTION_BITS - 1) - sum(quantized)
    return quantized


def response(coefficients, frequencies):
    q = np.asarray(coefficients, dtype=float) / 2 ** FRACTION_BITS
    return (1.0 + odd_tap_basis(frequencies, len(q)) @ q) / 2.0


def figures(coefficients, passband_edge):
    passband = response(coefficients, np.linspace(0.0, passband_edge, 20001))
    stopband = response(coefficients, np.linspace(0.5 - passband_edge, 0.5, 20001))
    ripple = 20 * np.log10(passband.max() / passband.min())
    attenuation = -20 * np.log10(np.abs(stopband).max())
    return attenuation, ripple


def main():
    failures = []
    print("stage  taps  coefficients q_0 .. q_M-1                      stopband    ripple")
    for (name, taps, edge, published), expected in zip(STAGES, HALFBAND_COEFFICIENTS):
        coefficients = design(taps, edge)
        attenuation, ripple = figures(coefficients, edge)
        listed = ", ".join(str(c) for c in coefficients)
        print(f"{name:5s}  {taps:4d}  {listed:45s}  {attenuation:6.2f} dB  {ripple:.4f} dB")

        if coefficients != list(expected):
            failures.append(f"{name}: designed {coefficients}, table {list(expected)}")
        if sum(coefficients) != 2 ** (FRACTION_BITS - 1):
            failures.append(f"{name}: DC gain is not exactly 1")
        if round(attenuation, 1) != published:
            failures.append(f"{name}: stopband {attenuation:.2f} dB, table {published} dB")
        if ripple > RIPPLE_LIMIT_DB:
            failures.append(f"{name}: passband ripple {ripple:.4f} dB above {RIPPLE_LIMIT_DB} dB")

    for failure in failures:
        print("MISMATCH", failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
