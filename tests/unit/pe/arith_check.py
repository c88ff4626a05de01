#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# arith_check.py : bounds, twiddle folding and accuracy of the arithmetic
# ----------------------------------------------------------------------------

import argparse
import cmath
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import dftp_arith as arith

SIZES = sorted(12 * 2 ** a * 3 ** b * 5 ** c
               for a in range(7) for b in range(4) for c in range(3)
               if 12 * 2 ** a * 3 ** b * 5 ** c <= 960)

MINIMUM_SNR_DB = 66.0


def check_twiddles():
    failures = 0
    for base_size in SIZES:
        table_a, table_b = arith.table_words(base_size)
        for n in SIZES:
            if base_size % n:
                continue
            stride = base_size // n
            for a in range(n):
                for radix in (2, 3, 4, 5):
                    got = arith.fetch_twiddles(table_a, table_b, 0, stride, n, a, radix)
                    if got != [arith.twiddle(n, k * a) for k in range(1, radix)]:
                        failures += 1
    return failures


def check_bound():
    # Every corner input at the largest peak of each shift, every twiddle of
    # a 960-point table on every leg.
    twiddles = [arith.twiddle(960, e) for e in range(960)]
    largest = 0
    for radix in (2, 3, 4, 5):
        for has_twiddle in (False, True):
            threshold = arith.THRESHOLDS[(radix, has_twiddle)]
            for shift in range(arith.SHIFT_MIN, arith.SHIFT_MAX + 1):
                if shift >= 0:
                    peak = min(32768, (threshold + 1) * 2 ** shift - 1)
                else:
                    peak = threshold >> -shift
                if peak == 0 or arith.stage_shift(peak, radix, has_twiddle) != shift:
                    continue
                for signs in itertools.product((-1, 1), repeat=2 * radix):
                    xs = [(max(-32768, min(32767, signs[2 * n] * peak)),
                           max(-32768, min(32767, signs[2 * n + 1] * peak))) for n in range(radix)]
                    core = arith.butterfly_core(
                        [(i << max(0, -shift), q << max(0, -shift)) for i, q in xs], radix)
                    right = arith.FRACTION_BITS + max(0, shift)
                    ys = [(arith.shift_round(i, right), arith.shift_round(q, right)) for i, q in core]
                    for i, q in ys:
                        largest = max(largest, abs(i), abs(q))
                    if has_twiddle:
                        for y in ys[1:]:
                            for w in twiddles:
                                real = arith.shift_round(y[0] * w[0] - y[1] * w[1], arith.TWIDDLE_SCALE_BITS)
                                imag = arith.shift_round(y[0] * w[1] + y[1] * w[0], arith.TWIDDLE_SCALE_BITS)
                                largest = max(largest, abs(real), abs(imag))
    return largest


def transform(samples, radices):
    n = len(samples)
    table_a, table_b = arith.table_words(n)
    data = list(samples)
    peak = arith.peak_of(data)
    exponent = 0
    length = n
    for radix in radices:
        span = length // radix
        has_twiddle = span > 1
        shift = arith.stage_shift(peak, radix, has_twiddle)
        exponent += shift
        result = [None] * n
        for start in range(0, n, length):
            for j in range(span):
                xs = [data[start + j + k * span] for k in range(radix)]
                twiddles = None
                if has_twiddle:
                    twiddles = arith.fetch_twiddles(table_a, table_b, 0, 1, n, (n // length) * j, radix)
                for k, y in enumerate(arith.butterfly(xs, radix, shift, twiddles)):
                    result[start + j + k * span] = y
        data = result
        peak = arith.peak_of(data)
        length = span
    final_shift, contribution = arith.final_normalization(peak)
    exponent += contribution
    output = [None] * n
    for position in range(n):
        rest, frequency, weight, length = position, 0, 1, n
        for radix in radices:
            length //= radix
            frequency += (rest // length) * weight
            rest %= length
            weight *= radix
        i, q = data[position]
        output[frequency] = complex(i << final_shift, q << final_shift) * 2.0 ** exponent
    return output


def snr_db(n, radices, amplitude, seed):
    rng = random.Random(seed)
    samples = [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
               for _ in range(n)]
    got = transform(samples, radices)
    signal = noise = 0.0
    for k in range(n):
        reference = sum(complex(i, q) * cmath.exp(-2j * math.pi * t * k / n)
                        for t, (i, q) in enumerate(samples))
        signal += abs(reference) ** 2
        noise += abs(reference - got[k]) ** 2
    return 10.0 * math.log10(signal / noise)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true", help="skip the corner-input bound")
    parser.add_argument("--broken-threshold", action="store_true", help="raise every threshold by 2%%")
    args = parser.parse_args()
    failed = False

    if args.broken_threshold:
        for case, threshold in arith.THRESHOLDS.items():
            arith.THRESHOLDS[case] = threshold * 102 // 100

    failures = check_twiddles()
    print(f"twiddle reconstruction mismatches: {failures}")
    failed |= failures != 0

    if not args.quick:
        largest = check_bound()
        print(f"largest output component over corner inputs: {largest}")
        failed |= largest > arith.OUTPUT_LIMIT

    for n, radices, amplitude in ((960, (5, 3, 4, 4, 4), 32767), (960, (4, 4, 3, 5, 4), 32767),
                                  (960, (5, 3, 4, 4, 4), 100), (480, (5, 3, 2, 4, 4), 32767),
                                  (12, (3, 4), 32767)):
        value = snr_db(n, radices, amplitude, seed=1)
        print(f"SNR {n} points, radices {radices}, amplitude {amplitude}: {value:.1f} dB")
        failed |= value < MINIMUM_SNR_DB

    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
