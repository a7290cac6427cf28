# ---------------------------------------------------------------------------
# pair.py : bit-exact pair setup, Gaussian products and E coefficients
# ---------------------------------------------------------------------------
"""Values are Python ints holding IEEE binary32 bit patterns, as in fp32.

pair_setup(desc_words) takes the 24 words of a quartet descriptor (beat 0
words 0 to 7, then beat 1, then beat 2) and returns (bra_words, ket_words,
record).  bra_words and ket_words are the E_tuv products in E buffer order,
from word 0, without the ket sign.  record is a dict with the keys coef, p,
q, inv_p, inv_q, P (three words), Q (three words) and shells (la, lb, lc, ld,
with 3 read as 2).  record_bits(record) packs it as the 360-bit record of
the S1 stage.

pair_terms(e1, e2, centre1, centre2, l1, l2) gives the same for one pair:
a dict with p, inv_p, centre, h, x_pa, x_pb, e00, tables and words.
tables[d][(i, j)] is the list E_t^{ij} for t = 0 to i + j in direction d.

Every value is formed by the fma() steps below and nothing else, so the
order of the steps in hardware is free but the steps themselves are not.
"""

from model.fp32 import fma, mul, neg, ONE
from model.fpmath import recip, exp_neg, HALF

# Cartesian components in stream order, per angular momentum
COMPONENTS = (
    ((0, 0, 0),),
    ((1, 0, 0), (0, 1, 0), (0, 0, 1)),
    ((2, 0, 0), (1, 1, 0), (1, 0, 1), (0, 2, 0), (0, 1, 1), (0, 0, 2)),
)


def shells(shell_word):
    """la, lb, lc, ld from the shell word, with 3 read as 2."""
    values = []
    for index in range(4):
        value = (shell_word >> (2 * index)) & 3
        values.append(2 if value == 3 else value)
    return tuple(values)


def gaussian_product(e1, e2, centre1, centre2):
    """p, 1/p, 1/(2p), P, X_PA, X_PB and E_0^{00} of one pair."""
    p = fma(e1, ONE, e2)
    inv_p = recip(p)
    weight2 = mul(e2, inv_p)
    weight1 = mul(e1, inv_p)
    h = mul(inv_p, HALF)
    mu = mul(mul(e1, e2), inv_p)
    centre, x_pa, x_pb, e00 = [], [], [], []
    for d in range(3):
        x_ab = fma(centre1[d], ONE, neg(centre2[d]))
        centre.append(fma(neg(weight2), x_ab, centre1[d]))
        x_pa.append(mul(neg(weight2), x_ab))
        x_pb.append(mul(weight1, x_ab))
        exponent = mul(mu, mul(x_ab, x_ab))
        e00.append(exp_neg(exponent))
    return p, inv_p, h, centre, x_pa, x_pb, e00


def level_step(old, h, x):
    """E_t of the next level from the n + 1 values of the old one.

    Inner step round(X E_t + (t+1) E_{t+1}) uses the exact addend
    pre-scale; the outer step adds h E_{t-1}.  Absent terms are skipped,
    not added as zeros."""
    n = len(old) - 1
    new = []
    for t in range(n + 2):
        if t <= n:
            if t < n:
                value = fma(x, old[t], old[t + 1], t + 1)
            else:
                value = mul(x, old[t])
            if t >= 1:
                value = fma(h, old[t - 1], value)
        else:
            value = mul(h, old[t - 1])
        new.append(value)
    return new


def level_steps(l1, l2):
    """(i, j) of every computed level, in the order of the hardware, with
    the level it is formed from and the distance used (0 X_PA, 1 X_PB)."""
    steps = []
    for diagonal in range(1, l1 + l2 + 1):
        for j in range(0, l2 + 1):
            i = diagonal - j
            if i < 0 or i > l1:
                continue
            if j == 0:
                steps.append(((i, j), (i - 1, 0), 0))
            else:
                steps.append(((i, j), (i, j - 1), 1))
    return steps


def hermite_tables(e00, h, x_pa, x_pb, l1, l2):
    tables = []
    for d in range(3):
        table = {(0, 0): [e00[d]]}
        for level, source, which in level_steps(l1, l2):
            x = x_pa[d] if which == 0 else x_pb[d]
            table[level] = level_step(table[source], h, x)
        tables.append(table)
    return tables


def products(tables, l1, l2):
    """E_tuv = (E^x_t E^y_u) E^z_v in E buffer order."""
    words = []
    for first in COMPONENTS[l1]:
        for second in COMPONENTS[l2]:
            ex = tables[0][(first[0], second[0])]
            ey = tables[1][(first[1], second[1])]
            ez = tables[2][(first[2], second[2])]
            for value_x in ex:
                for value_y in ey:
                    xy = mul(value_x, value_y)
                    for value_z in ez:
                        words.append(mul(xy, value_z))
    return words


def pair_terms(e1, e2, centre1, centre2, l1, l2):
    p, inv_p, h, centre, x_pa, x_pb, e00 = gaussian_product(e1, e2, centre1, centre2)
    tables = hermite_tables(e00, h, x_pa, x_pb, l1, l2)
    return {
        "p": p,
        "inv_p": inv_p,
        "centre": centre,
        "h": h,
        "x_pa": x_pa,
        "x_pb": x_pb,
        "e00": e00,
        "tables": tables,
        "words": products(tables, l1, l2),
    }


def pair_word_count(l1, l2):
    count = 0
    for first in COMPONENTS[l1]:
        for second in COMPONENTS[l2]:
            count += ((first[0] + second[0] + 1) * (first[1] + second[1] + 1)
                      * (first[2] + second[2] + 1))
    return count


def pair_setup(desc_words):
    assert len(desc_words) == 24
    beat0, beat1, beat2 = desc_words[0:8], desc_words[8:16], desc_words[16:24]
    la, lb, lc, ld = shells(beat2[0])
    bra = pair_terms(beat0[0], beat0[1], beat0[2:5], beat0[5:8], la, lb)
    ket = pair_terms(beat1[0], beat1[1], beat1[2:5], beat1[5:8], lc, ld)
    record = {
        "coef": beat2[1],
        "p": bra["p"],
        "q": ket["p"],
        "inv_p": bra["inv_p"],
        "inv_q": ket["inv_p"],
        "P": list(bra["centre"]),
        "Q": list(ket["centre"]),
        "shells": (la, lb, lc, ld),
    }
    return bra["words"], ket["words"], record


def record_bits(record):
    """The 360-bit S1 record, coef in bits 31:0."""
    fields = [record["coef"], record["p"], record["q"], record["inv_p"],
              record["inv_q"]] + list(record["P"]) + list(record["Q"])
    value = 0
    for index, word in enumerate(fields):
        value |= (word & 0xFFFFFFFF) << (32 * index)
    for index, shell in enumerate(record["shells"]):
        value |= shell << (352 + 2 * index)
    return value


if __name__ == "__main__":
    for l1 in range(3):
        for l2 in range(3):
            print("pair", "spd"[l1] + "spd"[l2], pair_word_count(l1, l2), "words")
