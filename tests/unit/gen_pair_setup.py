# ==========================================================================
# gen_pair_setup.py : quartet descriptors and expected pair setup results
# ==========================================================================
"""Writes pair_count.hex, pair_desc.hex, pair_rec.hex, pair_sizes.hex and
pair_rows.hex into the folder named on the command line.

pair_desc.hex holds one 768-bit descriptor a line, pair_rec.hex the 360-bit
record, pair_sizes.hex the bra and ket row counts (4 hex digits each), and
pair_rows.hex every expected E buffer row, the bra rows of a quartet ahead of
its ket rows.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.fp32 import from_float  # noqa: E402
from model.pair import pair_setup, record_bits  # noqa: E402

SHELL_NAMES = "spd"


def shell_word(la, lb, lc, ld):
    return la | (lb << 2) | (lc << 4) | (ld << 6)


def descriptor(exponents, centres, shells, coef=1.0):
    """exponents a b c d, centres A B C D as (x, y, z) floats."""
    words = []
    for pair in range(2):
        words += [from_float(exponents[2 * pair]), from_float(exponents[2 * pair + 1])]
        for centre in centres[2 * pair:2 * pair + 2]:
            words += [from_float(value) for value in centre]
    words += [shells, from_float(coef)] + [0] * 6
    return words


def random_descriptor(rng, shells):
    exponents = [10 ** rng.uniform(-1.3, 4.0) for _ in range(4)]
    centres = [[rng.uniform(-3.0, 3.0) for _ in range(3)] for _ in range(4)]
    return descriptor(exponents, centres, shells, rng.uniform(-2.0, 2.0))


def rows_of(words):
    rows = []
    for index in range(0, len(words), 2):
        low = words[index]
        high = words[index + 1] if index + 1 < len(words) else 0
        rows.append((high << 32) | low)
    return rows


def cases(rng):
    """Named quartets first, then every bra and ket shell pair at random."""
    origin = (0.0, 0.0, 0.0)
    yield "ss|ss", random_descriptor(rng, shell_word(0, 0, 0, 0))
    yield "pp|pp", random_descriptor(rng, shell_word(1, 1, 1, 1))
    yield "dd|dd", random_descriptor(rng, shell_word(2, 2, 2, 2))
    yield "shell code 3", random_descriptor(rng, 0xFF)
    yield "one centre", descriptor((1.5, 0.4, 2.0, 0.3), (origin, origin, origin, origin),
                                   shell_word(2, 1, 1, 2))
    # exp argument above 88 in x only, and x between 87.3 and 88 in z only
    yield "far apart", descriptor((4.0, 4.0, 0.5, 0.5),
                                  ((0.0, 0.0, 0.0), (7.0, 0.1, 0.0), origin, (0.0, 0.0, 18.746)),
                                  shell_word(1, 2, 2, 1))
    yield "2^k below normal", descriptor((2.0, 2.0, 1.0, 1.0),
                                         ((0.0, 0.0, 0.0), (0.0, 9.3728, 0.0), origin, (0.2, 0.3, 0.1)),
                                         shell_word(2, 0, 0, 2))
    yield "tight and diffuse", descriptor((2.0e5, 0.03, 8000.0, 7000.0),
                                          ((0.5, -0.25, 1.0), (-1.0, 2.0, 0.0),
                                           (3.0, 3.0, -3.0), (3.0, 3.0, -3.0)),
                                          shell_word(2, 2, 1, 0))
    yield "negative zero", descriptor((0.7, 1.1, 0.9, 0.2),
                                      ((-0.0, 0.0, 1.0), (0.0, -0.0, 1.0), (1.0, 1.0, 1.0), (-1.0, 2.0, 0.5)),
                                      shell_word(1, 1, 2, 1))
    for la in range(3):
        for lb in range(3):
            lc, ld = rng.randrange(3), rng.randrange(3)
            name = "%s%s|%s%s" % tuple(SHELL_NAMES[value] for value in (la, lb, lc, ld))
            yield name, random_descriptor(rng, shell_word(la, lb, lc, ld))
    for _ in range(12):
        shells = [rng.randrange(3) for _ in range(4)]
        yield "random", random_descriptor(rng, shell_word(*shells))


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    desc_lines, rec_lines, size_lines, row_lines = [], [], [], []
    for _, words in cases(rng):
        bra, ket, record = pair_setup(words)
        value = 0
        for index, word in enumerate(words):
            value |= word << (32 * index)
        desc_lines.append("%0192x" % value)
        rec_lines.append("%090x" % record_bits(record))
        bra_rows, ket_rows = rows_of(bra), rows_of(ket)
        size_lines.append("%04x%04x" % (len(bra_rows), len(ket_rows)))
        row_lines += ["%016x" % row for row in bra_rows + ket_rows]
    (folder / "pair_count.hex").write_text("%08x\n" % len(desc_lines))
    (folder / "pair_desc.hex").write_text("\n".join(desc_lines) + "\n")
    (folder / "pair_rec.hex").write_text("\n".join(rec_lines) + "\n")
    (folder / "pair_sizes.hex").write_text("\n".join(size_lines) + "\n")
    (folder / "pair_rows.hex").write_text("\n".join(row_lines) + "\n")
    print("pair_setup vectors: %d quartets, %d rows" % (len(desc_lines), len(row_lines)))


if __name__ == "__main__":
    main()
