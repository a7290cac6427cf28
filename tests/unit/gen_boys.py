# ==========================================================================
# gen_boys.py : record and table vectors for the Boys unit testbench
# ==========================================================================
"""Writes the files below into the folder named on the command line
(optional second argument: random seed, default 1).

count.hex    number of cases
table.hex    2048 code words of 39 bits, SEC-DED encoded, word order
records.hex  per case the 360-bit S1 record
expect.hex   per case: flags (bit 4 asymptotic, 3:0 L), pq_x, pq_y, pq_z,
             then G_8 down to G_0 (unused entries zero), 32 bits each
errors.hex   per case: word count, corrected and uncorrectable reads
             (8 bits each), then two pairs of address (16 bits) and raw
             code word (40 bits) written over the table before the case

The first six cases are the cycle figures: Taylor and asymptotic at
L = 0, 4 and 8.  Then come the large-T (dd|dd) cases, T exactly on grid
points and at 40, the table error cases and the random records.
"""

import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.boys import Record, boys_trace, pack_record, total_momentum  # noqa: E402
from model.boys_table import table_words  # noqa: E402
from model.fp32 import ONE, fma, from_float, to_float  # noqa: E402
from model.fpmath import recip  # noqa: E402
from model.secded import decode, encode  # noqa: E402

SHELLS_FOR_L = (0x00, 0x01, 0x05, 0x15, 0x55, 0x56, 0x5A, 0x6A, 0xAA)
RANDOM_CASES = 420
BOX = 40.0


def shell_byte(total, rng):
    """Random shells with la + lb + lc + ld = total, a d sometimes coded 3."""
    while True:
        shells = [rng.randint(0, 2) for _ in range(4)]
        if sum(shells) == total:
            break
    codes = [3 if shell == 2 and rng.random() < 0.3 else shell for shell in shells]
    return codes[0] | (codes[1] << 2) | (codes[2] << 4) | (codes[3] << 6)


def make_record(exponents, centre_p, centre_q, coef, shells):
    """Record as pair setup forms it: p = a + b rounded, inv_p = recip(p)."""
    fa, fb, fc, fd = (from_float(z) for z in exponents)
    p = fma(fa, ONE, fb)
    q = fma(fc, ONE, fd)
    return Record(coef=from_float(coef), p=p, q=q, inv_p=recip(p), inv_q=recip(q),
                  P=tuple(from_float(x) for x in centre_p),
                  Q=tuple(from_float(x) for x in centre_q), shells=shells)


def random_record(t_target, total, rng):
    """Exponents 0.05..100 and centres within the 40 bohr box, T near t_target."""
    low = min(100.0, max(0.05, t_target / 10000.0))
    while True:
        exponents = [rng.uniform(low, 100.0) for _ in range(4)]
        p = exponents[0] + exponents[1]
        q = exponents[2] + exponents[3]
        distance = math.sqrt(t_target * (p + q) / (p * q))
        direction = [rng.gauss(0, 1) for _ in range(3)]
        norm = math.sqrt(sum(x * x for x in direction))
        offset = [distance * x / norm for x in direction]
        if max(abs(x) for x in offset) > 2 * BOX:
            continue
        centre_p = [rng.uniform(-BOX, BOX - x) if x >= 0 else rng.uniform(-BOX - x, BOX)
                    for x in offset]
        centre_q = [centre_p[k] + offset[k] for k in range(3)]
        coef = rng.choice((1.0, -1.0)) * 10 ** rng.uniform(-2, 3)
        return make_record(exponents, centre_p, centre_q, coef, shell_byte(total, rng))


def grid_record(index, total, rng):
    """alpha = 1 and |PQ|^2 = 0.3125 index exactly, so T lies on grid point index."""
    target = 5 * index
    for a in range(0, 41):
        for b in range(0, a + 1):
            rest = target - a * a - b * b
            if rest < 0:
                continue
            c = math.isqrt(rest)
            if c * c == rest:
                centre_q = (a / 4.0, b / 4.0, c / 4.0)
                return make_record((1.0, 1.0, 1.0, 1.0), (0.0, 0.0, 0.0), centre_q,
                                   rng.uniform(0.5, 2.0), shell_byte(total, rng))
    return None


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gen_boys.py FOLDER [SEED]")
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    words = table_words()
    cases = []

    def add(record, errors=()):
        table = list(words)
        corrected = 0
        uncorrectable = 0
        _, _, trace = boys_trace(record, words)
        total = total_momentum(record.shells)
        read = []
        if trace["path"] == "taylor":
            read = [(total + k) * 128 + trace["i"] for k in range(7)]
        for address, code in errors:
            data, fixed, failed = decode(code)
            table[address] = data
            if address in read:
                corrected += fixed
                uncorrectable += failed
        cases.append((record, table, list(errors), corrected, uncorrectable))

    # cycle figures
    for total in (0, 4, 8):
        add(random_record(5.0, total, rng))
    for total in (0, 4, 8):
        add(random_record(1000.0, total, rng))

    # (dd|dd) with exponents 100: T = 1e5, 1.25e5 and 1e6
    for distance in (31.6227766, 35.3553391, 100.0):
        side = distance / math.sqrt(3.0) / 2
        add(make_record((100.0,) * 4, (side,) * 3, (-side,) * 3, 1.0, 0xAA))
        add(make_record((100.0,) * 4, (side,) * 3, (-side,) * 3, 1.0, 0xFF))

    # T exactly on grid points, then 40 and just either side
    for index in (0, 1, 2, 3, 17, 63, 64, 100, 126, 127):
        for total in (0, rng.randint(1, 8), 8):
            record = grid_record(index, total, rng)
            if record is not None:
                add(record)
    add(make_record((1.0,) * 4, (0.0, 0.0, 0.0), (6.0, 2.0, 0.0), 1.0, 0x55))
    add(make_record((1.0,) * 4, (0.0, 0.0, 0.0), (6.0, 2.0, 1e-3), 1.0, 0xAA))
    add(make_record((1.0,) * 4, (0.0, 0.0, 0.0), (6.0, 1.9999, 0.0), 1.0, 0xAA))
    add(make_record((1.0,) * 4, (0.0, 0.0, 0.0), (6.0, 1.99, 0.0), 1.0, 0x00))
    add(make_record((1.0,) * 4, (0.0, 0.0, 0.0), (6.0, 1.97, 0.0), 1.0, 0x6A))

    # table errors on words that a Taylor case reads
    for kind in range(8):
        total = rng.randint(0, 8)
        record = random_record(rng.uniform(0.0, 39.0), total, rng)
        _, _, trace = boys_trace(record, words)
        grid = trace["i"]
        read = [(total + k) * 128 + grid for k in range(7)]
        first, second = rng.sample(read, 2)
        code = encode(words[first])
        other = encode(words[second])
        bit, bit2 = rng.sample(range(32), 2)
        check = 32 + rng.randrange(7)
        unread = ((total + 7) if total + 7 < 16 else total - 1) * 128 + grid
        errors = {
            0: [(first, code ^ (1 << bit))],
            1: [(first, code ^ (1 << check))],
            2: [(first, code ^ (1 << bit) ^ (1 << bit2))],
            3: [(first, code ^ (1 << bit) ^ (1 << check))],
            4: [(first, code ^ (1 << bit)), (second, other ^ (1 << bit2))],
            5: [(first, code ^ (1 << bit)), (second, other ^ (1 << bit2) ^ (1 << check))],
            6: [(unread, encode(words[unread]) ^ 3)],
            7: [(first, code ^ (3 << 37))],
        }[kind]
        add(record, errors)

    # random records over the whole range of T
    for _ in range(RANDOM_CASES):
        pick = rng.random()
        if pick < 0.05:
            t_target = 0.0
        elif pick < 0.4:
            t_target = rng.uniform(0.0, 40.0)
        elif pick < 0.5:
            t_target = rng.uniform(39.0, 41.0)
        else:
            t_target = 10 ** rng.uniform(-4, 6)
        add(random_record(t_target, rng.randint(0, 8), rng))

    # files
    with open(folder / "count.hex", "w") as handle:
        handle.write(f"{len(cases):08x}\n")
    with open(folder / "table.hex", "w") as handle:
        for word in words:
            handle.write(f"{encode(word):010x}\n")
    with open(folder / "records.hex", "w") as records, \
         open(folder / "expect.hex", "w") as expect, \
         open(folder / "errors.hex", "w") as errors_file:
        for record, table, errors, corrected, uncorrectable in cases:
            g, pq, trace = boys_trace(record, table)
            total = total_momentum(record.shells)
            flags = total | (0x10 if trace["path"] == "asymptotic" else 0)
            values = g + [0] * (9 - len(g))
            records.write(f"{pack_record(record):090x}\n")
            expect.write(f"{flags:08x}{pq[0]:08x}{pq[1]:08x}{pq[2]:08x}"
                         + "".join(f"{values[n]:08x}" for n in range(8, -1, -1)) + "\n")
            pairs = errors + [(0, 0)] * (2 - len(errors))
            errors_file.write(f"{len(errors):02x}{corrected:02x}{uncorrectable:02x}"
                              + "".join(f"{address:04x}{code:010x}" for address, code in pairs)
                              + "\n")
    paths = sum(1 for case in cases if boys_trace(case[0], words)[2]["path"] == "taylor")
    print(f"{len(cases)} cases, {paths} Taylor, written to {folder}")
    print("largest T:", max(to_float(boys_trace(case[0], words)[2]["T"]) for case in cases))


if __name__ == "__main__":
    main()
