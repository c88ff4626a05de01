# ----------------------------------------------------------------------------
# dftp_model.py : bit-exact reference model of the lane transform
# ----------------------------------------------------------------------------

import heapq

import dftp_arith as arith
from dftp_schedule import (
    SIZES,
    DEFAULT_TIMING,
    Timing,
    bank_of_word,
    build_stage,
    output_address,
    slot_address,
    stage_radices,
    stage_starts,
    transform_cycles,
    twiddle_address,
)

__all__ = [
    "SIZES",
    "stage_radices",
    "lane_transform",
    "twiddle_region",
    "subcarrier",
    "transform_cycles",
    "slot_address",
    "output_address",
    "run_engine",
]

MASK32 = 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Public functions
# ----------------------------------------------------------------------------

def twiddle_region(n_b):
    return arith.table_words(n_b)


def subcarrier(start, comb, hop, slot_odd, k):
    return (start + hop * slot_odd + comb * k) % 4096


def pack_word(low, high):
    return (arith.pack_sample(high) << 32) | arith.pack_sample(low)


def unpack_word(word):
    return arith.unpack_sample(word & MASK32), arith.unpack_sample((word >> 32) & MASK32)


def twiddle_tables(n, base, stride):
    table_a = [0] * 256
    table_b = [0] * 256
    region_a, region_b = twiddle_region(n * stride)
    for offset, (word_a, word_b) in enumerate(zip(region_a, region_b)):
        table_a[(base + offset) & 0xFF] = word_a
        table_b[(base + offset) & 0xFF] = word_b
    return table_a, table_b


def load_buffer(samples, n, bank_map=None):
    bank_map = bank_map or slot_address
    banks = [[0] * 128 for _ in range(4)]
    for word in range(n // 2):
        bank, address = bank_map(n, word)
        banks[bank][address] = pack_word(samples[2 * word], samples[2 * word + 1])
    return banks


# ----------------------------------------------------------------------------
# Cycle-level engine
# ----------------------------------------------------------------------------

class EngineTrace:
    def __init__(self):
        self.reads = []          # (cycle, bank, address)
        self.writes = []         # (cycle, bank, address, data)
        self.twiddles = []       # (cycle, address)
        self.butterflies = []    # (cycle, stage, radix)
        self.stage_shifts = []
        self.stage_peaks = []
        self.stage_spans = []    # (first read, last write) of each stage
        self.done = None


def run_engine(banks, n, input_peak, table_a, table_b, twiddle_base=0, twiddle_stride=1,
               timing=DEFAULT_TIMING, bank_map=None, twiddle_generator=None):
    """Run every stage in place on the four banks, cycle by cycle.

    Cycles count from the start pulse (cycle 0). Returns the trace and the
    peak written by the last stage.
    """
    twiddle_generator = twiddle_generator or twiddle_address
    radices = stage_radices(n)
    starts, done = stage_starts(n, timing)
    latency = timing.pe_latency
    trace = EngineTrace()
    peak = input_peak

    for stage, origin in enumerate(starts):
        radix = radices[stage]
        last = stage == len(radices) - 1
        schedule = build_stage(n, stage, timing, bank_map)
        delay = timing.write_delay(last)
        shift = arith.stage_shift(peak, radix, not last)
        trace.stage_shifts.append(shift)
        group_buffer = [[0] * 5 for _ in range(2)]
        output_buffer = [[[(0, 0), (0, 0)] for _ in range(5)] for _ in range(2)]
        stage_peak = 0
        events = []
        order = 0

        def post(cycle, phase, action):
            nonlocal order
            heapq.heappush(events, (cycle, phase, order, action))
            order += 1

        # reads, buffer fill and write-back
        for read in schedule.reads:
            cycle = origin + read.cycle

            def sample_bank(read=read, cycle=cycle):
                data = banks[read.bank][read.address]
                trace.reads.append((cycle, read.bank, read.address))

                def fill():
                    group_buffer[read.buffer][read.leg] = data
                post(cycle + timing.read_to_buffer - 1, 1, fill)

            def sample_output(read=read, cycle=cycle):
                low, high = output_buffer[read.buffer][read.leg]
                data = pack_word(low, high)

                def store():
                    banks[read.bank][read.address] = data
                    trace.writes.append((cycle + delay, read.bank, read.address, data))
                post(cycle + delay, 1, store)

            post(cycle, 0, sample_bank)
            post(cycle + delay - 1, 0, sample_output)

        # butterflies
        for bfly in schedule.butterflies:
            cycle = origin + bfly.cycle

            def issue(bfly=bfly, cycle=cycle):
                nonlocal stage_peak
                words = group_buffer[bfly.buffer]
                if last:
                    low0, high0 = unpack_word(words[0])
                    low1, high1 = unpack_word(words[1])
                    inputs = [low0, high0, low1, high1]
                    twiddles = None
                else:
                    inputs = [unpack_word(words[leg])[bfly.slot] for leg in range(radix)]
                    address, fetch = twiddle_generator(n, bfly.exponent, twiddle_base, twiddle_stride)
                    trace.twiddles.append((cycle + timing.twiddle_read(), address))
                    word_a = table_a[address]
                    word_b = table_b[address]
                    twiddles = [
                        arith.reconstruct_twiddle(arith.leg_field(word_a, word_b, leg), leg,
                                                  fetch.quadrant, int(fetch.fold))
                        for leg in range(1, radix)
                    ]
                outputs = arith.butterfly(inputs, radix, shift, twiddles)
                stage_peak = max(stage_peak, arith.peak_of(outputs))
                trace.butterflies.append((cycle, stage, radix))

                def present():
                    if last:
                        output_buffer[bfly.buffer][0] = [outputs[0], outputs[1]]
                        output_buffer[bfly.buffer][1] = [outputs[2], outputs[3]]
                    else:
                        for leg in range(radix):
                            output_buffer[bfly.buffer][leg][bfly.slot] = outputs[leg]
                post(cycle + latency, 1, present)

            # the PE input register samples the group buffer one cycle ahead
            post(cycle - 1, 0, issue)

        first_write = len(trace.writes)
        first_read = len(trace.reads)
        while events:
            _, _, _, action = heapq.heappop(events)
            action()
        trace.stage_spans.append((min(cycle for cycle, _, _ in trace.reads[first_read:]),
                                  max(cycle for cycle, _, _, _ in trace.writes[first_write:])))

        peak = stage_peak
        trace.stage_peaks.append(stage_peak)

    trace.done = done
    return trace, peak


# ----------------------------------------------------------------------------
# Lane transform
# ----------------------------------------------------------------------------

def lane_transform(samples, n, twiddle_base=0, twiddle_stride=1, timing=DEFAULT_TIMING):
    if n not in SIZES:
        raise ValueError(f"unsupported size {n}")
    if len(samples) != n:
        raise ValueError("sample count differs from the size")
    table_a, table_b = twiddle_tables(n, twiddle_base, twiddle_stride)
    banks = load_buffer(samples, n)
    input_peak = arith.peak_of(samples)
    trace, peak = run_engine(banks, n, input_peak, table_a, table_b, twiddle_base,
                             twiddle_stride, timing)
    final_shift, final_exponent = arith.final_normalization(peak)
    block_exponent = sum(trace.stage_shifts) + final_exponent
    outputs = []
    for k in range(n):
        bank, address, half = output_address(n, k)
        value = unpack_word(banks[bank][address])[half]
        outputs.append((value[0] << final_shift, value[1] << final_shift))
    return outputs, block_exponent
