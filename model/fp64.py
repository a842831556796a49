import struct

SIGN = 1 << 63
EXPONENT_MASK = 0x7FF
FRACTION_BITS = 52
FRACTION_MASK = (1 << FRACTION_BITS) - 1
HIDDEN = 1 << FRACTION_BITS
EXPONENT_BIAS = 1023
MINIMUM_EXPONENT = -1074

POSITIVE_ZERO = 0x0000000000000000
NEGATIVE_ZERO = 0x8000000000000000
POSITIVE_INFINITY = 0x7FF0000000000000
NEGATIVE_INFINITY = 0xFFF0000000000000
CANONICAL_NAN = 0x7FF8000000000000


def sign_of(x):
    return x >> 63


def exponent_of(x):
    return (x >> FRACTION_BITS) & EXPONENT_MASK


def fraction_of(x):
    return x & FRACTION_MASK


def is_nan(x):
    return exponent_of(x) == EXPONENT_MASK and fraction_of(x) != 0


def is_infinity(x):
    return exponent_of(x) == EXPONENT_MASK and fraction_of(x) == 0


def is_zero(x):
    return x & ~SIGN == 0


def classify(x):
    exponent = exponent_of(x)
    fraction = fraction_of(x)
    if exponent == EXPONENT_MASK:
        return "nan" if fraction else "infinity"
    if exponent == 0:
        return "subnormal" if fraction else "zero"
    return "normal"


def decode(x):
    """Split a finite value into (sign, significand, exponent) with value = significand * 2**exponent."""
    exponent = exponent_of(x)
    fraction = fraction_of(x)
    if exponent == 0:
        return sign_of(x), fraction, MINIMUM_EXPONENT
    return sign_of(x), HIDDEN | fraction, exponent - EXPONENT_BIAS - FRACTION_BITS


def round_to_binary64(sign, magnitude, exponent):
    """Round (-1)**sign * magnitude * 2**exponent to nearest even; magnitude must be positive."""
    leading = exponent + magnitude.bit_length() - 1
    quantum = max(leading - FRACTION_BITS, MINIMUM_EXPONENT)

    if quantum <= exponent:
        significand = magnitude << (exponent - quantum)
    else:
        shift = quantum - exponent
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand >> (FRACTION_BITS + 1):
            significand >>= 1
            quantum += 1

    # a subnormal that rounds up to 2**52 lands on the smallest normal here
    if significand < HIDDEN:
        return (sign << 63) | significand
    biased = quantum + EXPONENT_BIAS + FRACTION_BITS
    if biased >= EXPONENT_MASK:
        return (sign << 63) | POSITIVE_INFINITY
    return (sign << 63) | (biased << FRACTION_BITS) | (significand - HIDDEN)


def fma(a, b, c):
    """Return a * b + c on binary64 bit patterns with one rounding to nearest even."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    product_sign = sign_of(a) ^ sign_of(b)

    # infinite operands
    if is_infinity(a) or is_infinity(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_infinity(c) and sign_of(c) != product_sign:
            return CANONICAL_NAN
        return (product_sign << 63) | POSITIVE_INFINITY
    if is_infinity(c):
        return c

    # exact sum
    _, a_significand, a_exponent = decode(a)
    _, b_significand, b_exponent = decode(b)
    addend_sign, addend_significand, addend_exponent = decode(c)
    product_significand = a_significand * b_significand
    product_exponent = a_exponent + b_exponent
    exponent = min(product_exponent, addend_exponent)
    product = product_significand << (product_exponent - exponent)
    addend = addend_significand << (addend_exponent - exponent)
    total = (-product if product_sign else product) + (-addend if addend_sign else addend)

    # exact zero
    if total == 0:
        if product_significand == 0 and addend_significand == 0:
            return (product_sign & addend_sign) << 63
        return POSITIVE_ZERO

    if total < 0:
        return round_to_binary64(1, -total, exponent)
    return round_to_binary64(0, total, exponent)


def from_float(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def to_float(x):
    return struct.unpack("<d", struct.pack("<Q", x))[0]


def mma_step(a, b, acc):
    """Return the 4 x 8 block acc after acc = fma(a[r][k], b[k][j], acc) for k = 0 to 63 in order."""
    result = []
    for r in range(4):
        row = []
        for j in range(8):
            value = acc[r][j]
            for k in range(64):
                value = fma(a[r][k], b[k][j], value)
            row.append(value)
        result.append(row)
    return result
