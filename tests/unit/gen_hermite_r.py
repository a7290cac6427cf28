# ==========================================================================
# gen_hermite_r.py : test cases for hermite_r
# ==========================================================================
"""Writes hermite_cases.hex and hermite_count.hex into the folder named on
the command line (an optional second argument seeds the draw).

Each case is 211 lines of 8 hex digits:
  0        L in bits 3:0, R half in bit 4
  1-3      X_PQ, Y_PQ, Z_PQ
  4-12     G_0 to G_8 (words above G_L hold junk that must stay unused)
  13-204   expected R0 image, bank 0 rows 0-47 then bank 1, half 0 first
  205-210  mask of the defined words among those 192, word i in bit i % 32
           of line 205 + i / 32
"""

import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

import mpmath  # noqa: E402

from model.fp32 import from_float  # noqa: E402
from model.hermite import bank_image  # noqa: E402

WORDS_PER_CASE = 211
RUNS_PER_L_AND_HALF = 10


def boys(n, t):
    """F_n(t) in double precision."""
    if t < 1e-12:
        return 1.0 / (2 * n + 1)
    value = mpmath.gammainc(n + 0.5, 0, t) / (2 * mpmath.power(t, n + 0.5))
    return float(value)


def realistic(rng, L):
    """PQ and G_n = prefactor (-2 alpha)^n F_n(T) of a primitive quartet."""
    p = math.exp(rng.uniform(math.log(0.2), math.log(200.0)))
    q = math.exp(rng.uniform(math.log(0.2), math.log(200.0)))
    alpha = p * q / (p + q)
    distance = rng.choice((0.0, rng.uniform(0.0, 1.0), rng.uniform(0.0, 6.0)))
    direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
    norm = math.sqrt(sum(x * x for x in direction)) or 1.0
    pq = [distance * x / norm for x in direction]
    t = alpha * distance * distance
    prefactor = 2.0 * math.pi ** 2.5 / (p * q * math.sqrt(p + q))
    g = [prefactor * (-2.0 * alpha) ** n * boys(n, t) for n in range(L + 1)]
    return pq, g


def random_word(rng):
    """Any finite value, tiny and huge ones included, either sign."""
    sign = rng.getrandbits(1) << 31
    exponent = rng.choice((rng.randint(1, 254), rng.randint(1, 30), rng.randint(100, 150)))
    return sign | (exponent << 23) | rng.getrandbits(23)


def draw(rng, L, kind):
    if kind == "realistic":
        pq, g = realistic(rng, L)
        return [from_float(x) for x in pq], [from_float(x) for x in g]
    if kind == "tiny":
        pq = [from_float(rng.uniform(-1.0, 1.0) * 1e-15) for _ in range(3)]
        g = [from_float(rng.uniform(-1.0, 1.0) * 1e-25) for _ in range(L + 1)]
        return pq, g
    if kind == "signed":
        pq = [from_float(rng.uniform(-4.0, 4.0)) for _ in range(3)]
        g = [from_float(rng.uniform(-2.0, 2.0)) for _ in range(L + 1)]
        return pq, g
    if kind == "zero":
        pq = [0, 0x80000000, from_float(rng.uniform(-2.0, 2.0))]
        rng.shuffle(pq)
        g = [from_float(rng.uniform(-2.0, 2.0)) for _ in range(L + 1)]
        return pq, g
    pq = [random_word(rng) for _ in range(3)]
    g = [random_word(rng) for _ in range(L + 1)]
    return pq, g


KINDS = ("realistic", "realistic", "realistic", "realistic", "signed",
         "signed", "tiny", "zero", "wide", "wide")


def case_words(rng, L, half, kind):
    pq, g = draw(rng, L, kind)
    g_words = g + [rng.getrandbits(32) for _ in range(9 - len(g))]
    image = bank_image(L, pq, g)
    expected = []
    mask = 0
    for bank in range(2):
        for row in range(48):
            for word in range(2):
                value = image[bank][row][word]
                if value is not None:
                    mask |= 1 << len(expected)
                expected.append(value if value is not None else 0)
    words = [L | (half << 4)] + pq + g_words + expected
    words += [(mask >> (32 * i)) & 0xFFFFFFFF for i in range(6)]
    assert len(words) == WORDS_PER_CASE
    return words


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gen_hermite_r.py FOLDER [SEED]")
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    cases = []
    for L in range(9):
        for half in range(2):
            for run in range(RUNS_PER_L_AND_HALF):
                cases.append((L, half, KINDS[run % len(KINDS)]))
    rng.shuffle(cases)
    lines = []
    for L, half, kind in cases:
        lines += ["%08x" % word for word in case_words(rng, L, half, kind)]
    (folder / "hermite_cases.hex").write_text("\n".join(lines) + "\n")
    (folder / "hermite_count.hex").write_text("%08x\n" % len(cases))
    print("%d cases written to %s" % (len(cases), folder))


if __name__ == "__main__":
    main()
