# ---------------------------------------------------------------------------
# check_boys.py : accuracy and range of the Boys unit model
# ---------------------------------------------------------------------------
"""Compares model.boys against mpmath and reports:

- the worst relative error of G_n for each path and L, over a sweep of T
  from 0 to 1e6 with random exponents, grid points, midpoints and T near 40
- the truncation error of the two methods alone, in exact arithmetic
- the smallest and largest magnitude of every intermediate value over the
  corners of the stated exponent and distance ranges

Run as python3 -m model.check_boys [--quick]."""

import random
import sys

import mpmath

from model.boys import (Record, boys_trace, is_asymptotic, pack_record,
                        GRID_POINTS)
from model.boys_table import table_words, boys_exact, GRID_STEP
from model.fp32 import from_float, to_float, fma, ONE
from model.fpmath import recip

mpmath.mp.dps = 40

TWO_PI_52 = 2 * mpmath.pi ** mpmath.mpf(2.5)
SHELLS_FOR_L = (0x00, 0x01, 0x05, 0x15, 0x55, 0x56, 0x5A, 0x6A, 0xAA)
SMALLEST_NORMAL = 2.0 ** -126
LARGEST_FINITE = (2 - 2.0 ** -23) * 2.0 ** 127
EXACT_ZEROS = ("r2", "T", "multipliers", "minus_delta")
SCALED_BY_COEF = ("c1", "c3", "powers", "w_top", "w", "x", "g", "prefactor", "scaled")


def exact(bits):
    return mpmath.mpf(to_float(bits))


def make_record(exponents, centre_p, centre_q, coef, shells):
    """S1 record as pair setup would form it: p = a + b rounded, inv_p = recip(p)."""
    fa, fb, fc, fd = (from_float(z) for z in exponents)
    p = fma(fa, ONE, fb)
    q = fma(fc, ONE, fd)
    return Record(coef=from_float(coef), p=p, q=q, inv_p=recip(p),
                  inv_q=recip(q), P=tuple(from_float(x) for x in centre_p),
                  Q=tuple(from_float(x) for x in centre_q), shells=shells)


def boys_reference(n, t_value):
    """F_n(T) to the working precision."""
    if t_value == 0:
        return mpmath.mpf(1) / (2 * n + 1)
    half = n + mpmath.mpf(0.5)
    return mpmath.gammainc(half, 0, t_value) / (2 * t_value ** half)


def reference(record, top):
    """Exact G_n, n = 0..top, of the record's FP32 inputs."""
    p, q = exact(record.p), exact(record.q)
    r2 = sum((exact(record.P[k]) - exact(record.Q[k])) ** 2 for k in range(3))
    alpha = p * q / (p + q)
    t_value = alpha * r2
    prefactor = exact(record.coef) * TWO_PI_52 / (p * q * mpmath.sqrt(p + q))
    return t_value, [prefactor * (-2 * alpha) ** n * boys_reference(n, t_value)
                     for n in range(top + 1)]


def record_for(t_target, rng):
    """A record with T close to t_target, exponents 0.05..100, |PQ| <= 138."""
    low = max(0.05, t_target / 19000.0)
    exponents = [rng.uniform(low, 100.0) for _ in range(4)]
    p = exponents[0] + exponents[1]
    q = exponents[2] + exponents[3]
    alpha = p * q / (p + q)
    distance = (t_target / alpha) ** 0.5
    direction = [rng.gauss(0, 1) for _ in range(3)]
    norm = sum(x * x for x in direction) ** 0.5
    centre_p = [rng.uniform(-20, 20) for _ in range(3)]
    centre_q = [centre_p[k] - distance * direction[k] / norm for k in range(3)]
    coef = rng.uniform(0.5, 2.0)
    return exponents, centre_p, centre_q, coef


def sweep_targets(quick):
    """Values of T: log sweep, grid points, midpoints and the switch at 40."""
    count = 300 if quick else 2000
    targets = [0.0]
    targets += [10 ** (-6 + 12 * k / count) for k in range(count + 1)]
    step = 4 if quick else 1
    targets += [0.3125 * i for i in range(0, GRID_POINTS, step)]
    targets += [0.3125 * (i + 0.5) for i in range(0, GRID_POINTS, step)]
    targets += [39.8, 39.9, 39.99, 39.9999, 40.0, 40.0001, 40.01, 40.5, 41.0]
    targets += [1.0e5, 1.25e5, 1.0e6]
    return targets


def accuracy(quick):
    rng = random.Random(7)
    words = table_words()
    worst = {}
    for t_target in sweep_targets(quick):
        exponents, centre_p, centre_q, coef = record_for(t_target, rng)
        base = make_record(exponents, centre_p, centre_q, coef, 0)
        t_exact, ref = reference(base, 8)
        for top, shells in enumerate(SHELLS_FOR_L):
            record = base._replace(shells=shells)
            g, _, trace = boys_trace(record, words)
            path = trace["path"]
            for n in range(top + 1):
                error = abs((exact(g[n]) - ref[n]) / ref[n])
                key = (path, top)
                if key not in worst or error > worst[key][0]:
                    worst[key] = (float(error), n, float(t_exact))
    print("Worst relative error of G_n against mpmath")
    print(f"{'path':<11} {'L':>2} {'rel. error':>11} {'n':>2} {'at T':>12}")
    for key in sorted(worst):
        error, n, t_value = worst[key]
        print(f"{key[0]:<11} {key[1]:>2} {error:11.3e} {n:>2} {t_value:12.5g}")
    for path in ("taylor", "asymptotic"):
        overall = max(v[0] for k, v in worst.items() if k[0] == path)
        print(f"worst {path}: {overall:.3e} ({overall * 2 ** 24:.1f} x 2^-24)")
    return worst


def method_error():
    """Truncation of the 7-term Taylor sum and of the asymptotic form."""
    worst_taylor = 0
    worst_asymptotic = 0
    with mpmath.workdps(40):
        for top in range(9):
            # Taylor: largest offset, 0.15625 inside, 0.3125 at the clamp
            for t_value, i in ((0.15625, 0), (5.15625, 16), (20.15625, 64),
                               (39.84375, 127), (39.999999, 127)):
                t_value = mpmath.mpf(t_value)
                delta = t_value - GRID_STEP * i
                total = 0
                for k in range(7):
                    total += (boys_exact(top + k, GRID_STEP * i)
                              * (-delta) ** k / mpmath.factorial(k))
                truth = boys_exact(top, t_value)
                worst_taylor = max(worst_taylor, abs(total / truth - 1))
            for t_value in (40, 45, 60, 100):
                t_value = mpmath.mpf(t_value)
                form = (mpmath.gamma(top + mpmath.mpf(0.5))
                        / (2 * t_value ** (top + mpmath.mpf(0.5))))
                truth = boys_reference(top, t_value)
                worst_asymptotic = max(worst_asymptotic, abs(form / truth - 1))
    print(f"Taylor truncation, 7 terms, |delta| <= 0.3125: {float(worst_taylor):.3e}")
    print(f"asymptotic form, T >= 40, n <= 8:             {float(worst_asymptotic):.3e}")


def ranges(low, high, distance):
    """Extreme magnitudes of the intermediates over the corners of a box,
    apart for the values that scale with coef and for the others."""
    words = table_words()
    extremes = {True: [float("inf"), "", 0.0, ""], False: [float("inf"), "", 0.0, ""]}
    corners = []
    for za in (low, high):
        for zb in (low, high):
            for zc in (low, high):
                for zd in (low, high):
                    corners.append((za, zb, zc, zd))
    lengths = [0.0, 1e-3, 0.1, 1.0, 3.0, 10.0, 30.0, distance / 2, distance]
    for exponents in corners:
        for length in lengths:
            record = make_record(exponents, (0.0, 0.0, 0.0), (length, 0.0, 0.0),
                                 1.0, SHELLS_FOR_L[8])
            g, _, trace = boys_trace(record, words)
            values = dict(trace)
            values["g"] = g
            for name, value in values.items():
                if name in ("L", "path", "i"):
                    continue
                items = value if isinstance(value, list) else [value]
                for bits in items:
                    magnitude = abs(to_float(bits))
                    # exact zeros of a zero distance or of T on a grid point
                    if magnitude == 0 and name in EXACT_ZEROS:
                        continue
                    entry = extremes[name in SCALED_BY_COEF]
                    where = f"{name} at exponents {exponents[0]}..{exponents[3]}, |PQ| {length}"
                    if magnitude < entry[0]:
                        entry[0], entry[1] = magnitude, where
                    if magnitude > entry[2]:
                        entry[2], entry[3] = magnitude, where
    print(f"Exponents {low}..{high}, |PQ| <= {distance} bohr, coef 1, L = 8")
    for scaled, label in ((False, "independent of coef"), (True, "proportional to coef")):
        entry = extremes[scaled]
        print(f"  {label}: {entry[0]:.3e} ({entry[1]}) to {entry[2]:.3e} ({entry[3]})")
    entry = extremes[True]
    print(f"  normal for {SMALLEST_NORMAL / entry[0]:.1e} <= |coef| <= {LARGEST_FINITE / entry[2]:.1e}")


def main():
    quick = "--quick" in sys.argv
    accuracy(quick)
    method_error()
    ranges(0.01, 1000.0, 100.0)
    ranges(0.05, 100.0, 140.0)


if __name__ == "__main__":
    main()
