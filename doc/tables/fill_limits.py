#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_limits.py : grid fill limits of a lane per DFT size
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from dftp_model import SIZES, stage_radices, transform_cycles as model_cycles  # noqa: E402
from run_checks import WRITER_LATENCY as INPUT_PATH  # noqa: E402

CLOCK_HZ = 1228.8e6
STREAMS = 80
SYMBOLS_PER_SECOND = 28000
GRID_PERIOD = CLOCK_HZ / (STREAMS * SYMBOLS_PER_SECOND)
READOUT_BUSY = 522
SCATTER_CYCLES = 8
LANES = 8
SYMBOLS = 400

# Stream credits of a lane, and the samples still to come when a block is held
QUEUE_BEATS = 16
HOLD_SAMPLES = 19

# A held block starts this long after the engine's done pulse: the lane's
# first resumed credit comes in the fourth cycle and the top's port takes a
# beat on it from the third cycle after that, the beats held beyond the queue
# follow, and the last one takes the model's input path to the engine start.
CREDIT_TO_PORT = 6
RESUME_CYCLES = CREDIT_TO_PORT + HOLD_SAMPLES - QUEUE_BEATS + INPUT_PATH
TRANSFORM = {n: model_cycles(n) for n in SIZES}


def transform_cycles(n):
    return TRANSFORM[n]


# ----------------------------------------------------------------------------
# Lane schedule
# ----------------------------------------------------------------------------

def held(n):
    return n > HOLD_SAMPLES


def engine_cycles(n):
    # transform time plus the restart gap of a block whose credits are held
    return transform_cycles(n) + (RESUME_CYCLES if held(n) else 0)


def block_period(n):
    # One size repeated: engine, stream (header and samples), or two buffers each held 2N + T
    transform = transform_cycles(n)
    return max(engine_cycles(n), n + 1, (2 * n + transform) / 2)


def run_lane(sizes, grid_period, readout_busy, symbols=SYMBOLS):
    # Earliest schedule of one lane that repeats its blocks every symbol. A symbol
    # is read one grid period after the one before or when its last word is in,
    # whichever is later, and its grid buffer is granted when the readout of the
    # symbol two before it has ended.
    blocks = [(n, transform_cycles(n)) for n in sizes]
    last_beat = -1
    engine_free = 0
    mapper_free = 0
    release = [0, 0]
    readout = []

    for symbol in range(symbols):
        grant = readout[symbol - 2] + readout_busy if symbol >= 2 else 0
        for index, (n, transform) in enumerate(blocks):
            # header beat, then the first sample once the buffer is released
            header = max(last_beat + 1, release[0] - 1)

            # credits stop with 19 samples to come while the engine is busy
            last_beat = header + n
            if held(n) and header + n - HOLD_SAMPLES < engine_free:
                last_beat = max(last_beat, engine_free + RESUME_CYCLES - 1)
            start = max(last_beat + 1, engine_free)
            engine_free = start + transform

            map_start = max(engine_free, mapper_free)
            if index == 0:
                map_start = max(map_start, grant)
            mapper_free = map_start + n
            release = [release[1], mapper_free]

        complete = mapper_free + SCATTER_CYCLES
        if readout:
            readout.append(max(readout[-1] + grid_period, complete))
        else:
            readout.append(complete)
    return readout


def symbol_period(sizes, grid_period=GRID_PERIOD, readout_busy=READOUT_BUSY, symbols=SYMBOLS):
    readout = run_lane(sizes, grid_period, readout_busy, symbols)
    span = len(readout) // 2
    return (readout[-1] - readout[-1 - span]) / span


def lane_capacity(sizes, symbols=SYMBOLS):
    return symbol_period(sizes, grid_period=0, readout_busy=0, symbols=symbols)


def fits(sizes, grid_period=GRID_PERIOD):
    return symbol_period(sizes, grid_period) <= grid_period + 1e-6


def rule_bound(sizes):
    # Bound on the symbol period: engine time plus the largest hold excesses,
    # at most one for every two blocks of the symbol
    shortest = min(transform_cycles(n) for n in sizes)
    excess = sorted((2 * n - shortest for n in sizes), reverse=True)
    pairs, odd = divmod(len(sizes), 2)
    bound = sum(engine_cycles(n) for n in sizes)
    bound += sum(max(value, 0) for value in excess[:pairs])
    if odd:
        bound += max(excess[pairs], 0) / 2
    return bound


def mix_rule(sizes, grid_period=GRID_PERIOD):
    return rule_bound(sizes) <= grid_period


def sequences(budget, prefix=()):
    # every block sequence whose engine time fits the budget, a superset of what the rule accepts
    for n in SIZES:
        transform = engine_cycles(n)
        if transform <= budget:
            sequence = prefix + (n,)
            yield sequence
            yield from sequences(budget - transform, sequence)


def check_rule(rule=mix_rule, grid_period=GRID_PERIOD):
    checked = 0
    accepted = 0
    failures = []
    for sizes in sequences(grid_period):
        checked += 1
        if not rule(list(sizes), grid_period):
            continue
        accepted += 1
        if symbol_period(list(sizes), grid_period, symbols=64) > grid_period + 1e-6:
            failures.append(sizes)
    print(f"Rule checked on {checked} block sequences: {accepted} accepted, {len(failures)} accepted but too slow")
    for sizes in failures[:10]:
        print("  too slow:", ", ".join(str(n) for n in sizes))
    return not failures


def blocks_per_symbol(n, grid_period=GRID_PERIOD):
    count = 0
    while fits([n] * (count + 1), grid_period):
        count += 1
    return count


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def size_table():
    header = ["N", "Radices", "T(N)", "2N+T(N)", "P(N)", "Samples a cycle", "Samples a grid",
              "Blocks a symbol", "Samples a symbol"]
    rows = []
    for n in SIZES:
        transform = transform_cycles(n)
        period = block_period(n)
        simulated = lane_capacity([n])
        if abs(simulated - period) > 0.01:
            raise SystemExit(f"N={n}: schedule gives {simulated:.1f} cycles, formula {period:.1f}")
        count = blocks_per_symbol(n)
        rows.append([
            n,
            " ".join(str(radix) for radix in stage_radices(n)),
            transform,
            2 * n + transform,
            f"{period:.1f}",
            f"{n / period:.3f}",
            math.floor(GRID_PERIOD * n / period),
            count,
            count * n,
        ])
    return rst_table(header, rows)


def mix_table(mixes):
    header = ["Blocks a symbol", "Samples", "Sum of P(N)", "Rule bound", "Lane period", "Fits"]
    rows = []
    for sizes in mixes:
        for n in sizes:
            if n not in SIZES:
                raise SystemExit(f"unsupported size {n}")
        period = symbol_period(sizes)
        rows.append([
            " ".join(str(n) for n in sizes),
            sum(sizes),
            f"{sum(block_period(n) for n in sizes):.1f}",
            f"{rule_bound(sizes):.1f}",
            f"{lane_capacity(sizes):.1f}",
            "yes" if period <= GRID_PERIOD + 1e-6 else "no",
        ])
    return rst_table(header, rows)


def full_load_line():
    rates = {n: LANES * n / block_period(n) for n in SIZES}
    best = max(rates, key=rates.get)
    worst = min(rates, key=rates.get)
    period = block_period(960)
    return (f"Full occupancy, {LANES} lanes: {rates[worst]:.2f} samples a cycle at N={worst}, "
            f"{rates[best]:.2f} at N={best}, {rates[960]:.2f} at N=960, "
            f"against {4096 / GRID_PERIOD:.2f} for {STREAMS} full grids\n"
            f"One 960-point user a lane: {period:.1f} cycles a block, "
            f"{math.floor(GRID_PERIOD * 960 / period)} samples a grid, "
            f"{STREAMS * GRID_PERIOD / period:.1f} streams")


def main():
    parser = argparse.ArgumentParser(description="Grid fill limits of a lane")
    parser.add_argument("--mix", action="append", default=[],
                        help="comma-separated block sizes of one lane per symbol, in stream order")
    parser.add_argument("--check-rule", action="store_true",
                        help="check the mix rule against the schedule for every sequence it can accept")
    options = parser.parse_args()

    if options.check_rule:
        sys.exit(0 if check_rule() else 1)

    print(f"Grid period {GRID_PERIOD:.1f} cycles, readout with zeroing {READOUT_BUSY}, "
          f"scatter {SCATTER_CYCLES}, restart of a held block {RESUME_CYCLES}")
    print()
    print(size_table())
    print()
    print(full_load_line())
    if options.mix:
        print()
        print(mix_table([[int(n) for n in mix.split(",")] for mix in options.mix]))


if __name__ == "__main__":
    main()
