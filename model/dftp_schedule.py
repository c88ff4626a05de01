# ----------------------------------------------------------------------------
# dftp_schedule.py : stage order, bank map and engine schedule
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and stage order
# ----------------------------------------------------------------------------

SIZES = sorted(
    12 * 2**a * 3**b * 5**c
    for a in range(7)
    for b in range(4)
    for c in range(3)
    if 12 * 2**a * 3**b * 5**c <= 960
)


def stage_radices(n):
    if n not in SIZES:
        raise ValueError(f"unsupported size {n}")
    rest = n // 4
    counts = {}
    for radix in (5, 3, 2):
        counts[radix] = 0
        while rest % radix == 0:
            rest //= radix
            counts[radix] += 1

    # radix 2 and 4 go late, so the digit next to the last is even whenever N/4 is even
    twos = counts[2]
    return [5] * counts[5] + [3] * counts[3] + [2] * (twos % 2) + [4] * (twos // 2) + [4]


def sample_weights(n):
    radices = stage_radices(n)
    weights = []
    span = n
    for radix in radices:
        span //= radix
        weights.append(span)
    return weights


def digits_of(n, index):
    return [(index // weight) % radix for radix, weight in zip(stage_radices(n), sample_weights(n))]


# ----------------------------------------------------------------------------
# Bank map
# ----------------------------------------------------------------------------

def word_digits(n, word):
    # digits 0..S-2 of the word plus the upper bit of the last digit
    sample_digits = digits_of(n, 2 * word)
    return sample_digits[:-1], sample_digits[-1] >> 1


def bank_from_digits(digits, upper):
    pair = 0
    side = upper
    for digit in digits:
        pair ^= digit & 1
        side ^= (digit >> 1) & 1
    return 2 * pair + side


def bank_of_word(n, word):
    digits, upper = word_digits(n, word)
    return bank_from_digits(digits, upper), word >> 2


def slot_address(n, word):
    return bank_of_word(n, word)


def output_address(n, k):
    radices = stage_radices(n)
    weights = sample_weights(n)
    location = 0
    for radix, weight in zip(radices, weights):
        location += (k % radix) * weight
        k //= radix
    bank, address = bank_of_word(n, location >> 1)
    return bank, address, location & 1


# ----------------------------------------------------------------------------
# Reflected mixed-radix Gray walk
# ----------------------------------------------------------------------------

def gray_walk(radices):
    """Every digit vector once, one digit changing by one per step.

    Digit 0 of the list changes fastest.
    """
    values = [0] * len(radices)
    directions = [1] * len(radices)
    yield list(values)
    while True:
        for position, radix in enumerate(radices):
            step = values[position] + directions[position]
            if 0 <= step < radix:
                values[position] = step
                break
            directions[position] = -directions[position]
        else:
            return
        yield list(values)


# ----------------------------------------------------------------------------
# Engine timing
# ----------------------------------------------------------------------------

@dataclass
class Timing:
    pe_latency: int = 10      # PE input cycle to PE output cycle
    start_to_read: int = 8    # start pulse to the first read on the bank pins
    read_to_buffer: int = 3   # read on the pins to data in the group buffer
    issue_lead: int = 6       # first read of a group to its first butterfly
    last_issue_lead: int = 4  # the same in the last stage
    twiddle_offset: int = 5   # butterfly at the PE inputs to its twiddle words
    peak_delay: int = 6       # PE output to its inclusion in the PE peak
    select_delay: int = 2     # peak to stage shift through the shift selection

    def write_delay(self, last=False):
        # odd, so that the reads and the writes of one cycle use different bank pairs
        if last:
            need = self.last_issue_lead + 1 + self.pe_latency + 2
        else:
            need = self.issue_lead + 1 + self.pe_latency + 2
        return need if need % 2 else need + 1

    def twiddle_read(self):
        # twiddle address on the table pins, relative to the butterfly issue
        return self.twiddle_offset - 2

    def shift_ready(self):
        # last butterfly of a stage to the first cycle in which the next stage shift is registered
        return self.pe_latency + self.peak_delay + self.select_delay + 1

    def issue_tail(self, radix, last):
        # last read of a stage to its last butterfly
        if last:
            return 4
        if radix == 5:
            return 5
        return 6

    def gap(self, radix, next_last):
        # last read of a stage plus one to the first read of the next stage
        lead = self.last_issue_lead if next_last else self.issue_lead
        return max(self.write_delay(False), self.issue_tail(radix, False) - 1 + self.shift_ready() - lead)

    def tail(self):
        # last read of the last stage plus one to the done pulse
        return max(self.write_delay(True), self.issue_tail(4, True) - 1 + self.shift_ready())


DEFAULT_TIMING = Timing()


# ----------------------------------------------------------------------------
# Stage schedule
# ----------------------------------------------------------------------------

@dataclass
class Read:
    cycle: int          # stage-relative cycle on the bank pins
    word: int
    bank: int
    address: int
    buffer: int         # group buffer 0 or 1
    leg: int            # butterfly leg (word 0 or 1 in the last stage)


@dataclass
class Butterfly:
    cycle: int          # stage-relative cycle at the PE input
    buffer: int
    slot: int           # 0 or 1, both for the last stage (-1)
    base_index: int     # sample index of leg 0
    exponent: int       # twiddle exponent a of W_N, legs k use k*a
    reads: list = field(default_factory=list)


@dataclass
class Stage:
    index: int
    radix: int
    last: bool
    read_cycles: int
    reads: list
    butterflies: list


def _group_order(n, stage):
    radices = stage_radices(n)
    others = [t for t in range(len(radices) - 1) if t != stage]
    # lowest weight digit changes fastest
    others.reverse()
    for values in gray_walk([radices[t] for t in others]):
        yield dict(zip(others, values))


def _read_pattern(radix, pair_of_group):
    """Leg lists of the two cycles of a group for radix 2, 3 and 4."""
    legs = list(range(radix))
    first = [leg for leg in legs if (leg & 1) == pair_of_group]
    second = [leg for leg in legs if (leg & 1) != pair_of_group]
    return first, second


def build_stage(n, stage, timing=DEFAULT_TIMING, bank_map=None):
    bank_map = bank_map or bank_of_word
    radices = stage_radices(n)
    weights = sample_weights(n)
    count = len(radices)
    radix = radices[stage]
    last = stage == count - 1
    spread = n // weights[stage] // radix    # product of earlier radices
    reads = []
    butterflies = []

    def read(cycle, word, buffer, leg):
        bank, address = bank_map(n, word)
        entry = Read(cycle, word, bank, address, buffer, leg)
        reads.append(entry)
        return entry

    def sample_index(digits, upper, slot, leg):
        index = 2 * upper + slot
        for t, value in digits.items():
            index += value * weights[t]
        if not last:
            index += leg * weights[stage]
        return index

    if last:
        for step, digits in enumerate(_group_order_all(n)):
            buffer = step & 1
            words = []
            for upper in (0, 1):
                word = sample_index(digits, upper, 0, 0) >> 1
                words.append(read(step, word, buffer, upper))
            bfly = Butterfly(step + timing.last_issue_lead, buffer, -1, sample_index(digits, 0, 0, 0), 0, words)
            butterflies.append(bfly)
        return Stage(stage, radix, True, n // 4, reads, butterflies)

    def exponent_of(index):
        return (index % weights[stage]) * spread

    if radix == 5:
        for step, digits in enumerate(_group_order(n, stage)):
            start = 5 * step
            group_reads = {0: [], 1: []}
            plan = [(0, 0, (0, 2)), (1, 0, (1, 3)), (2, 0, (4,)), (2, 1, (4,)), (3, 1, (1, 3)), (4, 1, (0, 2))]
            for offset, upper, legs in plan:
                for leg in legs:
                    word = sample_index(digits, upper, 0, leg) >> 1
                    group_reads[upper].append(read(start + offset, word, upper, leg))
            for upper in (0, 1):
                for slot in (0, 1):
                    base = sample_index(digits, upper, slot, 0)
                    issue = start + 2 * upper + slot + timing.issue_lead
                    butterflies.append(Butterfly(issue, upper, slot, base, exponent_of(base), group_reads[upper]))
        return Stage(stage, radix, False, n // 4, reads, butterflies)

    group = 0
    for digits in _group_order(n, stage):
        pair_of_group = sum(digits.values()) & 1
        for upper in (0, 1):
            start = 2 * group
            group_reads = []
            for offset, legs in enumerate(_read_pattern(radix, pair_of_group)):
                for leg in legs:
                    word = sample_index(digits, upper, 0, leg) >> 1
                    group_reads.append(read(start + offset, word, upper, leg))
            for slot in (0, 1):
                base = sample_index(digits, upper, slot, 0)
                issue = start + slot + timing.issue_lead
                butterflies.append(Butterfly(issue, upper, slot, base, exponent_of(base), group_reads))
            group += 1
    return Stage(stage, radix, False, 2 * group, reads, butterflies)


def _group_order_all(n):
    radices = stage_radices(n)
    digits = list(range(len(radices) - 1))
    digits.reverse()
    for values in gray_walk([radices[t] for t in digits]):
        yield dict(zip(digits, values))


def stage_read_cycles(n):
    cycles = []
    for radix in stage_radices(n)[:-1]:
        cycles.append({2: n // 2, 3: n // 3, 4: n // 4, 5: n // 4}[radix])
    cycles.append(n // 4)
    return cycles


def stage_starts(n, timing=DEFAULT_TIMING):
    starts = []
    cycle = timing.start_to_read
    radices = stage_radices(n)
    lengths = stage_read_cycles(n)
    for stage, length in enumerate(lengths):
        starts.append(cycle)
        if stage < len(lengths) - 1:
            cycle += length + timing.gap(radices[stage], stage + 1 == len(lengths) - 1)
        else:
            cycle += length + timing.tail()
    return starts, cycle


def transform_cycles(n, timing=DEFAULT_TIMING):
    return stage_starts(n, timing)[1]


# ----------------------------------------------------------------------------
# Twiddle addressing
# ----------------------------------------------------------------------------

@dataclass
class TwiddleFetch:
    word: int           # word inside the region, before the base is added
    quadrant: int       # q = a div (N/4)
    fold: bool


def twiddle_fetch(n, exponent, stride):
    quarter = n // 4
    quadrant, remainder = divmod(exponent, quarter)
    index = stride * remainder
    region_quarter = stride * quarter
    fold = 2 * index > region_quarter
    word = region_quarter - index if fold else index
    return TwiddleFetch(word, quadrant, fold)


def twiddle_address(n, exponent, base, stride):
    fetch = twiddle_fetch(n, exponent, stride)
    return (base + fetch.word) & 0xFF, fetch
