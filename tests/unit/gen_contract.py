# ==========================================================================
# gen_contract.py : quartet vectors for the contraction testbench
# ==========================================================================
"""Writes the files below into the folder named on the command line
(optional second argument: random seed, default 1).

count.hex    number of quartets
index.hex    per quartet: shell byte (2 hex digits), first beat (6), beats (4)
bra.hex      per quartet 168 E buffer rows of 64 bits, bra pair
ket.hex      the same for the ket pair, without the ket sign
rzero.hex    per quartet 96 R bank rows: bank 2k rows 0-47, then bank 2k+1
beats.hex    expected result beats, 128 bits each, all quartets in turn

Rows past the words that a quartet uses hold random filler.  The first four
quartets are (ss|ss), (ps|ps), (pp|pp) and (dd|dd), for the cycle figures,
then every shell combination once, then two more (dd|dd), which the bench
contracts with the sink stopped so that the output ring fills.
"""

import itertools
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.contract import beats, contract, hermite_triples, pair_word_count, rank  # noqa: E402

E_ROWS = 168
R_ROWS = 48
PLUS_INF = 0x7F800000
SIGNAL_NAN = 0xFF800001


def random_word(rng):
    pick = rng.random()
    sign = rng.getrandbits(1) << 31
    if pick < 0.01:
        return sign
    if pick < 0.015:
        return sign | rng.randrange(1, 1 << 23)
    return sign | (rng.randint(112, 140) << 23) | rng.getrandbits(23)


def shell_byte(shells, rng):
    # a d shell may arrive as code 3
    codes = [3 if shell == 2 and rng.random() < 0.2 else shell for shell in shells]
    return codes[0] | (codes[1] << 2) | (codes[2] << 4) | (codes[3] << 6)


def quartet_list(rng):
    first = [(0, 0, 0, 0), (1, 0, 1, 0), (1, 1, 1, 1), (2, 2, 2, 2)]
    every = list(itertools.product(range(3), repeat=4))
    rng.shuffle(every)
    return first + every + [(2, 2, 2, 2), (2, 2, 2, 2)]


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: gen_contract.py FOLDER [SEED]")
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)

    index_lines = []
    bra_lines = []
    ket_lines = []
    rzero_lines = []
    beat_lines = []
    beat_total = 0

    for number, shells in enumerate(quartet_list(rng)):
        la, lb, lc, ld = shells
        bra = [random_word(rng) for _ in range(pair_word_count(la, lb))]
        ket = [random_word(rng) for _ in range(pair_word_count(lc, ld))]
        r0 = {tuv: random_word(rng) for tuv in hermite_triples(la + lb + lc + ld)}

        # special operands in two quartets
        if number == 10:
            r0[(0, 0, 0)] = PLUS_INF
        if number == 20:
            ket[-1] = SIGNAL_NAN

        results = contract(shells, bra, ket, r0)
        quartet_beats = beats(results)

        for words, lines in ((bra, bra_lines), (ket, ket_lines)):
            padded = words + [random_word(rng) for _ in range(2 * E_ROWS - len(words))]
            for row in range(E_ROWS):
                lines.append("%08x%08x\n" % (padded[2 * row + 1], padded[2 * row]))

        banks = [[random_word(rng) for _ in range(2 * R_ROWS)] for _ in range(2)]
        for (t, u, v), word in r0.items():
            banks[(t + u + v) % 2][rank(t, u, v)] = word
        for bank in banks:
            for row in range(R_ROWS):
                rzero_lines.append("%08x%08x\n" % (bank[2 * row + 1], bank[2 * row]))

        index_lines.append("%02x%06x%04x\n" % (shell_byte(shells, rng), beat_total, len(quartet_beats)))
        beat_lines.extend("%032x\n" % beat for beat in quartet_beats)
        beat_total += len(quartet_beats)

    (folder / "count.hex").write_text("%08x\n" % len(index_lines))
    (folder / "index.hex").write_text("".join(index_lines))
    (folder / "bra.hex").write_text("".join(bra_lines))
    (folder / "ket.hex").write_text("".join(ket_lines))
    (folder / "rzero.hex").write_text("".join(rzero_lines))
    (folder / "beats.hex").write_text("".join(beat_lines))
    print("%d quartets, %d beats" % (len(index_lines), beat_total))


if __name__ == "__main__":
    main()
