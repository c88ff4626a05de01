# ----------------------------------------------------------------------------
# dftp_arith.py : bit-exact arithmetic of the lane processing element
# ----------------------------------------------------------------------------

import math
from fractions import Fraction

# Number formats
SAMPLE_BITS = 16
TWIDDLE_SCALE_BITS = 14
TWIDDLE_ONE = 1 << TWIDDLE_SCALE_BITS
FRACTION_BITS = 2
SHIFT_MIN = -13
SHIFT_MAX = 3
OUTPUT_LIMIT = 32767
BOUND_MARGIN = 4

# Butterfly constants, same scale as the twiddles
RADIX3_SIN = 14189
RADIX5_COS_DIFF = 9159
RADIX5_SIN_B = 9630
RADIX5_SIN_C = 5952
RADIX5_SIN_D = 25212


def round_half_up(value):
    return math.floor(value + 0.5)


def wrap(value, bits=SAMPLE_BITS):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def shift_round(value, amount):
    if amount <= 0:
        return value << -amount
    return (value + (1 << (amount - 1))) >> amount


def constant_product(constant, value):
    return shift_round(constant * value, TWIDDLE_SCALE_BITS - FRACTION_BITS)


def constants_exact():
    return {
        "RADIX3_SIN": math.sin(2 * math.pi / 3),
        "RADIX5_COS_DIFF": (math.cos(2 * math.pi / 5) - math.cos(4 * math.pi / 5)) / 2,
        "RADIX5_SIN_B": math.sin(4 * math.pi / 5),
        "RADIX5_SIN_C": math.sin(2 * math.pi / 5) - math.sin(4 * math.pi / 5),
        "RADIX5_SIN_D": math.sin(2 * math.pi / 5) + math.sin(4 * math.pi / 5),
    }


# ----------------------------------------------------------------------------
# Twiddles and tables
# ----------------------------------------------------------------------------

def twiddle(n, e):
    e %= n
    angle = 2.0 * math.pi * e / n
    return (round_half_up(TWIDDLE_ONE * math.cos(angle)),
            round_half_up(-TWIDDLE_ONE * math.sin(angle)))


def pack_sample(sample):
    i, q = sample
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_sample(field):
    return (wrap(field & 0xFFFF), wrap((field >> 16) & 0xFFFF))


def table_words(n_b):
    table_a = []
    table_b = []
    for m in range(n_b // 8 + 1):
        table_a.append((pack_sample(twiddle(n_b, 2 * m)) << 32) | pack_sample(twiddle(n_b, m)))
        table_b.append((pack_sample(twiddle(n_b, 4 * m)) << 32) | pack_sample(twiddle(n_b, 3 * m)))
    return table_a, table_b


def twiddle_address(base, stride, n, a):
    quarter_size = n // 4
    remainder = a % quarter_size
    quarter = (a // quarter_size) % 4
    index = stride * remainder
    base_quarter = stride * quarter_size
    fold = 1 if 2 * index > base_quarter else 0
    word = base + (base_quarter - index if fold else index)
    return word, quarter, fold


def rotate(sample, turns):
    i, q = sample
    turns %= 4
    if turns == 0:
        return (i, q)
    if turns == 1:
        return (q, -i)
    if turns == 2:
        return (-i, -q)
    return (-q, i)


def reconstruct_twiddle(field, leg, quarter, fold):
    i, q = unpack_sample(field)
    if fold:
        q = -q
    return rotate((i, q), leg * (quarter + fold))


def leg_field(word_a, word_b, leg):
    if leg == 1:
        return word_a & 0xFFFFFFFF
    if leg == 2:
        return word_a >> 32
    if leg == 3:
        return word_b & 0xFFFFFFFF
    return word_b >> 32


def fetch_twiddles(table_a, table_b, base, stride, n, a, radix):
    word, quarter, fold = twiddle_address(base, stride, n, a)
    word_a = table_a[word]
    word_b = table_b[word] if radix >= 4 else 0
    return [reconstruct_twiddle(leg_field(word_a, word_b, leg), leg, quarter, fold)
            for leg in range(1, radix)]


# ----------------------------------------------------------------------------
# Butterflies at FRACTION_BITS fractional bits
# ----------------------------------------------------------------------------

def _cadd(x, y):
    return (x[0] + y[0], x[1] + y[1])


def _csub(x, y):
    return (x[0] - y[0], x[1] - y[1])


def _cscale(x, bits):
    return (x[0] << bits, x[1] << bits)


def _minus_j(x):
    return (x[1], -x[0])


def _cconst(constant, x):
    return (constant_product(constant, x[0]), constant_product(constant, x[1]))


def butterfly_core(xs, radix):
    if radix == 2:
        x0, x1 = xs[0], xs[1]
        return [_cscale(_cadd(x0, x1), 2), _cscale(_csub(x0, x1), 2)]

    if radix == 3:
        x0, x1, x2 = xs[0], xs[1], xs[2]
        total = _cadd(x1, x2)
        difference = _csub(x1, x2)
        common = _csub(_cscale(x0, 2), _cscale(total, 1))
        product = _minus_j(_cconst(RADIX3_SIN, difference))
        return [_cscale(_cadd(x0, total), 2),
                _cadd(common, product),
                _csub(common, product)]

    if radix == 4:
        x0, x1, x2, x3 = xs[0], xs[1], xs[2], xs[3]
        even_sum = _cadd(x0, x2)
        even_difference = _csub(x0, x2)
        odd_sum = _cadd(x1, x3)
        odd_difference = _minus_j(_csub(x1, x3))
        return [_cscale(_cadd(even_sum, odd_sum), 2),
                _cscale(_cadd(even_difference, odd_difference), 2),
                _cscale(_csub(even_sum, odd_sum), 2),
                _cscale(_csub(even_difference, odd_difference), 2)]

    if radix == 5:
        x0, x1, x2, x3, x4 = xs[0], xs[1], xs[2], xs[3], xs[4]
        t1 = _cadd(x1, x4)
        t2 = _cadd(x2, x3)
        t3 = _csub(x1, x4)
        t4 = _csub(x2, x3)
        t5 = _cadd(t1, t2)
        d = _csub(t1, t2)
        e = _cadd(t3, t4)
        common = _csub(_cscale(x0, 2), t5)
        m2 = _cconst(RADIX5_COS_DIFF, d)
        m3 = _cconst(RADIX5_SIN_B, e)
        m4 = _cconst(RADIX5_SIN_C, t3)
        m5 = _cconst(RADIX5_SIN_D, t4)
        plus = _cadd(common, m2)
        minus = _csub(common, m2)
        b1 = _minus_j(_cadd(m3, m4))
        b2 = _minus_j(_csub(m3, m5))
        return [_cscale(_cadd(x0, t5), 2),
                _cadd(plus, b1),
                _cadd(minus, b2),
                _csub(minus, b2),
                _csub(plus, b1)]

    raise ValueError("radix must be 2, 3, 4 or 5")


def complex_multiply(y, w):
    real = y[0] * w[0] - y[1] * w[1]
    imag = y[0] * w[1] + y[1] * w[0]
    return (wrap(shift_round(real, TWIDDLE_SCALE_BITS)),
            wrap(shift_round(imag, TWIDDLE_SCALE_BITS)))


def butterfly(xs, radix, shift, twiddles=None):
    if not SHIFT_MIN <= shift <= SHIFT_MAX:
        raise ValueError("stage shift out of range")
    left = -shift if shift < 0 else 0
    right = FRACTION_BITS + (shift if shift > 0 else 0)
    scaled = [(wrap(i << left), wrap(q << left)) for (i, q) in xs[:radix]]
    core = butterfly_core(scaled, radix)
    outputs = [(wrap(shift_round(i, right)), wrap(shift_round(q, right))) for (i, q) in core]
    if twiddles is None:
        return outputs
    return [outputs[0]] + [complex_multiply(outputs[k], twiddles[k - 1]) for k in range(1, radix)]


# ----------------------------------------------------------------------------
# Block floating point
# ----------------------------------------------------------------------------

def butterfly_matrix(radix):
    # Complex coefficients of the computed butterfly with quantized constants.
    rows = []
    for k in range(radix):
        row = []
        for n in range(radix):
            xs = [(0, 0)] * radix
            xs[n] = (1 << 20, 0)
            real = butterfly_core(xs, radix)[k]
            xs[n] = (0, 1 << 20)
            imag = butterfly_core(xs, radix)[k]
            row.append((Fraction(real[0], 1 << 22), Fraction(real[1], 1 << 22),
                        Fraction(imag[0], 1 << 22), Fraction(imag[1], 1 << 22)))
        rows.append(row)
    return rows


def growth(radix, has_twiddle):
    rows = butterfly_matrix(radix)
    if has_twiddle:
        worst = 0.0
        for row in rows:
            worst = max(worst, sum(math.hypot(float(c[0]), float(c[1])) for c in row))
        bound = worst * math.sqrt(2.0) * (1.0 + 2.0 ** -TWIDDLE_SCALE_BITS)
    else:
        worst = Fraction(0)
        for row in rows:
            real = sum(abs(c[0]) + abs(c[2]) for c in row)
            imag = sum(abs(c[1]) + abs(c[3]) for c in row)
            worst = max(worst, real, imag)
        bound = float(worst)
    return Fraction(math.ceil(bound * (1 << 16)) + 1, 1 << 16)


def peak_threshold(radix, has_twiddle):
    limit = OUTPUT_LIMIT - BOUND_MARGIN
    return math.floor(Fraction(limit) / growth(radix, has_twiddle)) - 1


THRESHOLDS = {(radix, tw): peak_threshold(radix, tw) for radix in (2, 3, 4, 5) for tw in (False, True)}


def stage_shift(peak, radix, has_twiddle):
    if peak == 0:
        return 0
    threshold = THRESHOLDS[(radix, bool(has_twiddle))]
    for shift in range(SHIFT_MIN, SHIFT_MAX + 1):
        scaled = peak >> shift if shift >= 0 else peak << -shift
        if scaled <= threshold:
            return shift
    raise ValueError("peak out of range")


def final_normalization(peak):
    if peak == 0:
        return 0, 0
    final_shift = max(0, SAMPLE_BITS - 1 - peak.bit_length())
    return final_shift, -final_shift


def peak_of(samples):
    return max((max(abs(i), abs(q)) for (i, q) in samples), default=0)
