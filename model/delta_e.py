#!/usr/bin/env python3
"""Delta E ITP of the bit-exact pixel model against the floating-point model.

The input is the noise-dithered 128-step color cube of the reference paper (Section 6.1.3):
every channel takes 128 steps of 8 codes, and each pixel gets its own uniform noise inside
its step. The limits are the specification's, 1.0 maximum and 0.3 mean (ITU-R BT.2124).
"""

import argparse
import sys
import time

import numpy as np

import float_model
import pixel

STEPS = 128
STEP_CODES = 1024 // STEPS
SEED = 2124
LIMIT_MAX = 1.0
LIMIT_MEAN = 0.3

# Rec. ITU-R BT.2100, Table 6
LMS_FROM_BT2020 = np.array([[1688, 2146, 262], [683, 2951, 462], [99, 309, 3688]]) / 4096.0
ICTCP_FROM_LMS = np.array([[2048, 2048, 0], [6610, -13613, 7003], [17933, -17390, -543]]) / 4096.0


def color_cube(seed=SEED):
    steps = np.arange(STEPS, dtype=np.int64) * STEP_CODES
    red, green, blue = np.meshgrid(steps, steps, steps, indexing="ij")
    rng = np.random.default_rng(seed)
    noise = rng.integers(0, STEP_CODES, size=(3, STEPS ** 3), dtype=np.int64)
    return [channel.reshape(-1) + n for channel, n in zip((red, green, blue), noise)]


def ictcp(signals):
    """PQ BT.2020 RGB signals in [0, 1] to (I, Ct, Cp)."""
    linear = np.stack([float_model.pq_eotf(s) for s in signals])
    lms = LMS_FROM_BT2020 @ linear
    return ICTCP_FROM_LMS @ float_model.pq_inverse_eotf(lms)


def delta_e_itp(signals_a, signals_b):
    i_a, ct_a, cp_a = ictcp(signals_a)
    i_b, ct_b, cp_b = ictcp(signals_b)
    return 720.0 * np.sqrt((i_a - i_b) ** 2 + (0.5 * (ct_a - ct_b)) ** 2 + (cp_a - cp_b) ** 2)


def run_pass(cube, gain, saturation, strength, linear_bits, truncate):
    curve_word = int(round(gain * 1024)) << 16
    codes = pixel.pixel_path(cube, 0, 0, curve_word, saturation, strength, linear_bits, truncate)
    exact = [c / 4095.0 for c in codes]
    reference = float_model.pixel_path(cube, 0, 0, curve_word, saturation, strength)
    error = delta_e_itp(exact, reference)
    worst = int(np.argmax(error))
    return error, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--linear-bits", type=int, default=pixel.LINEAR_BITS, choices=range(14, 19))
    parser.add_argument("--gains", type=float, nargs="+", default=[1.0, 4.0])
    parser.add_argument("--saturation", type=int, default=80, help="u2.6, 64 = 1.0")
    parser.add_argument("--truncate-tables", type=int, default=0, metavar="BITS",
                        help="clear the low BITS of every table value, to see the check fail")
    args = parser.parse_args()

    start = time.time()
    cube = color_cube()
    failed = False
    for gain in args.gains:
        error, worst = run_pass(cube, gain, args.saturation, 64, args.linear_bits, args.truncate_tables)
        worst_rgb = tuple(int(c[worst]) for c in cube)
        verdict = "pass" if error.max() <= LIMIT_MAX and error.mean() <= LIMIT_MEAN else "FAIL"
        failed |= verdict == "FAIL"
        print(f"LINEAR_BITS {args.linear_bits} gain {gain:g} saturation {args.saturation}: "
              f"dE ITP max {error.max():.4f} mean {error.mean():.4f} "
              f"(worst input {worst_rgb}) {verdict}")
    print(f"{STEPS ** 3} pixels per pass, {time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
