import random
from fractions import Fraction

import pytest

from .fp64 import (
    CANONICAL_NAN,
    NEGATIVE_INFINITY,
    NEGATIVE_ZERO,
    POSITIVE_INFINITY,
    POSITIVE_ZERO,
    classify,
    fma,
    from_float,
    mma_step,
    to_float,
)

ONE = 0x3FF0000000000000
MINUS_ONE = 0xBFF0000000000000
TWO = 0x4000000000000000
HALF = 0x3FE0000000000000
ONE_PLUS_ULP = 0x3FF0000000000001
BELOW_ONE = 0x3FEFFFFFFFFFFFFF
TWO_POWER_MINUS_53 = 0x3CA0000000000000
SMALLEST_SUBNORMAL = 0x0000000000000001
LARGEST_SUBNORMAL = 0x000FFFFFFFFFFFFF
SMALLEST_NORMAL = 0x0010000000000000
LARGEST_NORMAL = 0x7FEFFFFFFFFFFFFF

KNOWN = [
    # exact small values
    ("one_one_one", ONE, ONE, ONE, TWO),
    ("two_three_four", TWO, 0x4008000000000000, 0x4010000000000000, 0x4024000000000000),
    ("subnormal_times_one", SMALLEST_SUBNORMAL, ONE, POSITIVE_ZERO, SMALLEST_SUBNORMAL),
    ("subnormal_sum", ONE, 0x0000000000000003, 0x0000000000000005, 0x0000000000000008),
    ("fused_residue", ONE_PLUS_ULP, ONE_PLUS_ULP, 0xBFF0000000000002, 0x3970000000000000),

    # ties to even
    ("tie_down_to_even", ONE, ONE, TWO_POWER_MINUS_53, ONE),
    ("tie_up_to_even", ONE_PLUS_ULP, ONE, TWO_POWER_MINUS_53, 0x3FF0000000000002),
    ("tie_sticky_up", ONE_PLUS_ULP, TWO_POWER_MINUS_53, ONE, ONE_PLUS_ULP),

    # subnormal operand with product below the addend scale
    ("subnormal_product_075_ulp", SMALLEST_SUBNORMAL, 0x7E78000000000000, 0x3808000000000000, 0x3B58000000000001),
    ("subnormal_product_050_ulp_even", SMALLEST_SUBNORMAL, 0x7E78000000000000, 0x3800000000000000, 0x3B58000000000000),
    ("subnormal_product_050_ulp_odd", SMALLEST_SUBNORMAL, 0x7E70000000000001, 0x3800000000000000, 0x3B50000000000002),
    ("subnormal_product_above_050_ulp", SMALLEST_SUBNORMAL, 0x7E78000000000000, 0x3800000000000001, 0x3B58000000000001),
    ("subnormal_product_025_ulp", SMALLEST_SUBNORMAL, 0x7E78000000000000, 0x37F0000000000000, 0x3B58000000000000),
    ("subnormal_b_075_ulp", 0x7E78000000000000, SMALLEST_SUBNORMAL, 0x3808000000000000, 0x3B58000000000001),

    # cancellation
    ("cancel_positive_product", ONE, ONE, MINUS_ONE, POSITIVE_ZERO),
    ("cancel_negative_product", MINUS_ONE, ONE, ONE, POSITIVE_ZERO),

    # signed zeros
    ("zero_plus_zero", POSITIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO),
    ("negative_zero_sum", NEGATIVE_ZERO, POSITIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO),
    ("negative_product_positive_zero", NEGATIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO),
    ("positive_product_negative_zero", POSITIVE_ZERO, POSITIVE_ZERO, NEGATIVE_ZERO, POSITIVE_ZERO),
    ("minus_one_times_zero_negative_zero", MINUS_ONE, POSITIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO),
    ("negative_zero_squared_negative_zero", NEGATIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO, POSITIVE_ZERO),
    ("product_plus_negative_zero", SMALLEST_SUBNORMAL, ONE, NEGATIVE_ZERO, SMALLEST_SUBNORMAL),
    ("zero_product_plus_value", POSITIVE_ZERO, MINUS_ONE, ONE, ONE),
    ("underflow_keeps_sign", 0x8000000000000001, SMALLEST_SUBNORMAL, POSITIVE_ZERO, NEGATIVE_ZERO),
    ("underflow_positive", SMALLEST_SUBNORMAL, SMALLEST_SUBNORMAL, NEGATIVE_ZERO, POSITIVE_ZERO),

    # addend far above or below the product
    ("tiny_product_above", 0x1A70000000000000, 0x1A70000000000000, ONE, ONE),
    ("tiny_product_below", 0x9A70000000000000, 0x1A70000000000000, ONE, ONE),
    ("tiny_addend_above", 0x52B0000000000000, ONE, 0x2D30000000000000, 0x52B0000000000000),
    ("tiny_addend_below", 0x52B0000000000000, ONE, 0xAD30000000000000, 0x52B0000000000000),
    ("subnormal_addend_below_one", ONE, ONE, 0x8000000000000001, ONE),

    # subnormal results
    ("subnormal_half_tie_to_zero", SMALLEST_SUBNORMAL, HALF, POSITIVE_ZERO, POSITIVE_ZERO),
    ("subnormal_half_tie_to_two", 0x0000000000000003, HALF, POSITIVE_ZERO, 0x0000000000000002),
    ("round_up_to_smallest_normal", LARGEST_SUBNORMAL, ONE_PLUS_ULP, POSITIVE_ZERO, SMALLEST_NORMAL),
    ("tie_to_smallest_normal", SMALLEST_NORMAL, BELOW_ONE, POSITIVE_ZERO, SMALLEST_NORMAL),
    ("tie_above_to_smallest_normal", SMALLEST_NORMAL, BELOW_ONE, SMALLEST_SUBNORMAL, SMALLEST_NORMAL),
    ("tie_below_to_even_subnormal", SMALLEST_NORMAL, BELOW_ONE, 0x8000000000000001, 0x000FFFFFFFFFFFFE),
    ("normal_minus_normal_subnormal", SMALLEST_NORMAL, ONE, 0x8010000000000001, 0x8000000000000001),

    # overflow
    ("overflow_positive", LARGEST_NORMAL, TWO, POSITIVE_ZERO, POSITIVE_INFINITY),
    ("overflow_negative", LARGEST_NORMAL, 0xC000000000000000, POSITIVE_ZERO, NEGATIVE_INFINITY),
    ("overflow_tie", LARGEST_NORMAL, ONE, 0x7C90000000000000, POSITIVE_INFINITY),
    ("largest_below_tie", LARGEST_NORMAL, ONE, 0x7C80000000000000, LARGEST_NORMAL),

    # infinities
    ("infinity_times_zero", POSITIVE_INFINITY, POSITIVE_ZERO, ONE, CANONICAL_NAN),
    ("zero_times_infinity_infinity", NEGATIVE_ZERO, NEGATIVE_INFINITY, POSITIVE_INFINITY, CANONICAL_NAN),
    ("infinity_minus_infinity", POSITIVE_INFINITY, ONE, NEGATIVE_INFINITY, CANONICAL_NAN),
    ("infinity_plus_infinity", POSITIVE_INFINITY, ONE, POSITIVE_INFINITY, POSITIVE_INFINITY),
    ("negative_infinity_sum", NEGATIVE_INFINITY, ONE, NEGATIVE_INFINITY, NEGATIVE_INFINITY),
    ("infinity_product_sign", POSITIVE_INFINITY, 0xC000000000000000, 0x4014000000000000, NEGATIVE_INFINITY),
    ("infinite_addend", ONE, ONE, NEGATIVE_INFINITY, NEGATIVE_INFINITY),
    ("overflow_product_infinite_addend", LARGEST_NORMAL, TWO, NEGATIVE_INFINITY, NEGATIVE_INFINITY),

    # nan inputs
    ("signaling_nan_a", 0x7FF0000000000001, ONE, ONE, CANONICAL_NAN),
    ("negative_nan_b", ONE, 0xFFF8000000000000, ONE, CANONICAL_NAN),
    ("payload_nan_c", ONE, ONE, 0xFFFFFFFFFFFFFFFF, CANONICAL_NAN),
    ("nan_times_zero", 0x7FF8000000000123, POSITIVE_ZERO, POSITIVE_INFINITY, CANONICAL_NAN),
    ("canonical_nan_in", CANONICAL_NAN, ONE, ONE, CANONICAL_NAN),
]


@pytest.mark.parametrize("a, b, c, expected", [case[1:] for case in KNOWN], ids=[case[0] for case in KNOWN])
def test_known(a, b, c, expected):
    assert fma(a, b, c) == expected


def test_classify():
    assert classify(POSITIVE_ZERO) == "zero"
    assert classify(NEGATIVE_ZERO) == "zero"
    assert classify(SMALLEST_SUBNORMAL) == "subnormal"
    assert classify(SMALLEST_NORMAL) == "normal"
    assert classify(NEGATIVE_INFINITY) == "infinity"
    assert classify(0xFFF0000000000001) == "nan"


def test_float_conversion():
    assert from_float(1.0) == ONE
    assert from_float(-0.0) == NEGATIVE_ZERO
    assert to_float(0x4024000000000000) == 10.0


# float reference with an exact product

def float_reference(a, b, c):
    result = from_float(to_float(a) * to_float(b) + to_float(c))
    return CANONICAL_NAN if classify(result) == "nan" else result


def test_against_float_exact_product():
    generator = random.Random(1)
    for _ in range(20000):
        a = generator.randint(-(1 << 26), 1 << 26) * 2.0 ** generator.randint(-450, 450)
        b = generator.randint(-(1 << 26), 1 << 26) * 2.0 ** generator.randint(-450, 450)
        c = to_float(generator.getrandbits(64))
        if c != c:
            continue
        if generator.random() < 0.3:
            c = -(a * b) * (1 + generator.choice([0, 2.0 ** -52, -(2.0 ** -52), 2.0 ** -30]))
        a_bits, b_bits, c_bits = from_float(a), from_float(b), from_float(c)
        assert fma(a_bits, b_bits, c_bits) == float_reference(a_bits, b_bits, c_bits), (hex(a_bits), hex(b_bits), hex(c_bits))


# fraction reference

def to_fraction(x):
    sign = -1 if x >> 63 else 1
    exponent = (x >> 52) & 0x7FF
    fraction = x & ((1 << 52) - 1)
    if exponent == 0:
        return sign * Fraction(fraction, 1 << 1074)
    return sign * (1 + Fraction(fraction, 1 << 52)) * Fraction(2) ** (exponent - 1023)


def round_fraction(value):
    """Round a nonzero Fraction to binary64 bits by comparison against the two neighbours."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    quantum = Fraction(2) ** max(exponent - 52, -1074)
    lower = magnitude // quantum
    below = lower * quantum
    above = below + quantum
    if magnitude - below < above - magnitude:
        count = lower
    elif magnitude - below > above - magnitude:
        count = lower + 1
    else:
        count = lower if lower % 2 == 0 else lower + 1

    rounded = count * quantum
    if rounded >= Fraction(2) ** 1024:
        return (sign << 63) | 0x7FF0000000000000
    if rounded < Fraction(2) ** -1022:
        return (sign << 63) | int(rounded * (1 << 1074))
    biased = max(exponent - 52, -1074) + 1075
    significand = int(count)
    if significand == 1 << 53:
        significand >>= 1
        biased += 1
    if biased >= 0x7FF:
        return (sign << 63) | 0x7FF0000000000000
    return (sign << 63) | (biased << 52) | (significand - (1 << 52))


def fraction_reference(a, b, c):
    product = to_fraction(a) * to_fraction(b)
    total = product + to_fraction(c)
    if total != 0:
        return round_fraction(total)
    product_negative = (a ^ b) >> 63
    if product == 0 and to_fraction(c) == 0:
        return (product_negative & (c >> 63)) << 63
    return POSITIVE_ZERO


def random_operand(generator):
    exponent = generator.choice([0, 0, 1, 2, 30, 500, 970, 1000, 1023, 1024, 1100, 1500, 2000, 2045, 2046, generator.randint(0, 2046)])
    fraction = generator.choice([0, 1, (1 << 52) - 1, 1 << 51, generator.getrandbits(52), generator.getrandbits(52), generator.getrandbits(52)])
    return generator.getrandbits(1) << 63 | exponent << 52 | fraction


def test_against_fraction_reference():
    generator = random.Random(2)
    for _ in range(6000):
        a = random_operand(generator)
        b = random_operand(generator)
        c = random_operand(generator)
        if generator.random() < 0.4:
            # addend close to the negated product to exercise cancellation
            c = round_fraction(-to_fraction(a) * to_fraction(b)) if to_fraction(a) * to_fraction(b) != 0 else c
            c ^= generator.choice([0, 1, 2, 1 << 20])
            if classify(c) in ("nan", "infinity"):
                continue
        assert fma(a, b, c) == fraction_reference(a, b, c), (hex(a), hex(b), hex(c))


def test_fraction_reference_matches_known():
    for name, a, b, c, expected in KNOWN:
        if any(classify(x) in ("nan", "infinity") for x in (a, b, c)):
            continue
        assert fraction_reference(a, b, c) == expected, name


def test_mma_step_small_integers():
    generator = random.Random(3)
    a = [[generator.randint(-50, 50) for _ in range(64)] for _ in range(4)]
    b = [[generator.randint(-50, 50) for _ in range(8)] for _ in range(64)]
    acc = [[generator.randint(-1000, 1000) for _ in range(8)] for _ in range(4)]
    result = mma_step(
        [[from_float(float(x)) for x in row] for row in a],
        [[from_float(float(x)) for x in row] for row in b],
        [[from_float(float(x)) for x in row] for row in acc],
    )
    for r in range(4):
        for j in range(8):
            expected = acc[r][j] + sum(a[r][k] * b[k][j] for k in range(64))
            assert to_float(result[r][j]) == expected


def test_mma_step_order():
    # 1 + 2**53 - 2**53 differs from 2**53 - 2**53 + 1, so the order of k is visible
    big = from_float(2.0 ** 53)
    a = [[ONE, ONE] + [POSITIVE_ZERO] * 62 for _ in range(4)]
    b = [[big] * 8, [from_float(-(2.0 ** 53))] * 8] + [[POSITIVE_ZERO] * 8 for _ in range(62)]
    acc = [[ONE] * 8 for _ in range(4)]
    result = mma_step(a, b, acc)
    assert all(value == POSITIVE_ZERO for row in result for value in row)
