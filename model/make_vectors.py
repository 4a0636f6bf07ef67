#!/usr/bin/env python3
# ==============================================================================
# make_vectors.py
# Writes the lane arithmetic vectors from the model
# ==============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bre_model

SEED        = 0x5EED
OUTPUT      = Path(__file__).resolve().parent.parent / "tests" / "cases" / "arith_vectors.hex"
GROUP       = 8
FP32_GROUPS = 96
BF16_GROUPS = 80
INT_GROUPS  = 24


# ------------------------------------------------------------------------------
# Float formats
# ------------------------------------------------------------------------------

class Format:
    def __init__(self, fraction_bits):
        self.fraction_bits = fraction_bits
        self.precision = fraction_bits + 1
        self.width = 9 + fraction_bits
        self.fraction_mask = (1 << fraction_bits) - 1
        self.max_normal = self.pack(0, 254, self.fraction_mask)
        self.min_normal = self.pack(0, 1, 0)
        self.infinity = self.pack(0, 255, 0)
        self.quiet_bit = 1 << (fraction_bits - 1)

    def pack(self, sign, exponent, fraction):
        return (sign << (self.width - 1)) | (exponent << self.fraction_bits) | fraction

    def negate(self, value):
        return value ^ (1 << (self.width - 1))

    def normal(self, rng, low=1, high=254):
        return self.pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(self.fraction_bits))

    def nans(self):
        top = self.pack(0, 255, 0)
        return [
            top | self.quiet_bit,
            top | self.quiet_bit | 0x5,
            top | 1,
            top | (self.quiet_bit - 1),
            self.negate(top | self.quiet_bit),
            self.negate(top | 1),
            self.negate(top | self.fraction_mask),
        ]


FP32 = Format(23)
BF16 = Format(7)


# ------------------------------------------------------------------------------
# Corner cases per float format
# ------------------------------------------------------------------------------

def signed_zeros(fmt, rng):
    zero = 0
    minus_zero = fmt.negate(0)
    pairs = [(zero, zero), (zero, minus_zero), (minus_zero, zero), (minus_zero, minus_zero)]
    for value in (fmt.max_normal, fmt.min_normal, fmt.normal(rng), fmt.normal(rng)):
        pairs += [(value, fmt.negate(value)), (fmt.negate(value), value)]
    for value in (fmt.normal(rng), fmt.normal(rng)):
        pairs += [(zero, value), (minus_zero, value), (value, zero), (value, minus_zero)]
    return pairs


def subnormal_inputs(fmt, rng):
    smallest = 1
    largest = fmt.fraction_mask
    middle = rng.randint(2, fmt.fraction_mask - 1)
    pairs = []
    for first, second in ((smallest, largest), (largest, middle), (middle, smallest)):
        pairs += [
            (first, second),
            (fmt.negate(first), fmt.negate(second)),
            (first, fmt.negate(second)),
            (fmt.negate(first), second),
        ]
    for value in (smallest, largest, middle):
        pairs += [
            (value, fmt.normal(rng)),
            (fmt.normal(rng), fmt.negate(value)),
            (value, fmt.negate(0)),
            (fmt.negate(value), 0),
            (value, fmt.min_normal),
            (fmt.negate(value), fmt.negate(fmt.min_normal)),
        ]
    pairs += [(largest, fmt.infinity), (fmt.negate(smallest), fmt.nans()[2])]
    return pairs


def subnormal_results(fmt, rng):
    """Opposite signs near the smallest normal, landing below, at and above it."""
    pairs = []
    while len(pairs) < 24:
        first = fmt.pack(0, rng.choice((1, 1, 2)), rng.getrandbits(fmt.fraction_bits))
        second = fmt.pack(1, rng.choice((1, 1, 2)), rng.getrandbits(fmt.fraction_bits))
        if rng.getrandbits(1):
            first, second = fmt.negate(first), fmt.negate(second)
        pairs.append((first, second))
    pairs += [
        (fmt.pack(0, 1, 1), fmt.pack(1, 1, 0)),
        (fmt.pack(1, 1, 1), fmt.pack(0, 1, 0)),
        (fmt.pack(0, 2, 0), fmt.pack(1, 1, 0)),
        (fmt.pack(1, 2, 0), fmt.pack(0, 1, 0)),
        (fmt.pack(0, 2, 0), fmt.pack(1, 1, 1)),
        (fmt.pack(0, 2, 1), fmt.pack(1, 1, 0)),
        (fmt.pack(0, 1, fmt.fraction_mask), fmt.pack(1, 1, fmt.fraction_mask - 1)),
        (fmt.pack(1, 2, 3), fmt.pack(0, 1, fmt.fraction_mask)),
    ]
    return pairs


def infinities(fmt, rng):
    plus = fmt.infinity
    minus = fmt.negate(plus)
    return [
        (plus, plus), (minus, minus), (plus, minus), (minus, plus),
        (plus, fmt.normal(rng)), (fmt.normal(rng), minus), (minus, fmt.max_normal), (fmt.max_normal, plus),
        (plus, 0), (fmt.negate(0), minus), (plus, 1), (fmt.negate(1), minus),
        (minus, fmt.min_normal), (fmt.normal(rng), plus), (minus, fmt.negate(fmt.max_normal)), (plus, fmt.negate(0)),
    ]


def infinity_against_finite(fmt, rng):
    """Infinity against a large finite of the other sign.

    The aligned difference of the two operands is finite here, so only the
    special-value path gives the infinite result. Each pair fills four
    neighbouring elements, so that it reaches every lane.
    """
    plus = fmt.infinity
    minus = fmt.negate(plus)
    largest = fmt.pack(0, 254, rng.getrandbits(fmt.fraction_bits))
    second = fmt.pack(0, 253, rng.getrandbits(fmt.fraction_bits))
    middle = fmt.pack(0, 254 - fmt.precision // 2, rng.getrandbits(fmt.fraction_bits))
    lowest = fmt.pack(0, 255 - fmt.precision, rng.getrandbits(fmt.fraction_bits))
    pairs = [
        (plus, fmt.negate(largest)),
        (fmt.negate(second), plus),
        (minus, middle),
        (lowest, minus),
    ]
    return [pair for pair in pairs for _ in range(4)]


def nans(fmt, rng):
    partners = [fmt.normal(rng), 0, fmt.negate(0), fmt.infinity, fmt.negate(fmt.infinity), 1]
    pairs = []
    for nan in fmt.nans():
        for partner in partners:
            pairs.append((nan, partner))
            pairs.append((partner, nan))
    kinds = fmt.nans()
    for index, nan in enumerate(kinds):
        pairs.append((nan, kinds[(index + 3) % len(kinds)]))
    return pairs


def overflow(fmt, rng):
    largest = fmt.max_normal
    half_ulp = fmt.pack(0, 254 - fmt.precision, 0)
    below_half = fmt.pack(0, 253 - fmt.precision, fmt.fraction_mask)
    above_half = fmt.pack(0, 254 - fmt.precision, 1)
    pairs = [
        (largest, largest),
        (fmt.negate(largest), fmt.negate(largest)),
        (largest, half_ulp),
        (fmt.negate(largest), fmt.negate(half_ulp)),
        (largest, below_half),
        (fmt.negate(largest), fmt.negate(below_half)),
        (above_half, largest),
        (largest, fmt.negate(half_ulp)),
        (fmt.pack(0, 254, 0), fmt.pack(0, 254, 0)),
        (fmt.pack(0, 253, 0), fmt.pack(0, 253, 0)),
        (fmt.pack(1, 254, 0), fmt.pack(1, 253, fmt.fraction_mask)),
        (fmt.pack(0, 254, 1), fmt.pack(0, 252, 0)),
    ]
    while len(pairs) < 24:
        sign = rng.getrandbits(1)
        pairs.append((fmt.pack(sign, 254, rng.getrandbits(fmt.fraction_bits)),
                      fmt.pack(sign, rng.randint(250, 254), rng.getrandbits(fmt.fraction_bits))))
    return pairs


def tie_direction(magnitude, precision):
    """None unless the magnitude lies halfway, else whether it rounds up."""
    shift = magnitude.bit_length() - precision
    if shift <= 0:
        return None
    if magnitude & ((1 << shift) - 1) != 1 << (shift - 1):
        return None
    return bool((magnitude >> shift) & 1)


def ties(fmt, rng):
    """Exact halfway sums at every exponent difference that can round."""
    top = 1 << fmt.fraction_bits
    pairs = []
    for difference in range(fmt.precision + 1):
        for subtract in (False, True):
            found = {}
            for _ in range(4000):
                first = top | rng.getrandbits(fmt.fraction_bits)
                second = top | rng.getrandbits(fmt.fraction_bits)
                total = (first << difference) + (-second if subtract else second)
                shift = total.bit_length() - fmt.precision
                if shift <= 0:
                    continue
                fix = (1 << (shift - 1)) - (total & ((1 << shift) - 1))
                second = second - fix if subtract else second + fix
                if not top <= second < 2 * top:
                    continue
                total = (first << difference) + (-second if subtract else second)
                up = tie_direction(total, fmt.precision)
                if up is not None and up not in found:
                    found[up] = (first, second)
                if len(found) == 2:
                    break
            for first, second in found.values():
                exponent = rng.randint(difference + 2, 250)
                sign = rng.getrandbits(1)
                pairs.append((fmt.pack(sign, exponent, first & fmt.fraction_mask),
                              fmt.pack(sign ^ subtract, exponent - difference, second & fmt.fraction_mask)))

    # Round up that carries into the exponent
    for difference in range(1, fmt.precision - 1):
        second = top | (1 << (difference - 1))
        first = (2 * top - 1) - (top >> difference)
        exponent = rng.randint(difference + 2, 250)
        pairs.append((fmt.pack(0, exponent, first & fmt.fraction_mask),
                      fmt.pack(0, exponent - difference, second & fmt.fraction_mask)))
    return pairs


def cancellation(fmt, rng):
    """Opposite signs and close values, with long normalizing shifts."""
    pairs = []
    for zeros in range(1, fmt.precision):
        exponent = rng.randint(30, 220)
        fraction = rng.getrandbits(fmt.fraction_bits)
        other = fraction ^ (1 << (fmt.precision - 1 - zeros))
        sign = rng.getrandbits(1)
        pairs.append((fmt.pack(sign, exponent, fraction), fmt.pack(sign ^ 1, exponent, other)))
    for _ in range(8):
        exponent = rng.randint(30, 220)
        pairs.append((fmt.pack(0, exponent, 0), fmt.pack(1, exponent - 1, fmt.fraction_mask)))
        pairs.append((fmt.pack(1, exponent, rng.getrandbits(3)), fmt.pack(0, exponent - 1, fmt.fraction_mask - rng.getrandbits(3))))
    return pairs


def exponent_differences(fmt, rng):
    pairs = []
    for difference in range(41):
        for sign_first, sign_second in ((0, 0), (0, 1), (1, 0), (1, 1)):
            exponent = rng.randint(difference + 1, 254)
            first = fmt.pack(sign_first, exponent, rng.getrandbits(fmt.fraction_bits))
            second = fmt.pack(sign_second, exponent - difference, rng.getrandbits(fmt.fraction_bits))
            pairs.append((second, first) if rng.getrandbits(1) else (first, second))
    return pairs


def extremes(fmt, rng):
    largest = fmt.max_normal
    smallest = fmt.min_normal
    return [
        (smallest, smallest), (smallest, fmt.negate(smallest)), (fmt.negate(smallest), fmt.negate(smallest)),
        (largest, fmt.negate(largest)), (largest, smallest), (fmt.negate(largest), smallest),
        (smallest, fmt.pack(1, 1, 1)), (fmt.pack(0, 2, 0), fmt.negate(smallest)),
        (largest, fmt.pack(1, 254, fmt.fraction_mask - 1)), (largest, fmt.pack(1, 253, fmt.fraction_mask)),
        (smallest, largest), (fmt.pack(0, 1, fmt.fraction_mask), smallest),
        (fmt.pack(1, 1, fmt.fraction_mask), fmt.pack(1, 1, fmt.fraction_mask)),
        (largest, fmt.pack(0, 127, 0)), (smallest, fmt.pack(0, 1 + fmt.precision, 0)),
        (fmt.pack(0, 127, 0), fmt.negate(smallest)),
    ]


def random_normals(fmt, rng):
    exponent = rng.randint(2, 252)
    spread = rng.choice((0, 1, 2, 4, 8, 30))
    low = max(1, exponent - spread)
    high = min(254, exponent + spread)
    return fmt.normal(rng, low, high), fmt.normal(rng, low, high)


FLOAT_CASES = [
    ("signed zeros and exact cancellation", signed_zeros),
    ("subnormal inputs, flushed", subnormal_inputs),
    ("subnormal results, flushed", subnormal_results),
    ("infinities", infinities),
    ("infinity against a large finite of the other sign", infinity_against_finite),
    ("NaN inputs of every kind", nans),
    ("overflow to infinity", overflow),
    ("ties to even at every rounding position", ties),
    ("catastrophic cancellation", cancellation),
    ("exponent differences 0 to 40", exponent_differences),
    ("largest and smallest normal", extremes),
]


# ------------------------------------------------------------------------------
# Groups of one opcode
# ------------------------------------------------------------------------------

def pad(pairs, fmt, rng):
    pairs = list(pairs)
    while len(pairs) % GROUP:
        pairs.append(random_normals(fmt, rng))
    return pairs


def float_sections(fmt, rng, groups):
    sections = [(title, pad(make(fmt, rng), fmt, rng)) for title, make in FLOAT_CASES]
    spare = groups * GROUP - sum(len(pairs) for _, pairs in sections)
    if spare < 0:
        raise ValueError("float cases need more than %d groups" % groups)
    filler = [random_normals(fmt, rng) for _ in range(spare)]
    sections.append(("random normals", filler))
    return sections


def bf16_sections(rng):
    """Pairs each half's case with another case in the other half."""
    sections = float_sections(BF16, rng, BF16_GROUPS)
    halves = [pair for _, pairs in sections for pair in pairs]
    offset = len(halves) // 2 + 3
    result = []
    start = 0
    for title, pairs in sections:
        words = []
        for index in range(start, start + len(pairs)):
            low_old, low_operand = halves[index]
            high_old, high_operand = halves[(index + offset) % len(halves)]
            words.append(((high_old << 16) | low_old, (high_operand << 16) | low_operand))
        result.append(("low half " + title, words))
        start += len(pairs)
    return result


def integer_pairs(rng, special):
    pairs = list(special)
    while len(pairs) < INT_GROUPS * GROUP:
        kind = rng.randrange(4)
        if kind == 0:
            pairs.append((rng.getrandbits(32), rng.getrandbits(32)))
        elif kind == 1:
            value = rng.getrandbits(32)
            pairs.append((value, value))
        elif kind == 2:
            pairs.append((rng.randint(0, 0xFF) | (rng.getrandbits(1) * 0xFFFFFF00),
                          rng.randint(0, 0xFF) | (rng.getrandbits(1) * 0xFFFFFF00)))
        else:
            pairs.append((rng.getrandbits(31), rng.getrandbits(31) | 0x80000000))
    return pairs


INT_ADD_SPECIAL = [
    (0x7FFFFFFF, 0x00000001), (0x80000000, 0xFFFFFFFF), (0xFFFFFFFF, 0x00000001), (0x80000000, 0x80000000),
    (0x7FFFFFFF, 0x7FFFFFFF), (0xFFFFFFFF, 0xFFFFFFFF), (0x00000000, 0x00000000), (0x12345678, 0xEDCBA988),
]

MIN_MAX_SPECIAL = [
    (0x80000000, 0x7FFFFFFF), (0x7FFFFFFF, 0x80000000), (0xFFFFFFFF, 0x00000000), (0x00000000, 0xFFFFFFFF),
    (0x80000000, 0x80000000), (0x7FFFFFFF, 0x7FFFFFFF), (0xFFFFFFFF, 0xFFFFFFFF), (0x00000000, 0x00000000),
    (0x80000001, 0x80000000), (0x00000001, 0x00000002), (0xFFFFFFFE, 0xFFFFFFFF), (0x80000000, 0x00000000),
    (0x40000000, 0xC0000000), (0xC0000000, 0x40000000), (0x00000001, 0xFFFFFFFF), (0x7FFFFFFE, 0x7FFFFFFF),
]


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def build():
    rng = random.Random(SEED)
    sections = []
    sections += [(bre_model.OP_FADD, "fp32 " + title, pairs) for title, pairs in float_sections(FP32, rng, FP32_GROUPS)]
    sections += [(bre_model.OP_BFADD, "bf16 " + title, pairs) for title, pairs in bf16_sections(rng)]
    sections.append((bre_model.OP_IADD, "int32 add with wrap", integer_pairs(rng, INT_ADD_SPECIAL)))
    sections.append((bre_model.OP_IMIN, "int32 signed min", integer_pairs(rng, MIN_MAX_SPECIAL)))
    sections.append((bre_model.OP_IMAX, "int32 signed max", integer_pairs(rng, MIN_MAX_SPECIAL)))
    for opcode, groups in ((5, 3), (6, 3), (7, 2)):
        pairs = [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(groups * GROUP)]
        sections.append((opcode, "unused opcode %d, word unchanged" % opcode, pairs))
    return sections


def render():
    lines = [
        "// arith_vectors.hex",
        "// Generated by model/make_vectors.py from the reference model. Do not edit by hand.",
        "// Each line: opcode (2 hex digits), old (8), operand (8), expected (8).",
        "// Lines come in groups of 8 that share one opcode.",
    ]
    for opcode, title, pairs in build():
        lines.append("")
        lines.append("// " + title)
        for old, operand in pairs:
            expected = bre_model.element_op(opcode, old, operand)
            lines.append("%02X%08X%08X%08X" % (opcode, old, operand, expected))
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    OUTPUT.write_text(render())
