#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py : stimulus and expected words for the lane unit test
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dftp_arith as arith                                   # noqa: E402
from dftp_model import lane_transform, subcarrier, twiddle_region  # noqa: E402

# ----------------------------------------------------------------------------
# Descriptors of the test, as committed by the testbench
# ----------------------------------------------------------------------------

COMB_SPACING = {0: 1, 1: 2, 2: 4, 3: 4}

DESCRIPTORS = {
    0: dict(size=12, comb=1, start=100, hop=2000, base=0, stride=80),
    1: dict(size=960, comb=0, start=3000, hop=7, base=0, stride=1),
}

REGION_SIZE = 960


def header(descriptor, slot_odd=0, eos=0, empty=0):
    return descriptor | slot_odd << 3 | eos << 4 | empty << 5


def random_samples(rng, count, scale=32767):
    return [(rng.randint(-scale - 1, scale), rng.randint(-scale - 1, scale)) for _ in range(count)]


def beats_of_block(head, samples, last_on_header=False):
    beats = [(int(last_on_header), head)]
    for index, sample in enumerate(samples):
        beats.append((int(index == len(samples) - 1), arith.pack_sample(sample)))
    return beats


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


_TABLES = None


def twiddle_tables():
    global _TABLES
    if _TABLES is None:
        region_a, region_b = twiddle_region(REGION_SIZE)
        table_a = [0] * 256
        table_b = [0] * 256
        for offset, (word_a, word_b) in enumerate(zip(region_a, region_b)):
            table_a[offset] = word_a
            table_b[offset] = word_b
        _TABLES = table_a, table_b
    return _TABLES


def crossbar_words(samples, descriptor, slot_odd, grid_buffer):
    n = descriptor["size"]
    outputs, exponent = lane_transform(samples, n, descriptor["base"], descriptor["stride"])
    words = []
    for k, value in enumerate(outputs):
        s = subcarrier(descriptor["start"], COMB_SPACING[descriptor["comb"]], descriptor["hop"],
                       slot_odd, k)
        address = grid_buffer << 9 | (s >> 4) << 1 | (s >> 3) & 1
        word = address << 32 | arith.pack_sample(value)
        words.append((s & 7) << 42 | word)
    return words, exponent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "lane", "vectors"))
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    table_a, table_b = twiddle_tables()
    write_hex(os.path.join(args.out, "twiddle_a.hex"), table_a, 16)
    write_hex(os.path.join(args.out, "twiddle_b.hex"), table_b, 16)

    # Symbol 1: 12 and 960 points, four discarded blocks, an empty closing header
    block_12 = random_samples(rng, 12)
    block_960 = random_samples(rng, 960)
    block_960_next = random_samples(rng, 960, scale=2000)
    block_12_next = random_samples(rng, 12, scale=300)
    beats = []
    beats += beats_of_block(header(0, slot_odd=1), block_12)
    beats += beats_of_block(header(1), block_960)
    beats += beats_of_block(header(1, slot_odd=1), block_960_next)
    beats += beats_of_block(header(0), random_samples(rng, 11))
    beats += beats_of_block(header(3), random_samples(rng, 5))
    beats += beats_of_block(header(2), random_samples(rng, 4))
    beats += beats_of_block(header(0), random_samples(rng, 13))
    beats += beats_of_block(header(0, empty=1), [(1, 2)])
    beats += beats_of_block(header(0, eos=1, empty=1), [], last_on_header=True)
    symbol_1_beats = len(beats)

    # Symbol 2: one 12-point block that closes it
    beats += beats_of_block(header(0, eos=1), block_12_next)

    # Symbol 3: closed by a discarded block
    beats += beats_of_block(header(0, eos=1), random_samples(rng, 11))

    # Traffic cut by the core reset, then one block after it
    beats_reset = beats_of_block(header(1), random_samples(rng, 960))[:400]
    beats_after = beats_of_block(header(0, slot_odd=1, eos=1), block_12)

    write_hex(os.path.join(args.out, "beats.hex"), [last << 32 | data for last, data in beats], 9)
    write_hex(os.path.join(args.out, "beats_reset.hex"),
              [last << 32 | data for last, data in beats_reset], 9)
    write_hex(os.path.join(args.out, "beats_after.hex"),
              [last << 32 | data for last, data in beats_after], 9)

    words_1, exponent_1 = crossbar_words(block_12, DESCRIPTORS[0], 1, 0)
    words_2, exponent_2 = crossbar_words(block_960, DESCRIPTORS[1], 0, 0)
    words_2b, exponent_2b = crossbar_words(block_960_next, DESCRIPTORS[1], 1, 0)
    words_2 += words_2b
    words_3, exponent_3 = crossbar_words(block_12_next, DESCRIPTORS[0], 0, 1)
    words_4, _ = crossbar_words(block_12, DESCRIPTORS[0], 1, 0)
    write_hex(os.path.join(args.out, "expected_tx.hex"), words_1 + words_2 + words_3, 12)
    write_hex(os.path.join(args.out, "expected_tx_after.hex"), words_4, 12)

    summary = [len(beats), symbol_1_beats, len(words_1) + len(words_2), len(words_3),
               len(beats_reset), len(beats_after), len(words_4),
               exponent_3 & 0x3F, exponent_2b & 0x3F, 4]
    write_hex(os.path.join(args.out, "summary.hex"), summary, 8)
    print(f"beats {len(beats)}, crossbar words {len(words_1) + len(words_2) + len(words_3)}, "
          f"exponents {exponent_1} {exponent_2} {exponent_2b} {exponent_3}")


if __name__ == "__main__":
    main()
