# ---------------------------------------------------------------------------
# fp32.py : bit-exact FP32 fused multiply-add of the engine
# ---------------------------------------------------------------------------
"""Values are Python ints holding IEEE binary32 bit patterns.

Every arithmetic step of the engine is one call of fma().  The result is the
exact value a*b + t*c rounded once to 24 bits, nearest even, with an unbounded
exponent, then flushed to a signed zero when its magnitude lies below 2^-126.
Subnormal inputs are read as zeros of their sign.
"""

import struct

QNAN = 0x7FC00000
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
ONE = 0x3F800000


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def _fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def is_nan(bits):
    sign, exponent, fraction = _fields(bits)
    return exponent == 0xFF and fraction != 0


def is_inf(bits):
    sign, exponent, fraction = _fields(bits)
    return exponent == 0xFF and fraction == 0


def is_zero(bits):
    return ((bits >> 23) & 0xFF) == 0


def _significand(bits):
    """Significand and exponent of a finite, nonzero value: value = m * 2^e."""
    sign, exponent, fraction = _fields(bits)
    return (1 << 23) | fraction, exponent - 150


def _pack_rounded(sign, magnitude, scale):
    """Round magnitude * 2^scale (magnitude > 0) to FP32, nearest even."""
    width = magnitude.bit_length()
    shift = width - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << (-shift)
    exponent = scale + shift + 23 + 127
    if exponent >= 0xFF:
        return (sign << 31) | PLUS_INF
    if exponent < 1:
        return sign << 31
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


def fma(a, b, c, t=1):
    """round(a*b + t*c); t is an integer 0..7, and t = 0 selects a +0 addend."""
    assert 0 <= t <= 7
    sign_a, exp_a, _ = _fields(a)
    sign_b, exp_b, _ = _fields(b)
    sign_c, exp_c, _ = _fields(c)
    if t == 0:
        sign_c, exp_c, c = 0, 0, 0
    sign_p = sign_a ^ sign_b

    # special operands
    if is_nan(a) or is_nan(b) or (t and is_nan(c)):
        return QNAN
    product_inf = is_inf(a) or is_inf(b)
    if product_inf and (is_zero(a) or is_zero(b)):
        return QNAN
    addend_inf = t != 0 and is_inf(c)
    if product_inf and addend_inf and sign_p != sign_c:
        return QNAN
    if product_inf:
        return (sign_p << 31) | PLUS_INF
    if addend_inf:
        return (sign_c << 31) | PLUS_INF

    # exact sum as an integer times a power of two
    product_zero = is_zero(a) or is_zero(b)
    addend_zero = t == 0 or is_zero(c)
    terms = []
    if not product_zero:
        mant_a, scale_a = _significand(a)
        mant_b, scale_b = _significand(b)
        terms.append((sign_p, mant_a * mant_b, scale_a + scale_b))
    if not addend_zero:
        mant_c, scale_c = _significand(c)
        terms.append((sign_c, mant_c * t, scale_c))
    if not terms:
        return (sign_p & sign_c) << 31
    low = min(scale for _, _, scale in terms)
    total = 0
    for sign, mant, scale in terms:
        value = mant << (scale - low)
        total += -value if sign else value
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    return _pack_rounded(sign, abs(total), low)


def mul(a, b):
    return fma(a, b, 0)


def add(a, c):
    return fma(a, ONE, c)


def sub(a, c):
    return fma(a, ONE, c ^ 0x80000000)


def neg(a):
    return a ^ 0x80000000
