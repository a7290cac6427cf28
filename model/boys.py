# ---------------------------------------------------------------------------
# boys.py : bit-exact Boys function unit
# ---------------------------------------------------------------------------
"""Scaled Boys values of one quartet, as the boys unit computes them.

boys(record, table_words) returns (g, pq):

- record: a Record (see unpack_record), every value an int FP32 pattern
- table_words: the 2048 FP32 patterns of the Boys table after SEC-DED
  correction, word m * 128 + i holding F_m(0.3125 i)
- g: list of L + 1 patterns, g[n] = prefactor * (-2 alpha)^n * F_n(T)
- pq: the patterns of P - Q, (x, y, z)

The unit runs exactly the fma() steps below, in this data order; only the
schedule of the hardware differs.  boys_trace() also returns a dict of every
named intermediate value, used by the range and accuracy checks.
"""

from collections import namedtuple

from model.fp32 import fma, mul, neg, ONE
from model.fpmath import recip, rsqrt, exp_neg

Record = namedtuple("Record", "coef p q inv_p inv_q P Q shells")

# constants
TWO = 0x40000000
NEG_TWO = 0xC0000000
NEG_HALF = 0xBF000000
PREFACTOR = 0x420BF285      # 2 pi^(5/2) = 34.98683666
SQRT_PI_HALF = 0x3F62DFC5   # sqrt(pi) / 2 = 0.88622693
GRID_INV = 0x404CCCCD       # 3.2, one over the grid step
GRID = 0x3EA00000           # 0.3125
MAGIC = 0x4B400000          # 1.5 * 2^23
FORTY = 0x42200000          # 40, start of the asymptotic form
GRID_POINTS = 128

# 1/k, k = 1..6, for the Taylor terms
RECIP_K = (None, 0x3F800000, 0x3F000000, 0x3EAAAAAB,
           0x3E800000, 0x3E4CCCCD, 0x3E2AAAAB)
# 1/(2n+1), n = 0..7
RECIP_ODD = (0x3F800000, 0x3EAAAAAB, 0x3E4CCCCD, 0x3E124925,
             0x3DE38E39, 0x3DBA2E8C, 0x3D9D89D9, 0x3D888889)
# 2/(2n+1), n = 0..7
TWO_RECIP_ODD = (0x40000000, 0x3F2AAAAB, 0x3ECCCCCD, 0x3E924925,
                 0x3E638E39, 0x3E3A2E8C, 0x3E1D89D9, 0x3E088889)
# -(2n-1), n = 1..8
NEG_ODD = (None, 0xBF800000, 0xC0400000, 0xC0A00000, 0xC0E00000,
           0xC1100000, 0xC1300000, 0xC1500000, 0xC1700000)


def unpack_record(value):
    """Record from the 360-bit S1 record as an int."""
    def word(k):
        return (value >> (32 * k)) & 0xFFFFFFFF
    shells = (value >> 352) & 0xFF
    return Record(coef=word(0), p=word(1), q=word(2), inv_p=word(3),
                  inv_q=word(4), P=(word(5), word(6), word(7)),
                  Q=(word(8), word(9), word(10)), shells=shells)


def pack_record(record):
    """The 360-bit S1 record of a Record."""
    words = [record.coef, record.p, record.q, record.inv_p, record.inv_q,
             *record.P, *record.Q]
    value = 0
    for k, bits in enumerate(words):
        value |= (bits & 0xFFFFFFFF) << (32 * k)
    return value | ((record.shells & 0xFF) << 352)


def total_momentum(shells):
    """L = la + lb + lc + ld, a shell code of 3 being read as 2."""
    return sum(min((shells >> (2 * k)) & 3, 2) for k in range(4))


def grid_index(shifted):
    """Grid point from fma(T, GRID_INV, MAGIC), clamped to 0..127."""
    low = shifted & 0x7FFFFF
    if low < 0x400000:
        return 0
    return min(low - 0x400000, GRID_POINTS - 1)


def int_to_fp32(value):
    """Exact FP32 pattern of a small signed integer."""
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    width = magnitude.bit_length()
    return sign | ((126 + width) << 23) | ((magnitude << (24 - width)) & 0x7FFFFF)


def is_asymptotic(t_value):
    """|T| >= 40, infinities and NaN included, takes the asymptotic form."""
    return (t_value & 0x7FFFFFFF) >= FORTY


def boys_trace(record, table_words):
    """(g, pq, trace) with every intermediate value by name."""
    L = total_momentum(record.shells)
    trace = {"L": L}

    # pair quantities: alpha = 1 / (1/p + 1/q), so that -2 alpha and its
    # inverse -(1/p + 1/q) / 2 are exact scalings of one rounded pair
    pq = tuple(fma(record.P[k], ONE, neg(record.Q[k])) for k in range(3))
    s = fma(record.p, ONE, record.q)
    inv_sum = fma(record.inv_p, ONE, record.inv_q)
    c1 = mul(record.coef, PREFACTOR)
    c2 = mul(record.inv_p, record.inv_q)
    c3 = mul(c1, c2)
    r2 = mul(pq[0], pq[0])
    r2 = fma(pq[1], pq[1], r2)
    r2 = fma(pq[2], pq[2], r2)
    alpha = recip(inv_sum)
    rsqrt_s = rsqrt(s)
    inv_m = mul(inv_sum, NEG_HALF)
    t_value = mul(alpha, r2)
    m = mul(alpha, NEG_TWO)
    trace.update(s=s, inv_sum=inv_sum, c1=c1, c2=c2, c3=c3, r2=r2,
                 alpha=alpha, rsqrt_s=rsqrt_s, inv_m=inv_m, T=t_value, m=m)

    g = [0] * (L + 1)
    if is_asymptotic(t_value):
        trace["path"] = "asymptotic"
        prefactor = mul(c3, rsqrt_s)
        scaled = mul(prefactor, SQRT_PI_HALF)
        rsqrt_t = rsqrt(t_value)
        inv_r2 = recip(r2)
        g[0] = mul(scaled, rsqrt_t)
        ratios = []
        for n in range(1, L + 1):
            ratio = mul(inv_r2, NEG_ODD[n])
            ratios.append(ratio)
            g[n] = mul(g[n - 1], ratio)
        trace.update(prefactor=prefactor, scaled=scaled, rsqrt_t=rsqrt_t,
                     inv_r2=inv_r2, ratios=ratios)
        return g, pq, trace

    # Taylor sum at the nearest grid point
    trace["path"] = "taylor"
    shifted = fma(t_value, GRID_INV, MAGIC)
    i = grid_index(shifted)
    minus_delta = fma(int_to_fp32(i), GRID, neg(t_value))
    acc = table_words[(L + 6) * GRID_POINTS + i]
    horner = []
    for k in range(6, 0, -1):
        step = mul(minus_delta, RECIP_K[k])
        acc = fma(acc, step, table_words[(L + k - 1) * GRID_POINTS + i])
        horner.append(acc)
    e = exp_neg(t_value)

    # weights pref (-2 alpha)^n, from n = L downwards
    v = c3
    powers = []
    for _ in range(L):
        v = mul(v, m)
        powers.append(v)
    w = mul(v, rsqrt_s)
    trace.update(i=i, minus_delta=minus_delta, horner=horner, e=e,
                 powers=powers, w_top=w)

    # downward recursion on H_n = (2n+1) F_n, with H_L = F_L
    h = acc
    g[L] = mul(mul(w, ONE), h)
    multiplier = mul(t_value, TWO)
    hs, ws, xs, ms = [], [], [], [multiplier]
    for n in range(L - 1, -1, -1):
        h = fma(multiplier, h, e)
        w = mul(w, inv_m)
        x = mul(w, RECIP_ODD[n])
        g[n] = mul(x, h)
        hs.append(h)
        ws.append(w)
        xs.append(x)
        if n >= 1:
            multiplier = mul(t_value, TWO_RECIP_ODD[n])
            ms.append(multiplier)
    trace.update(h=hs, w=ws, x=xs, multipliers=ms)
    return g, pq, trace


def boys(record, table_words):
    """(g, pq) of one quartet record."""
    g, pq, _ = boys_trace(record, table_words)
    return g, pq


if __name__ == "__main__":
    from model.boys_table import table_words as build_table
    from model.fp32 import from_float, to_float
    words = build_table()
    example = Record(coef=ONE, p=from_float(2.0), q=from_float(2.0),
                     inv_p=from_float(0.5), inv_q=from_float(0.5),
                     P=(0, 0, 0), Q=(from_float(1.0), 0, 0), shells=0x55)
    values, distance = boys(example, words)
    for n, bits in enumerate(values):
        print(f"G_{n} = {to_float(bits):.8e}  ({bits:08x})")
