#!/usr/bin/env python3
# ==========================================================================
# power_split.py : sign-off's power by kind, cell flavour and macros
# ==========================================================================
"""Sums the per-instance power that sign-off's power check leaves in
power/instances.tsv and prints total, switching, internal and leakage
power, the macros' share and the leakage of each threshold flavour.

    python3 tests/f900/power_split.py SIGNOFF_DIR

Exits with 1 where the file is missing, has another header, or a line
cannot be read."""

import csv
import re
import sys
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACROS = ("fakeram", "fakeregfile")


def flavour(cell):
    if cell.startswith(MACROS):
        return "macro"
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "other"


def main():
    if len(sys.argv) != 2:
        print(__doc__.split("\n\n")[1])
        return 1
    path = Path(sys.argv[1]) / "power" / "instances.tsv"
    if not path.is_file():
        print(f"FAIL  power split  no {path}")
        return 1
    sums = {}
    counts = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != HEADER:
            print(f"FAIL  power split  unexpected header in {path}")
            return 1
        for number, row in enumerate(reader, start=2):
            try:
                kind = flavour(row[1])
                values = [float(value) for value in row[2:6]]
            except (IndexError, ValueError, KeyError):
                print(f"FAIL  power split  unread line {number} of {path}")
                return 1
            total = sums.setdefault(kind, [0.0, 0.0, 0.0, 0.0])
            for index, value in enumerate(values):
                total[index] += value
            counts[kind] = counts.get(kind, 0) + 1
    whole = [sum(values[index] for values in sums.values()) for index in range(4)]
    mw = lambda watts: watts * 1e3
    print(f"total {mw(whole[3]):.2f} mW: internal {mw(whole[0]):.2f}, switching {mw(whole[1]):.2f}, "
          f"leakage {mw(whole[2]):.3f} mW")
    for kind in ("macro", "RVT", "LVT", "SLVT", "other"):
        if kind in sums:
            internal, switching, leakage, total = sums[kind]
            print(f"{kind:6s} {counts[kind]:7d} instances: total {mw(total):7.2f} mW, leakage {mw(leakage):7.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
