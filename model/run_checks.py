#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_checks.py : schedule, bank and twiddle checks of the model
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dftp_arith as arith  # noqa: E402
import dftp_model as model  # noqa: E402
import dftp_schedule as schedule  # noqa: E402

# Last sample at the top's port to the engine start, assumed for the lane's input path
WRITER_LATENCY = 12
BUDGET_960 = 1500

# Largest output error against a floating-point DFT, relative to the largest output
ERROR_BOUND = 2.0 ** -9

REGION_CASES = [(12, 0, 80), (480, 7, 2), (60, 130, 15), (300, 5, 3), (900, 121, 1), (960, 0, 1)]


# ----------------------------------------------------------------------------
# Deliberately broken generators, selected only from the command line
# ----------------------------------------------------------------------------

def interleaved_bank_map(n, word):
    return word % 4, word >> 2


def unfolded_twiddle_address(n, exponent, base, stride):
    quarter = n // 4
    quadrant, remainder = divmod(exponent, quarter)
    word = stride * remainder
    return (base + word) & 0xFF, schedule.TwiddleFetch(word, quadrant, False)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def fail(self, n, text):
        self.failures.append(f"N={n}: {text}")


def check_bank_map(n, bank_map, report):
    seen = {}
    for word in range(n // 2):
        bank, address = bank_map(n, word)
        if not (0 <= bank < 4 and 0 <= address < 128):
            report.fail(n, f"word {word} outside the buffer: bank {bank} address {address}")
        if (bank, address) in seen:
            report.fail(n, f"words {seen[(bank, address)]} and {word} share bank {bank} address {address}")
        seen[(bank, address)] = word
    located = set()
    for k in range(n):
        bank, address, half = schedule.output_address(n, k)
        located.add((bank, address, half))
    if len(located) != n:
        report.fail(n, "output addresses are not one to one")


def check_structure(n, bank_map, report):
    radices = schedule.stage_radices(n)
    for stage in range(len(radices)):
        plan = schedule.build_stage(n, stage, bank_map=bank_map)
        words = sorted(read.word for read in plan.reads)
        if words != list(range(n // 2)):
            report.fail(n, f"stage {stage + 1} does not read every word exactly once")
        issues = [bfly.cycle for bfly in plan.butterflies]
        if len(set(issues)) != len(issues):
            report.fail(n, f"stage {stage + 1} issues two butterflies in one cycle")
        for bfly in plan.butterflies:
            for read in bfly.reads:
                if read.cycle + schedule.DEFAULT_TIMING.read_to_buffer > bfly.cycle - 1:
                    report.fail(n, f"stage {stage + 1} butterfly at {bfly.cycle} before word {read.word}")
            if plan.last:
                expected = {bfly.base_index >> 1, (bfly.base_index >> 1) + 1}
                if {read.word for read in bfly.reads} != expected:
                    report.fail(n, f"last stage butterfly {bfly.base_index} splits a word")
            else:
                weight = schedule.sample_weights(n)[stage]
                expected = {(bfly.base_index + leg * weight) >> 1 for leg in range(plan.radix)}
                if {read.word for read in bfly.reads} != expected:
                    report.fail(n, f"stage {stage + 1} butterfly {bfly.base_index} reads other words")


def check_trace(n, trace, report):
    reads = defaultdict(list)
    writes = defaultdict(list)
    for cycle, bank, _ in trace.reads:
        reads[cycle].append(bank)
    for cycle, bank, _, _ in trace.writes:
        writes[cycle].append(bank)
    for cycle in sorted(set(reads) | set(writes)):
        read_banks = reads.get(cycle, [])
        write_banks = writes.get(cycle, [])
        if len(set(read_banks)) != len(read_banks):
            report.fail(n, f"cycle {cycle}: two reads in one bank {read_banks}")
        if len(set(write_banks)) != len(write_banks):
            report.fail(n, f"cycle {cycle}: two writes in one bank {write_banks}")
        if set(read_banks) & set(write_banks):
            report.fail(n, f"cycle {cycle}: banks {read_banks} read and {write_banks} written")
        if len(read_banks) > 2 or len(write_banks) > 2:
            report.fail(n, f"cycle {cycle}: more than two reads or writes")

    starts, done = schedule.stage_starts(n)
    for stage in range(1, len(starts)):
        if trace.stage_spans[stage][0] <= trace.stage_spans[stage - 1][1]:
            report.fail(n, f"stage {stage + 1} reads before stage {stage} has drained")
    if max(cycle for cycle, _, _, _ in trace.writes) >= done:
        report.fail(n, "done comes before the last write")
    ready = schedule.DEFAULT_TIMING.shift_ready()
    issues = defaultdict(list)
    for cycle, stage, _ in trace.butterflies:
        issues[stage].append(cycle)
    for stage in range(1, len(starts)):
        if min(issues[stage]) < max(issues[stage - 1]) + ready:
            report.fail(n, f"stage {stage + 1} starts before its shift is known")
    if done < max(issues[len(starts) - 1]) + ready:
        report.fail(n, "done comes before the final shift is known")
    if done != model.transform_cycles(n):
        report.fail(n, "run length differs from transform_cycles")

    cycles = [cycle for cycle, _ in trace.twiddles]
    if len(set(cycles)) != len(cycles):
        report.fail(n, "two twiddle reads in one cycle")
    cycles = [cycle for cycle, _, _ in trace.butterflies]
    if len(set(cycles)) != len(cycles):
        report.fail(n, "two butterflies at the PE in one cycle")


def check_twiddles(n, base, stride, generator, report):
    n_b = n * stride
    region = n_b // 8 + 1
    table_a, table_b = model.twiddle_tables(n, base, stride)
    radices = schedule.stage_radices(n)
    for stage in range(len(radices) - 1):
        radix = radices[stage]
        for bfly in schedule.build_stage(n, stage).butterflies:
            address, fetch = generator(n, bfly.exponent, base, stride)
            word, quarter, fold = arith.twiddle_address(base, stride, n, bfly.exponent)
            if (word & 0xFF, quarter, fold) != (address, fetch.quadrant, int(fetch.fold)):
                report.fail(n, f"stride {stride}: exponent {bfly.exponent} address differs from the arithmetic rule")
            if (address - base) % 256 >= region:
                report.fail(n, f"stride {stride}: exponent {bfly.exponent} reads word {address} outside the region")
                continue
            for leg in range(1, radix):
                # exact exponent of the fetched power in units of W_(N_b)
                quarter_turns = leg * (fetch.quadrant + int(fetch.fold))
                field = -leg * fetch.word if fetch.fold else leg * fetch.word
                fetched = (quarter_turns * (n_b // 4) + field) % n_b
                if fetched != (leg * bfly.exponent * stride) % n_b:
                    report.fail(n, f"stride {stride}: exponent {bfly.exponent} leg {leg} fetches W^{fetched}")
                    break
                value = arith.reconstruct_twiddle(arith.leg_field(table_a[address], table_b[address], leg),
                                                  leg, fetch.quadrant, int(fetch.fold))
                if value != arith.twiddle(n, leg * bfly.exponent):
                    report.fail(n, f"stride {stride}: exponent {bfly.exponent} leg {leg} value {value}")
                    break


def check_accuracy(n, samples, outputs, exponent, report, label):
    exact = numpy.fft.fft(numpy.array([complex(i, q) for i, q in samples]))
    got = numpy.array([complex(i, q) for i, q in outputs]) * 2.0 ** exponent
    worst = float(numpy.max(numpy.abs(got - exact)))
    peak = float(numpy.max(numpy.abs(exact)))
    if worst > ERROR_BOUND * peak:
        report.fail(n, f"{label}: error {worst:.3g} exceeds {ERROR_BOUND} of the peak {peak:.3g}")
    return worst / peak if peak else 0.0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the lane transform schedule for all sizes.")
    parser.add_argument("--break-banks", action="store_true",
                        help="use a plain interleaved bank map instead of the engine's")
    parser.add_argument("--break-twiddles", action="store_true",
                        help="use a twiddle address generator without folding")
    parser.add_argument("--sizes", type=int, nargs="*", default=schedule.SIZES)
    arguments = parser.parse_args()

    bank_map = interleaved_bank_map if arguments.break_banks else schedule.bank_of_word
    generator = unfolded_twiddle_address if arguments.break_twiddles else schedule.twiddle_address
    report = Report()
    rng = random.Random(2024)
    rows = []

    for n in arguments.sizes:
        check_bank_map(n, bank_map, report)
        check_structure(n, bank_map, report)
        check_twiddles(n, 0, 1, generator, report)

        samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(n)]
        table_a, table_b = model.twiddle_tables(n, 0, 1)
        banks = model.load_buffer(samples, n, bank_map)
        trace, _ = model.run_engine(banks, n, arith.peak_of(samples), table_a, table_b,
                                    bank_map=bank_map, twiddle_generator=generator)
        check_trace(n, trace, report)

        outputs, exponent = model.lane_transform(samples, n)
        error = check_accuracy(n, samples, outputs, exponent, report, "full scale")
        small = [(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(n)]
        outputs, exponent = model.lane_transform(small, n)
        error = max(error, check_accuracy(n, small, outputs, exponent, report, "small"))
        rows.append((n, schedule.stage_radices(n), model.transform_cycles(n), error))

    for n, base, stride in REGION_CASES:
        if n in arguments.sizes:
            check_twiddles(n, base, stride, generator, report)
            samples = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(n)]
            outputs, exponent = model.lane_transform(samples, n, base, stride)
            check_accuracy(n, samples, outputs, exponent, report, f"base {base} stride {stride}")

    print(f"{'N':>4}  {'radices':<14}  {'cycles':>6}  {'error/peak':>10}")
    for n, radices, cycles, error in rows:
        print(f"{n:>4}  {' '.join(map(str, radices)):<14}  {cycles:>6}  {error:>10.2e}")

    if 960 in arguments.sizes:
        figure = model.transform_cycles(960) + WRITER_LATENCY
        print(f"960-point completion from the last sample: {figure} cycles "
              f"(transform {model.transform_cycles(960)} + input path {WRITER_LATENCY}), budget {BUDGET_960}")
        if figure > BUDGET_960:
            report.fail(960, f"completion {figure} exceeds {BUDGET_960}")

    for line in report.failures[:40]:
        print("FAIL", line)
    if report.failures:
        print(f"FAILED: {len(report.failures)} failures")
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
