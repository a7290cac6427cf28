# ---------------------------------------------------------------------------
# fpmath.py : reciprocal, reciprocal square root and exp(-x) as FMA sequences
# ---------------------------------------------------------------------------
"""Each function is the exact sequence of fma() steps that the owning unit
runs on its own FMA.  The seeds are read from 16-entry tables whose entries
give the significand of a value in [0.5, 1) as (256 + entry) / 512."""

from model.fp32 import fma, mul, neg, ONE

HALF = 0x3F000000
ONE_AND_HALF = 0x3FC00000

# seed tables
RECIP_SEED = (240, 212, 187, 164, 144, 125, 108, 93,
              78, 65, 53, 42, 31, 22, 13, 4)
RSQRT_SEED = (241, 214, 191, 171, 154, 138, 124, 112,
              95, 76, 60, 46, 34, 23, 13, 4)

# exp(-x) constants
MAGIC = 0x4B400000          # 1.5 * 2^23
NEG_MAGIC = 0xCB400000
NEG_LOG2E = 0xBFB8AA3B      # -1.44269504
NEG_LN2_HI = 0xBF317200     # -0.693145751953125, exact times any k below 2^12
NEG_LN2_LO = 0xB5BFBE8E     # -1.42860677e-6
EXP_TAYLOR = (0x39500D01,   # 1/5040
              0x3AB60B61,   # 1/720
              0x3C088889,   # 1/120
              0x3D2AAAAB,   # 1/24
              0x3E2AAAAB,   # 1/6
              0x3F000000,   # 1/2
              0x3F800000,   # 1
              0x3F800000)   # 1


def seed_recip(x):
    """Seed of 1/x for a positive normal x; zero where 1/x would not be normal."""
    exponent = (x >> 23) & 0xFF
    index = (x >> 19) & 0xF
    seed_exponent = 253 - exponent
    if seed_exponent < 1:
        return 0
    return (seed_exponent << 23) | (RECIP_SEED[index] << 15)


def seed_rsqrt(x):
    """Seed of 1/sqrt(x) for a positive normal x."""
    exponent = (x >> 23) & 0xFF
    unbiased = exponent - 127
    index = ((unbiased & 1) << 3) | ((x >> 20) & 0x7)
    seed_exponent = 126 - (unbiased >> 1)
    return (seed_exponent << 23) | (RSQRT_SEED[index] << 15)


def recip(x):
    """1/x for a positive normal x: seed and three Newton steps, 6 FMAs."""
    y = seed_recip(x)
    for _ in range(3):
        error = fma(neg(x), y, ONE)
        y = fma(y, error, y)
    return y


def rsqrt(x):
    """1/sqrt(x) for a positive normal x: seed and three Newton steps, 10 FMAs."""
    half_x = mul(x, HALF)
    y = seed_rsqrt(x)
    for _ in range(3):
        square = mul(y, y)
        factor = fma(neg(half_x), square, ONE_AND_HALF)
        y = mul(y, factor)
    return y


def exp_neg(x):
    """exp(-x) for x >= 0: power-of-two split, Cody-Waite reduction and a
    degree-7 Taylor polynomial, 12 FMAs.  Arguments of 88 or more give +0."""
    if (x & 0x7FFFFFFF) >= 0x42B00000:
        return 0
    shifted = fma(x, NEG_LOG2E, MAGIC)
    whole = fma(shifted, ONE, NEG_MAGIC)
    k = (shifted & 0x7FFFFF) - 0x400000
    reduced = fma(whole, NEG_LN2_HI, neg(x))
    reduced = fma(whole, NEG_LN2_LO, reduced)
    poly = EXP_TAYLOR[0]
    for coefficient in EXP_TAYLOR[1:]:
        poly = fma(poly, reduced, coefficient)
    if k < -126:
        return 0
    return mul(poly, (k + 127) << 23)
