# ---------------------------------------------------------------------------
# contract.py : bit-exact contraction and result beat packing
# ---------------------------------------------------------------------------
"""Reference for the contraction stage (S3) of one primitive quartet.

contract(shells, bra_words, ket_words, r0_dict)
    shells     (la, lb, lc, ld), each 0 (s), 1 (p) or 2 (d)
    bra_words  E products of the bra pair as FP32 bit patterns, in E buffer
               order (component pair (i_a, i_b) with i_a outer, then t, u, v
               with v fastest), exactly pair_word_count(la, lb) words
    ket_words  the same for the ket pair, stored without the ket sign
    r0_dict    R^(0) as {(T, U, V): bits} for every T+U+V <= la+lb+lc+ld
    returns    the n_ab * n_cd integrals as bit patterns, in stream order

    Each W_tuv(cd) and each (ab|cd) is a sum that starts from +0 and adds
    its terms in E buffer order with one fma() each.  Odd ket terms enter
    with their sign bit inverted.

beats(results)
    returns the result beats as 128-bit ints, four results a beat with the
    first in bits 31:0 and the unused words of the last beat zero.
"""

import random

from model.fp32 import fma, from_float, to_float

SIGN = 0x80000000

# Cartesian components in stream order
COMPONENTS = (
    ((0, 0, 0),),
    ((1, 0, 0), (0, 1, 0), (0, 0, 1)),
    ((2, 0, 0), (1, 1, 0), (1, 0, 1), (0, 2, 0), (0, 1, 1), (0, 0, 2)),
)


def components(shell):
    return COMPONENTS[min(shell, 2)]


def pair_limits(la, lb):
    """Per component pair, the largest t, u and v of its E products."""
    return [(a[0] + b[0], a[1] + b[1], a[2] + b[2])
            for a in components(la) for b in components(lb)]


def pair_terms(la, lb):
    """Per component pair, its (t, u, v) terms in E buffer order."""
    terms = []
    for tx, uy, vz in pair_limits(la, lb):
        terms.append([(t, u, v)
                      for t in range(tx + 1)
                      for u in range(uy + 1)
                      for v in range(vz + 1)])
    return terms


def pair_word_count(la, lb):
    return sum(len(terms) for terms in pair_terms(la, lb))


def hermite_triples(top):
    """Every (t, u, v) with t+u+v <= top."""
    return [(t, u, n - t - u)
            for n in range(top + 1)
            for t in range(n, -1, -1)
            for u in range(n - t, -1, -1)]


def rank(t, u, v):
    """Word index of (t, u, v) among the triples of its parity."""
    n = t + u + v
    smaller = sum((m + 1) * (m + 2) // 2 for m in range(n % 2, n, 2))
    return smaller + (n - t) * (n - t + 1) // 2 + (n - t - u)


def stream_order(n_ab, n_cd):
    """(ab, cd) of each integral in stream order."""
    order = []
    for group in range((n_cd + 1) // 2):
        members = [cd for cd in (2 * group, 2 * group + 1) if cd < n_cd]
        for ab in range(n_ab):
            for cd in members:
                order.append((ab, cd))
    return order


def contract(shells, bra_words, ket_words, r0_dict):
    la, lb, lc, ld = (min(shell, 2) for shell in shells)
    bra_terms = pair_terms(la, lb)
    ket_terms = pair_terms(lc, ld)
    if len(bra_words) != sum(map(len, bra_terms)):
        raise ValueError("bra word count does not match the shells")
    if len(ket_words) != sum(map(len, ket_terms)):
        raise ValueError("ket word count does not match the shells")
    targets = hermite_triples(la + lb)

    # step 1: W_tuv(cd)
    w_table = []
    base = 0
    for terms in ket_terms:
        w_cd = {}
        for t, u, v in targets:
            acc = 0
            for offset, (tau, nu, phi) in enumerate(terms):
                e_word = ket_words[base + offset]
                if (tau + nu + phi) % 2:
                    e_word ^= SIGN
                acc = fma(e_word, r0_dict[(t + tau, u + nu, v + phi)], acc)
            w_cd[(t, u, v)] = acc
        w_table.append(w_cd)
        base += len(terms)

    # step 2: (ab|cd)
    bra_base = []
    base = 0
    for terms in bra_terms:
        bra_base.append(base)
        base += len(terms)

    results = []
    for ab, cd in stream_order(len(bra_terms), len(ket_terms)):
        acc = 0
        for offset, tuv in enumerate(bra_terms[ab]):
            acc = fma(bra_words[bra_base[ab] + offset], w_table[cd][tuv], acc)
        results.append(acc)
    return results


def beats(results):
    packed = []
    for first in range(0, len(results), 4):
        beat = 0
        for position, word in enumerate(results[first:first + 4]):
            beat |= (word & 0xFFFFFFFF) << (32 * position)
        packed.append(beat)
    return packed


def multiply_accumulate_count(shells):
    la, lb, lc, ld = (min(shell, 2) for shell in shells)
    bra_words = pair_word_count(la, lb)
    ket_words = pair_word_count(lc, ld)
    n_cd = len(pair_limits(lc, ld))
    return len(hermite_triples(la + lb)) * ket_words + n_cd * bra_words


# ===========================================================================
# Self-check against double precision
# ===========================================================================

def _reference(shells, bra_words, ket_words, r0_dict):
    la, lb, lc, ld = shells
    bra_terms = pair_terms(la, lb)
    ket_terms = pair_terms(lc, ld)
    values = []
    bra_base = [sum(map(len, bra_terms[:ab])) for ab in range(len(bra_terms))]
    ket_base = [sum(map(len, ket_terms[:cd])) for cd in range(len(ket_terms))]
    for ab, cd in stream_order(len(bra_terms), len(ket_terms)):
        total = 0.0
        for i, (t, u, v) in enumerate(bra_terms[ab]):
            for k, (tau, nu, phi) in enumerate(ket_terms[cd]):
                sign = -1.0 if (tau + nu + phi) % 2 else 1.0
                total += (to_float(bra_words[bra_base[ab] + i])
                          * sign * to_float(ket_words[ket_base[cd] + k])
                          * to_float(r0_dict[(t + tau, u + nu, v + phi)]))
        values.append(total)
    return values


def main():
    rng = random.Random(1)
    for shells in ((0, 0, 0, 0), (1, 0, 1, 0), (1, 1, 1, 1), (2, 1, 2, 2), (2, 2, 2, 2)):
        la, lb, lc, ld = shells
        bra = [from_float(rng.uniform(-1.0, 1.0)) for _ in range(pair_word_count(la, lb))]
        ket = [from_float(rng.uniform(-1.0, 1.0)) for _ in range(pair_word_count(lc, ld))]
        r0 = {tuv: from_float(rng.uniform(-1.0, 1.0)) for tuv in hermite_triples(sum(shells))}
        results = contract(shells, bra, ket, r0)
        expected = _reference(shells, bra, ket, r0)
        worst = max(abs(to_float(got) - want) / (1.0 + abs(want))
                    for got, want in zip(results, expected))
        print("(%d%d|%d%d)  %5d integrals  %3d beats  %6d multiply-accumulates  "
              "largest deviation %.1e"
              % (la, lb, lc, ld, len(results), len(beats(results)),
                 multiply_accumulate_count(shells), worst))
        if worst > 1e-4:
            raise SystemExit("contraction disagrees with double precision")
    if [rank(*tuv) for tuv in hermite_triples(8) if sum(tuv) % 2 == 0] != list(range(95)):
        raise SystemExit("rank order broken")
    if [rank(*tuv) for tuv in hermite_triples(8) if sum(tuv) % 2 == 1] != list(range(70)):
        raise SystemExit("rank order broken")
    print("model.contract: self-check passed")


if __name__ == "__main__":
    main()
