# ---------------------------------------------------------------------------
# boys_table.py : Boys function table contents
# ---------------------------------------------------------------------------
"""F_m(T_i) for m = 0..15 and T_i = 0.3125 i, i = 0..127, each rounded to
nearest FP32 from a 60-digit mpmath value.  Word m * 128 + i of the list is
the table word.  Run as

    python3 -m model.boys_table OUT.hex

to write the 2048 words, one 8-digit hex pattern a line, in word order.
The check bits are added when the words are written over APB."""

import sys

import mpmath

ORDERS = 16
GRID_POINTS = 128
GRID_STEP = mpmath.mpf(5) / 16


def boys_exact(m, t_value):
    """F_m(T) = 1F1(m + 1/2; m + 3/2; -T) / (2m + 1), at the working precision."""
    m = mpmath.mpf(m)
    return mpmath.hyp1f1(m + 0.5, m + 1.5, -mpmath.mpf(t_value)) / (2 * m + 1)


def round_fp32(value):
    """Nearest FP32 pattern, ties to even, of a normal mpf value."""
    value = mpmath.mpf(value)
    sign = 0
    if value < 0:
        sign = 1
        value = -value
    mantissa, exponent = mpmath.frexp(value)
    kept = int(mpmath.nint(mantissa * 2 ** 24))
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    biased = exponent - 1 + 127
    assert 1 <= biased <= 254, "value outside the normal FP32 range"
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def table_words():
    """The 2048 table words, index m * 128 + i."""
    with mpmath.workdps(60):
        return [round_fp32(boys_exact(m, GRID_STEP * i))
                for m in range(ORDERS) for i in range(GRID_POINTS)]


def write_hex(path):
    with open(path, "w") as handle:
        for word in table_words():
            handle.write(f"{word:08x}\n")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: python3 -m model.boys_table OUT.hex")
    write_hex(sys.argv[1])
