#!/usr/bin/env python3
# ============================================================================
# check_lane_arithmetic.py : exhaustive checks of the compare lane's arithmetic
# ============================================================================

import argparse
import random
import sys
from fractions import Fraction

VALUE_MAX = 255
REFERENCE_MAX = 1020
NOISE_MAX = 65535


def lane_reference(total, trim, multiplier, shift):
    if trim:
        return total
    return ((2 * total + 1) * multiplier) >> shift


def lane_deduction(total, reference, trim):
    grey = reference >> 2
    fraction = reference & 3
    count = 4 if trim else 6
    residual = (total - count * grey) % 8
    fraction_residual = fraction * residual
    offset = (count * fraction * fraction) % 256
    slope = (8 * (fraction_residual % 16)) % 256
    rounded = ((slope - offset) % 256 + 15) % 256
    return (rounded >> 4) % 8, residual, fraction_residual


def spec_noise(survivors, reference):
    square_sum = sum((4 * x - reference) ** 2 for x in survivors)
    return min(NOISE_MAX, square_sum // 16)


def lane_noise(survivors, reference, deduction):
    grey = reference >> 2
    total = (sum((x - grey) ** 2 for x in survivors) - deduction) % (1 << 19)
    return min(NOISE_MAX, total)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--multiplier", type=int, default=2731)
    parser.add_argument("--shift", type=int, default=13)
    parser.add_argument("--samples", type=int, default=200000)
    args = parser.parse_args()

    failures = []

    # division by 3 over every dividend up to 2 x 1530 + 1
    for dividend in range(2 * 6 * VALUE_MAX + 2):
        quotient = (dividend * args.multiplier) >> args.shift
        if quotient != dividend // 3:
            failures.append(f"dividend {dividend}: product gives {quotient}, exact {dividend // 3}")

    # reference and noise deduction over every survivor sum of both trims
    for trim in (0, 1):
        count = 4 if trim else 6
        for total in range(count * VALUE_MAX + 1):
            reference = lane_reference(total, trim, args.multiplier, args.shift)
            exact = Fraction(total * 4, count)
            if abs(reference - exact) >= Fraction(1, 2) or reference > REFERENCE_MAX:
                failures.append(f"trim {trim} sum {total}: reference {reference}, exact {float(exact):.3f}")
                continue
            deduction, residual, fraction_residual = lane_deduction(total, reference, trim)
            fraction = reference & 3
            sixteenths = count * fraction * fraction - 8 * fraction * (total - count * (reference >> 2))
            if residual != total - count * (reference >> 2) or fraction_residual > 15:
                failures.append(f"trim {trim} sum {total}: residual {residual} out of range")
            elif -deduction != sixteenths // 16:
                failures.append(f"trim {trim} sum {total}: deduction {deduction}, exact {-(sixteenths // 16)}")

    # whole noise formula on random survivors, biased to duplicates and extremes
    generator = random.Random(1)
    for sample in range(args.samples):
        trim = sample & 1
        count = 4 if trim else 6
        mode = generator.randrange(3)
        if mode == 0:
            survivors = [generator.randrange(VALUE_MAX + 1) for _ in range(count)]
        elif mode == 1:
            centre = generator.randrange(VALUE_MAX + 1)
            survivors = [min(VALUE_MAX, centre + generator.randrange(8)) for _ in range(count)]
        else:
            survivors = [generator.choice((0, VALUE_MAX)) for _ in range(count)]
        total = sum(survivors)
        reference = lane_reference(total, trim, args.multiplier, args.shift)
        deduction, _, _ = lane_deduction(total, reference, trim)
        if lane_noise(survivors, reference, deduction) != spec_noise(survivors, reference):
            failures.append(f"survivors {survivors}: noise differs")

    for line in failures[:10]:
        print(line)
    if failures:
        print(f"FAIL multiplier {args.multiplier} shift {args.shift}: {len(failures)} mismatches")
        return 1
    print(f"PASS multiplier {args.multiplier} shift {args.shift}: all dividends, all sums of both trims, {args.samples} noise samples")
    return 0


if __name__ == "__main__":
    sys.exit(main())
