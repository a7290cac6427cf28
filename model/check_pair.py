# ---------------------------------------------------------------------------
# check_pair.py : pair setup against a double-precision evaluation
# ---------------------------------------------------------------------------
"""Runs random pairs through model.pair and through the same formulas in
float64, and prints the worst relative errors of the E words.

Usage: python3 -m model.check_pair [pairs] [seed]
"""

import math
import random
import sys

from model.fp32 import from_float, to_float
from model.pair import COMPONENTS, pair_terms


def pair_double(e1, e2, centre1, centre2, l1, l2):
    p = e1 + e2
    mu = e1 * e2 / p
    h = 0.5 / p
    tables = []
    for d in range(3):
        x_ab = centre1[d] - centre2[d]
        x_pa = -e2 / p * x_ab
        x_pb = e1 / p * x_ab
        table = {(0, 0): [math.exp(-mu * x_ab * x_ab)]}
        for i in range(l1 + 1):
            for j in range(l2 + 1):
                if (i, j) == (0, 0):
                    continue
                if j == 0:
                    old, x = table[(i - 1, 0)], x_pa
                else:
                    old, x = table[(i, j - 1)], x_pb
                n = len(old) - 1
                new = []
                for t in range(n + 2):
                    value = 0.0
                    if t >= 1:
                        value += h * old[t - 1]
                    if t <= n:
                        value += x * old[t]
                    if t + 1 <= n:
                        value += (t + 1) * old[t + 1]
                    new.append(value)
                table[(i, j)] = new
        tables.append(table)
    words = []
    for first in COMPONENTS[l1]:
        for second in COMPONENTS[l2]:
            ex = tables[0][(first[0], second[0])]
            ey = tables[1][(first[1], second[1])]
            ez = tables[2][(first[2], second[2])]
            for value_x in ex:
                for value_y in ey:
                    for value_z in ez:
                        words.append(value_x * value_y * value_z)
    return words


def random_pair(rng):
    exponents = [10 ** rng.uniform(-1.5, 4.0) for _ in range(2)]
    centres = [[rng.uniform(-4.0, 4.0) for _ in range(3)] for _ in range(2)]
    # quantize to FP32 so that both evaluations see the same inputs
    exponents = [to_float(from_float(value)) for value in exponents]
    centres = [[to_float(from_float(value)) for value in centre] for centre in centres]
    shells = (rng.randrange(3), rng.randrange(3))
    return exponents, centres, shells


def main():
    pairs = int(sys.argv[1]) if len(sys.argv) > 1 else 400
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    worst_norm = 0.0
    worst_element = 0.0
    compared = 0
    for _ in range(pairs):
        (e1, e2), (c1, c2), (l1, l2) = random_pair(rng)
        model = pair_terms(from_float(e1), from_float(e2),
                           [from_float(v) for v in c1], [from_float(v) for v in c2], l1, l2)
        reference = pair_double(e1, e2, c1, c2, l1, l2)
        largest = max(abs(value) for value in reference)
        if largest < 1e-30:
            continue
        for bits, exact in zip(model["words"], reference):
            value = to_float(bits)
            worst_norm = max(worst_norm, abs(value - exact) / largest)
            if abs(exact) >= 1e-3 * largest and abs(exact) > 1e-30:
                worst_element = max(worst_element, abs(value - exact) / abs(exact))
                compared += 1
    print("pairs", pairs, "words compared", compared)
    print("worst error relative to the pair's largest word %.3e" % worst_norm)
    print("worst relative error of words above 1e-3 of the largest %.3e" % worst_element)


if __name__ == "__main__":
    main()
