# ---------------------------------------------------------------------------
# check_eri.py : accuracy of the FP32 model against double precision
# ---------------------------------------------------------------------------
"""Compares model.eri.quartet with a float64 McMurchie-Davidson evaluation
(Boys values from mpmath) over random quartets, and checks the bra-ket
symmetry (ab|cd) = (cd|ab) of the float64 reference itself.

    python3 -m model.check_eri [COUNT] [SEED]

Prints the worst error relative to the largest integral of each quartet, or
to FLOOR where the whole quartet is smaller, since FP32 flushes such values,
and exits 1 when it exceeds the bound stated in the specification."""

import math
import random
import sys

import mpmath

from model import eri, boys_table
from model.fp32 import to_float

COMPONENTS = (
    [(0, 0, 0)],
    [(1, 0, 0), (0, 1, 0), (0, 0, 1)],
    [(2, 0, 0), (1, 1, 0), (1, 0, 1), (0, 2, 0), (0, 1, 1), (0, 0, 2)],
)
BOUND = 1.0e-5
FLOOR = 1.0e-30


def hermite_e(i, j, t, q_ab, a, b):
    """E_t^{ij} by the standard recurrence, in float64."""
    p = a + b
    mu = a * b / p
    if t < 0 or t > i + j:
        return 0.0
    if i == 0 and j == 0:
        return math.exp(-mu * q_ab * q_ab)
    if j == 0:
        x_pa = -b * q_ab / p
        return (hermite_e(i - 1, j, t - 1, q_ab, a, b) / (2 * p)
                + x_pa * hermite_e(i - 1, j, t, q_ab, a, b)
                + (t + 1) * hermite_e(i - 1, j, t + 1, q_ab, a, b))
    x_pb = a * q_ab / p
    return (hermite_e(i, j - 1, t - 1, q_ab, a, b) / (2 * p)
            + x_pb * hermite_e(i, j - 1, t, q_ab, a, b)
            + (t + 1) * hermite_e(i, j - 1, t + 1, q_ab, a, b))


def boys_f(n, t_value):
    if t_value < 1e-15:
        return 1.0 / (2 * n + 1)
    return float(mpmath.gammainc(n + 0.5, 0, t_value) / (2 * mpmath.power(t_value, n + 0.5)))


def hermite_r(t, u, v, n, alpha, pq, cache):
    key = (t, u, v, n)
    if key in cache:
        return cache[key]
    if t < 0 or u < 0 or v < 0:
        return 0.0
    if t == 0 and u == 0 and v == 0:
        t_value = alpha * sum(x * x for x in pq)
        value = (-2 * alpha) ** n * boys_f(n, t_value)
    elif t > 0:
        value = ((t - 1) * hermite_r(t - 2, u, v, n + 1, alpha, pq, cache)
                 + pq[0] * hermite_r(t - 1, u, v, n + 1, alpha, pq, cache))
    elif u > 0:
        value = ((u - 1) * hermite_r(t, u - 2, v, n + 1, alpha, pq, cache)
                 + pq[1] * hermite_r(t, u - 1, v, n + 1, alpha, pq, cache))
    else:
        value = ((v - 1) * hermite_r(t, u, v - 2, n + 1, alpha, pq, cache)
                 + pq[2] * hermite_r(t, u, v - 1, n + 1, alpha, pq, cache))
    cache[key] = value
    return value


def reference(shells, exps, centres, coef):
    """Every (ab|cd) in float64, in the stream order of the engine."""
    a, b, c, d = exps
    A, B, C, D = centres
    p = a + b
    q = c + d
    P = [(a * A[k] + b * B[k]) / p for k in range(3)]
    Q = [(c * C[k] + d * D[k]) / q for k in range(3)]
    alpha = p * q / (p + q)
    pq = [P[k] - Q[k] for k in range(3)]
    prefactor = coef * 2 * math.pi ** 2.5 / (p * q * math.sqrt(p + q))
    cache = {}
    bra = [(ca, cb) for ca in COMPONENTS[shells[0]] for cb in COMPONENTS[shells[1]]]
    ket = [(cc, cd) for cc in COMPONENTS[shells[2]] for cd in COMPONENTS[shells[3]]]

    def integral(pair_ab, pair_cd):
        (ca, cb), (cc, cd) = pair_ab, pair_cd
        total = 0.0
        for t in range(ca[0] + cb[0] + 1):
            for u in range(ca[1] + cb[1] + 1):
                for v in range(ca[2] + cb[2] + 1):
                    e_ab = (hermite_e(ca[0], cb[0], t, A[0] - B[0], a, b)
                            * hermite_e(ca[1], cb[1], u, A[1] - B[1], a, b)
                            * hermite_e(ca[2], cb[2], v, A[2] - B[2], a, b))
                    for tau in range(cc[0] + cd[0] + 1):
                        for nu in range(cc[1] + cd[1] + 1):
                            for phi in range(cc[2] + cd[2] + 1):
                                e_cd = (hermite_e(cc[0], cd[0], tau, C[0] - D[0], c, d)
                                        * hermite_e(cc[1], cd[1], nu, C[1] - D[1], c, d)
                                        * hermite_e(cc[2], cd[2], phi, C[2] - D[2], c, d))
                                sign = -1.0 if (tau + nu + phi) % 2 else 1.0
                                total += e_ab * sign * e_cd * hermite_r(
                                    t + tau, u + nu, v + phi, 0, alpha, pq, cache)
        return prefactor * total

    n_ab = len(bra)
    n_cd = len(ket)
    out = [0.0] * (n_ab * n_cd)
    for cd_index in range(n_cd):
        group = cd_index // 2
        last_single = (n_cd % 2 == 1) and cd_index == n_cd - 1
        for ab_index in range(n_ab):
            if last_single:
                k = 2 * n_ab * group + ab_index
            else:
                k = 2 * n_ab * group + 2 * ab_index + cd_index % 2
            out[k] = integral(bra[ab_index], ket[cd_index])
    return out


def random_quartet(rng):
    shells = tuple(rng.randint(0, 2) for _ in range(4))
    exps = tuple(math.exp(rng.uniform(math.log(0.1), math.log(50.0))) for _ in range(4))
    centres = [tuple(rng.uniform(-2.0, 2.0) for _ in range(3)) for _ in range(4)]
    return shells, exps, centres, rng.uniform(0.5, 2.0)


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 40
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    table = boys_table.table_words()
    worst = 0.0
    for _ in range(count):
        shells, exps, centres, coef = random_quartet(rng)
        desc = eri.descriptor(shells, exps, centres, coef)
        model = [to_float(word) for word in eri.quartet(desc, table)]
        exact = reference(shells, exps, centres, coef)
        scale = max(max(abs(value) for value in exact), FLOOR)
        error = max(abs(m - e) for m, e in zip(model, exact)) / scale
        worst = max(worst, error)

    # bra-ket symmetry of the float64 reference
    shells, exps, centres, coef = (1, 2, 2, 1), (0.7, 1.9, 0.4, 3.0), \
        [(0.0, 0.1, 0.2), (0.9, -0.3, 0.0), (-0.5, 0.4, 1.1), (0.3, 0.3, -0.6)], 1.0
    forward = reference(shells, exps, centres, coef)
    swapped = reference(shells[2:] + shells[:2], exps[2:] + exps[:2], centres[2:] + centres[:2], coef)
    symmetry = abs(sum(map(abs, forward)) - sum(map(abs, swapped))) / sum(map(abs, forward))

    print(f"quartets {count}  worst relative error {worst:.3e}  bound {BOUND:.1e}  "
          f"symmetry residual {symmetry:.1e}")
    if worst > BOUND or symmetry > 1e-12:
        print("ACCURACY FAIL")
        sys.exit(1)
    print("ACCURACY PASS")


if __name__ == "__main__":
    main()
