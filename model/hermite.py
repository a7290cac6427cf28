# ---------------------------------------------------------------------------
# hermite.py : Hermite Coulomb integrals R_TUV and their R bank layout
# ---------------------------------------------------------------------------
"""Bit-exact reference of the Hermite R unit.

Values are Python ints holding IEEE binary32 bit patterns, as in model.fp32.

rank(T, U, V)
    Position of the triple among the triples whose sum N = T+U+V has the same
    parity, in the order of rising N, then falling T, then falling U.

location(T, U, V)
    (bank, row, half) of R_TUV in one R half after the build: bank 0 holds the
    even-N elements and bank 1 the odd-N ones, row is rank // 2 and half is
    rank % 2 (half 0 is bits 31:0).

triples(L)
    Every (T, U, V) with T+U+V <= L, ordered by bank and rank.

build_r(L, pq, g)
    Final level R^(0)_TUV for T+U+V <= L as a dict {(T, U, V): bits}.
    pq = (X_PQ, Y_PQ, Z_PQ) and g = (G_0, ..., G_L), where G_n is the value
    that the Boys unit hands over for order n.  Level n holds R^(n)_TUV for
    T+U+V <= L-n and is built from level n+1, from n = L down to 0, with
    R^(n)_000 = G_n and every other element one fma() with the exact addend
    pre-scale t:

        T > 0:         fma(X_PQ, R^(n+1)_{T-1,U,V}, R^(n+1)_{T-2,U,V}, T-1)
        T = 0, U > 0:  the same along y with Y_PQ and t = U-1
        T = U = 0:     the same along z with Z_PQ and t = V-1

    With t = 0 the addend is +0 and the element T-2 (U-2, V-2) is not read.

bank_image(L, pq, g)
    Expected contents of rows 0 to 47 (region R0) of the two banks of one R
    half after the build, as [bank0, bank1]; each bank is a list of 48 rows
    and each row a list [half0, half1].  A word that holds no element of
    R^(0) is None.

Running the module checks the ranks and compares build_r with the same
recursion in double precision.
"""

from model.fp32 import fma, from_float, to_float

MAX_L = 8
R0_ROWS = 48


def _direction(T, U, V):
    """Axis (0, 1, 2) along which the element is built."""
    if T > 0:
        return 0
    if U > 0:
        return 1
    return 2


def _same_parity_count(N):
    """Number of triples whose sum is below N and has the parity of N."""
    return sum((m + 1) * (m + 2) // 2 for m in range(N % 2, N, 2))


def rank(T, U, V):
    N = T + U + V
    return _same_parity_count(N) + (N - T) * (N - T + 1) // 2 + (N - T - U)


def location(T, U, V):
    position = rank(T, U, V)
    return (T + U + V) % 2, position // 2, position % 2


def triples(L):
    found = []
    for N in range(L + 1):
        for T in range(N, -1, -1):
            for U in range(N - T, -1, -1):
                found.append((T, U, N - T - U))
    found.sort(key=lambda triple: (sum(triple) % 2, rank(*triple)))
    return found


def _level(previous, M, pq, g_n, step):
    """Level with maximum sum M from the level above it."""
    level = {(0, 0, 0): g_n}
    for N in range(1, M + 1):
        for T in range(N, -1, -1):
            for U in range(N - T, -1, -1):
                triple = (T, U, N - T - U)
                axis = _direction(*triple)
                first = list(triple)
                first[axis] -= 1
                second = list(first)
                second[axis] -= 1
                scale = triple[axis] - 1
                addend = previous[tuple(second)] if scale > 0 else 0
                level[triple] = step(pq[axis], previous[tuple(first)], addend, scale)
    return level


def build_r(L, pq, g):
    if not 0 <= L <= MAX_L:
        raise ValueError("L must lie in 0..8")
    if len(g) < L + 1:
        raise ValueError("g needs G_0 to G_L")
    level = {(0, 0, 0): g[L]}
    for n in range(L - 1, -1, -1):
        level = _level(level, L - n, pq, g[n], fma)
    return level


def bank_image(L, pq, g):
    values = build_r(L, pq, g)
    banks = [[[None, None] for _ in range(R0_ROWS)] for _ in range(2)]
    for triple, bits in values.items():
        bank, row, half = location(*triple)
        banks[bank][row][half] = bits
    return banks


# ---------------------------------------------------------------------------
# Self-check
# ---------------------------------------------------------------------------

def _double_step(x, first, second, scale):
    return x * first + scale * second


def _check():
    import random

    for N in range(MAX_L + 1):
        ranks = [rank(T, U, N - T - U)
                 for T in range(N, -1, -1) for U in range(N - T, -1, -1)]
        start = _same_parity_count(N)
        assert ranks == list(range(start, start + len(ranks)))
    assert max(location(*t)[1] for t in triples(MAX_L)) == R0_ROWS - 1
    assert max(location(*t)[1] for t in triples(MAX_L - 1)) == 34

    generator = random.Random(1)
    worst = 0.0
    for trial in range(200):
        L = trial % (MAX_L + 1)
        pq_float = [generator.uniform(-3.0, 3.0) for _ in range(3)]
        g_float = [generator.uniform(0.1, 1.0) * (-1.5) ** n for n in range(L + 1)]
        pq = [from_float(value) for value in pq_float]
        g = [from_float(value) for value in g_float]
        exact_pq = [to_float(bits) for bits in pq]
        exact_g = [to_float(bits) for bits in g]
        level = {(0, 0, 0): exact_g[L]}
        for n in range(L - 1, -1, -1):
            level = _level(level, L - n, exact_pq, exact_g[n], _double_step)
        result = build_r(L, pq, g)
        scale = max(abs(value) for value in level.values())
        for triple, value in level.items():
            worst = max(worst, abs(to_float(result[triple]) - value) / scale)
    print("ranks and layout agree; largest error relative to the largest "
          "element %.2e over 200 random builds" % worst)


if __name__ == "__main__":
    _check()
