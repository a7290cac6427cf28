# ==========================================================================
# gen_fp32_fma.py : test vectors for fp32_fma and fp32_seed
# ==========================================================================
"""Writes fma_vectors.hex, fma_count.hex, seed_vectors.hex and seed_count.hex
into the folder named on the command line.

FMA line: a, b, c (8 hex digits each), t (2 digits), expected result (8).
Seed line: x (8 hex digits), 00 or 01 for rsqrt, expected seed (8).
"""

import pathlib
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.fp32 import fma  # noqa: E402
from model.fpmath import seed_recip, seed_rsqrt  # noqa: E402

MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000

SPECIALS = (
    0x00000000, 0x80000000,             # zeros
    0x7F800000, 0xFF800000,             # infinities
    0x7FC00000, 0xFFC00001,             # quiet NaNs
    0x7F800001, 0x7FBFFFFF,             # signalling NaNs
    0x00000001, 0x807FFFFF, 0x00400000,  # subnormals
    0x00800000, 0x80800000,             # smallest normals
    0x3F800000, 0xBF800000,             # one
    0x7F7FFFFF, 0xFF7FFFFF,             # largest finite
    0x3F7FFFFF, 0x3FC00000,
    0x40490FDB, 0x0C000000,
)


def bits(value):
    """Nearest FP32 pattern of a Python float (double rounded once)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value(pattern):
    return struct.unpack("<f", struct.pack("<I", pattern))[0]


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def exact(pattern):
    """Exact value of a pattern, subnormals read as zero."""
    exponent = (pattern >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    significand = (1 << 23) | (pattern & 0x7FFFFF)
    magnitude = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -magnitude if pattern >> 31 else magnitude


def nudge(pattern, steps):
    """Move a finite normal pattern by whole ulps, staying normal."""
    moved = (pattern & 0x7FFFFFFF) + steps
    moved = min(max(moved, MIN_NORMAL), MAX_FINITE)
    return (pattern & 0x80000000) | moved


def random_normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_t(rng):
    return rng.randint(0, 7)


def is_special(pattern):
    return ((pattern >> 23) & 0xFF) == 0xFF


# --------------------------------------------------------------------------
# vector classes
# --------------------------------------------------------------------------

def uniform_bits(rng, count):
    for _ in range(count):
        yield rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32), random_t(rng)


def uniform_exponents(rng, count):
    for _ in range(count):
        yield random_normal(rng), random_normal(rng), random_normal(rng), random_t(rng)


def near_exponents(rng, count, spread):
    """Addend exponent within +-spread of the product's."""
    for _ in range(count):
        product_exponent = rng.randint(1, 254)
        exp_a = rng.randint(max(1, product_exponent - 127), min(254, product_exponent + 126))
        exp_b = product_exponent + 127 - exp_a
        exp_c = min(max(product_exponent + rng.randint(-spread, spread), 1), 254)
        a = pack(rng.getrandbits(1), exp_a, rng.getrandbits(23))
        b = pack(rng.getrandbits(1), exp_b, rng.getrandbits(23))
        c = pack(rng.getrandbits(1), exp_c, rng.getrandbits(23))
        yield a, b, c, random_t(rng)


def alignment_edges(rng, count):
    """Exponent sums around every alignment boundary of the window."""
    for _ in range(count):
        shift = rng.choice((rng.randint(-6, 6), rng.randint(44, 56), rng.randint(70, 84), rng.randint(-200, 300)))
        exp_a = rng.randint(1, 254)
        exp_b = rng.randint(1, 254)
        exp_c = exp_a + exp_b - 100 - shift
        if not 1 <= exp_c <= 254:
            exp_c = rng.randint(1, 254)
        a = pack(rng.getrandbits(1), exp_a, rng.getrandbits(23))
        b = pack(rng.getrandbits(1), exp_b, rng.getrandbits(23))
        c = pack(rng.getrandbits(1), exp_c, rng.getrandbits(23))
        yield a, b, c, rng.randint(1, 7)


def massive_cancellation(rng, count):
    """t*c within a few ulps of -(a*b)."""
    for _ in range(count):
        a = random_normal(rng, 100, 154)
        b = random_normal(rng, 100, 154)
        t = rng.randint(1, 7)
        product = value(a) * value(b)
        c = nudge(bits(-product / t), rng.randint(-4, 4))
        yield a, b, c, t


def exact_cancellation(rng, count):
    for _ in range(count):
        t = rng.randint(1, 7)
        if rng.getrandbits(1):
            # c with three low zero bits, so t*c fits 24 bits
            c = pack(rng.getrandbits(1), rng.randint(30, 220), rng.getrandbits(20) << 3)
            scale = rng.randint(-20, 20)
            a = bits(-value(c) * t * 2.0 ** scale)
            b = bits(2.0 ** -scale)
        else:
            # a*b of at most 24 bits, t a power of two
            t = rng.choice((1, 2, 4))
            a = pack(rng.getrandbits(1), rng.randint(80, 170), rng.getrandbits(11) << 12)
            b = pack(rng.getrandbits(1), rng.randint(80, 170), rng.getrandbits(11) << 12)
            c = bits(-value(a) * value(b) / t)
        yield a, b, c, t


def flush_boundary(rng, count):
    """Results just below, at and just above 2^-126."""
    target = 2.0 ** -126
    for _ in range(count):
        kind = rng.randint(0, 2)
        if kind == 0:
            # product alone, addend zero or far below
            a = random_normal(rng, 2, 126)
            b = nudge(bits(target / value(a)), rng.randint(-3, 3))
            b ^= rng.getrandbits(1) << 31
            c = rng.choice((0, 0x80000000, random_normal(rng, 1, 60)))
            t = random_t(rng)
        else:
            # addend near 2^-126 and a product of the other sign
            t = rng.randint(1, 7)
            a = random_normal(rng, 100, 126)
            c = pack(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
            wanted = value(c) * t * -1.0
            wanted += rng.choice((-1.0, 1.0)) * target * rng.uniform(0.9, 1.1)
            b = nudge(bits(wanted / value(a)), rng.randint(-2, 2))
            if ((b >> 23) & 0xFF) == 0:
                b = bits(target)
        yield a, b, c, t


def overflow_boundary(rng, count):
    """Results around the largest finite value and 2^128."""
    largest = value(MAX_FINITE)
    for _ in range(count):
        kind = rng.randint(0, 3)
        if kind == 0:
            a = random_normal(rng, 127, 254)
            b = nudge(bits(largest / value(a)), rng.randint(-3, 3))
            c = rng.choice((0, random_normal(rng, 1, 200)))
            t = random_t(rng)
        elif kind == 1:
            # addend alone near the top, pre-scaled
            t = rng.randint(1, 7)
            a = rng.choice((0, 0x80000000, 0x00123456))
            b = random_normal(rng)
            c = nudge(bits(largest / t), rng.randint(-4, 4))
        elif kind == 2:
            # largest value plus a product near half an ulp (2^103)
            t = 1
            c = MAX_FINITE | (rng.getrandbits(1) << 31)
            a = nudge(0x73000000, rng.randint(-2, 2))
            b = 0x3F800000 | (rng.getrandbits(1) << 31)
        else:
            a = random_normal(rng, 127, 254)
            b = random_normal(rng, 100, 140)
            t = rng.randint(1, 7)
            c = nudge(bits(largest / t), rng.randint(-8, 8))
        yield a, b, c, t


def tie_candidates(rng, kind=None):
    if kind is None:
        kind = rng.randint(0, 2)
    if kind == 0:
        # exact 24-bit product, addend of an odd number of half ulps
        a = random_normal(rng, 60, 190)
        b = pack(rng.getrandbits(1), rng.randint(100, 150), 0)
        product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        t = rng.choice((1, 3, 5, 7))
        c = pack(rng.getrandbits(1), product_exponent - 24 - rng.randint(0, 2), rng.getrandbits(23))
        if rng.getrandbits(1):
            c = pack(c >> 31, (c >> 23) & 0xFF, 0)
        return a, b, c, t
    if kind == 1:
        # zero product, addend of 25 to 27 bits
        c = random_normal(rng, 2, 253)
        return rng.choice((0, 0x80000000)), random_normal(rng), c, rng.randint(1, 7)
    # product of two short significands, 25 or 26 bits long
    a = pack(rng.getrandbits(1), rng.randint(80, 170), rng.getrandbits(11) << 12 | 1 << 11)
    b = pack(rng.getrandbits(1), rng.randint(80, 170), rng.getrandbits(10) << 13 | 1 << 12)
    return a, b, rng.choice((0, 0x80000000)), rng.randint(0, 1)


def rounding_ties(rng, count):
    produced = 0
    while produced < count:
        vector = tie_candidates(rng)
        if classify(*vector).get("tie"):
            produced += 1
            yield vector


def dropped_tail_addends():
    """(t, significand of c, d) for which t*c is H * 2^(22+d) + L with
    0 < L < 2^d: a part at the round bit of a 24-bit product and a tail
    of d bits that falls below the sum window, with zeros between."""
    found = []
    for t in range(1, 8):
        twos = (t & -t).bit_length() - 1
        for d in range(1, 5):
            width = 22 + d
            for tail in range(1, 1 << d):
                if tail % (1 << twos):
                    continue
                modulus = 1 << (width - twos)
                base = (tail >> twos) * pow(t >> twos, -1, modulus) % modulus
                for mant in range(base, 1 << 24, modulus):
                    if mant >= 1 << 23 and (mant * t) >> width:
                        found.append((t, mant, d))
    return found


def near_ties(rng, count):
    """Sums a hair above or below a rounding tie, decided only by addend
    bits that fall below the sum window."""
    tails = dropped_tail_addends()
    produced = 0
    while produced < count:
        if rng.getrandbits(1):
            t, mant, d = rng.choice(tails)
            shift = 50 + d
            a = random_normal(rng, 60, 190)
            b = pack(rng.getrandbits(1), rng.randint(100, 150), 0)
        else:
            a, b, _, _ = tie_candidates(rng, 2)
            t = rng.randint(1, 7)
            mant = rng.getrandbits(23) | 1 << 23
            shift = rng.randint(77, 130)
        exp_c = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 100 - shift
        if not 1 <= exp_c <= 254:
            continue
        c = pack(rng.getrandbits(1), exp_c, mant & 0x7FFFFF)
        if classify(a, b, c, t).get("near tie"):
            produced += 1
            yield a, b, c, t


def tie_adjacent_products(rng, count):
    """Products whose bits under the round position lie a few units from
    half an ulp, plus a small addend at a wide range of alignments."""
    produced = 0
    while produced < count:
        mant_a = rng.getrandbits(23) | 1 << 23 | 1
        round_position = rng.choice((22, 23))
        modulus = 1 << (round_position + 1)
        target = ((1 << round_position) + rng.randint(-4, 4)) % modulus
        mant_b = target * pow(mant_a, -1, modulus) % modulus
        while mant_b < 1 << 23:
            mant_b += modulus
        if mant_b >= 1 << 24:
            continue
        exp_a = rng.randint(60, 190)
        exp_b = rng.randint(80, 170)
        exp_c = exp_a + exp_b - 100 - rng.randint(40, 130)
        if not 1 <= exp_c <= 254:
            continue
        a = pack(rng.getrandbits(1), exp_a, mant_a & 0x7FFFFF)
        b = pack(rng.getrandbits(1), exp_b, mant_b & 0x7FFFFF)
        c = pack(rng.getrandbits(1), exp_c, rng.getrandbits(23))
        produced += 1
        yield a, b, c, random_t(rng)


def special_operands():
    for a in SPECIALS:
        for b in SPECIALS:
            for c in SPECIALS:
                for t in range(8):
                    yield a, b, c, t


# --------------------------------------------------------------------------
# classification, for the summary only
# --------------------------------------------------------------------------

def classify(a, b, c, t):
    tags = {}
    if any(is_special(x) for x in (a, b)) or (t and is_special(c)):
        tags["special operand"] = True
        return tags
    if any(((x >> 23) & 0xFF) == 0 and (x & 0x7FFFFF) for x in (a, b, c)):
        tags["subnormal operand"] = True
    product = exact(a) * exact(b)
    addend = exact(c) * t
    total = product + addend
    if product and addend:
        ratio = abs(addend) / abs(product)
        if ratio > Fraction(2) ** 30:
            tags["addend far above"] = True
        elif ratio < Fraction(2) ** -30:
            tags["addend far below"] = True
        if total == 0:
            tags["exact cancellation"] = True
        elif abs(total) * 2 ** 20 < max(abs(product), abs(addend)):
            tags["massive cancellation"] = True
    if total == 0:
        return tags
    magnitude = abs(total)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest == Fraction(1, 2):
        tags["tie"] = True
    elif abs(rest - Fraction(1, 2)) < Fraction(1, 1 << 20):
        tags["near tie"] = True
    if magnitude < Fraction(2) ** -126:
        tags["below 2^-126"] = True
    if exponent >= 127 and (exponent > 127 or whole + (rest >= Fraction(1, 2)) >= 1 << 24):
        tags["at or past 2^128"] = True
    return tags


# --------------------------------------------------------------------------
# seeds
# --------------------------------------------------------------------------

def seed_vectors(rng):
    vectors = []
    for exponent in range(256):
        for index in range(16):
            x = pack(0, exponent, (index << 19) | rng.getrandbits(19))
            vectors.append((x, 0, seed_recip(x)))
            x = pack(0, exponent, ((index & 7) << 20) | rng.getrandbits(20))
            vectors.append((x, 1, seed_rsqrt(x)))
    return vectors


# --------------------------------------------------------------------------
# main
# --------------------------------------------------------------------------

def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gen_fp32_fma.py FOLDER [SEED]")
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)

    classes = (
        ("special operands", special_operands()),
        ("uniform bits", uniform_bits(rng, 40000)),
        ("uniform exponents", uniform_exponents(rng, 40000)),
        ("near exponents", near_exponents(rng, 80000, 60)),
        ("close exponents", near_exponents(rng, 40000, 3)),
        ("alignment edges", alignment_edges(rng, 20000)),
        ("massive cancellation", massive_cancellation(rng, 30000)),
        ("exact cancellation", exact_cancellation(rng, 10000)),
        ("flush boundary", flush_boundary(rng, 20000)),
        ("overflow boundary", overflow_boundary(rng, 15000)),
        ("rounding ties", rounding_ties(rng, 15000)),
        ("near ties", near_ties(rng, 10000)),
        ("tie-adjacent products", tie_adjacent_products(rng, 10000)),
    )

    lines = []
    tally = {}
    t_seen = [0] * 8
    results = {"NaN": 0, "infinity": 0, "zero": 0, "2^-126 exactly": 0, "2^-126 from below": 0}
    for name, vectors in classes:
        produced = 0
        for a, b, c, t in vectors:
            expected = fma(a, b, c, t)
            lines.append("%08x%08x%08x%02x%08x\n" % (a, b, c, t, expected))
            produced += 1
            t_seen[t] += 1
            tags = classify(a, b, c, t)
            for tag in tags:
                tally[tag] = tally.get(tag, 0) + 1
            if "below 2^-126" in tags and (expected & 0x7FFFFFFF) == MIN_NORMAL:
                results["2^-126 from below"] += 1
            if (expected & 0x7FFFFFFF) > 0x7F800000:
                results["NaN"] += 1
            elif (expected & 0x7FFFFFFF) == 0x7F800000:
                results["infinity"] += 1
            elif (expected & 0x7FFFFFFF) == 0:
                results["zero"] += 1
            elif (expected & 0x7FFFFFFF) == MIN_NORMAL:
                results["2^-126 exactly"] += 1
        print("%-22s %7d" % (name, produced))

    (folder / "fma_vectors.hex").write_text("".join(lines))
    (folder / "fma_count.hex").write_text("%08x\n" % len(lines))
    print("%-22s %7d" % ("fma vectors", len(lines)))
    for tag in sorted(tally):
        print("  %-22s %7d" % (tag, tally[tag]))
    for name in results:
        print("  result %-15s %7d" % (name, results[name]))
    print("  t 0..7 " + " ".join(str(count) for count in t_seen))

    seeds = seed_vectors(rng)
    (folder / "seed_vectors.hex").write_text("".join("%08x%02x%08x\n" % vector for vector in seeds))
    (folder / "seed_count.hex").write_text("%08x\n" % len(seeds))
    print("%-22s %7d" % ("seed vectors", len(seeds)))


if __name__ == "__main__":
    main()
