#!/usr/bin/env python3
# ==========================================================================
# bump_sources.py : supply feed points under the tall tile's bumps
# ==========================================================================
"""Reads the M9 straps of the tile's DEF and prints the [power] sources of
its sign-off configuration: one feed point on every strap of a bump's net
that runs under the bump's 16 um pad.

    python3 flow/tall/bump_sources.py DESIGN.def [--report]

The tile carries 4 x 4 bumps, power and VSS in a checkerboard with power
where column + row is even. The top row lies in the always-on band, so its
power bumps carry VDD_AON and the others VDD_ERI."""

import argparse
import re
import sys
from collections import defaultdict

# Bump grid
BUMP_X0 = 13.56
BUMP_Y0 = 34.4
PITCH = 50.0
COLUMNS = 4
ROWS = 4
AON_ROW = 3
PAD = 16.0

DIE_WIDTH = 177.12
DIE_HEIGHT = 194.4

STRAP = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) M9 (\d+) \+ SHAPE (\w+) "
                   r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")


def read_def(path):
    """Die box and M9 straps by net, in um."""
    straps = defaultdict(list)
    unread = []
    die = None
    units = 1000.0
    net = None
    inside = False
    for number, line in enumerate(open(path), 1):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) / units for value in found.groups()]
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        named = re.match(r"\s*- (\S+)", line)
        if named:
            net = named.group(1)
        if not re.search(r"(ROUTED|FIXED|COVER|NEW) M9 ", line):
            continue
        shape = STRAP.search(line)
        if shape is None:
            unread.append(f"line {number}: {line.strip()}")
            continue
        if shape.group(2) != "STRIPE":
            continue
        x1 = int(shape.group(3))
        y1 = int(shape.group(4))
        x2 = x1 if shape.group(5) == "*" else int(shape.group(5))
        y2 = y1 if shape.group(6) == "*" else int(shape.group(6))
        straps[net].append(tuple(value / units for value in (x1, y1, x2, y2)))
    if die is None:
        raise SystemExit("bump_sources: no DIEAREA in " + path)
    return die, straps, unread


def bumps():
    for row in range(ROWS):
        for column in range(COLUMNS):
            x = round(BUMP_X0 + PITCH * column, 3)
            y = round(BUMP_Y0 + PITCH * row, 3)
            if (row + column) % 2:
                net = "VSS"
            elif row == AON_ROW:
                net = "VDD_AON"
            else:
                net = "VDD_ERI"
            yield net, x, y


def feeds(straps, x, y):
    """Feed points of the straps that run under a pad centred at (x, y)."""
    points = []
    half = PAD / 2
    for x1, y1, x2, y2 in straps:
        if x1 == x2:
            low, high = min(y1, y2), max(y1, y2)
            if abs(x1 - x) > half or min(high, y + half) < max(low, y - half):
                continue
            points.append((x1, round((min(high, y + half) + max(low, y - half)) / 2, 3)))
        elif y1 == y2:
            low, high = min(x1, x2), max(x1, x2)
            if abs(y1 - y) > half or min(high, x + half) < max(low, x - half):
                continue
            points.append((round((min(high, x + half) + max(low, x - half)) / 2, 3), y1))
    return points


def main():
    parser = argparse.ArgumentParser(description="Feed points of the tall tile's bumps")
    parser.add_argument("def_file", metavar="DESIGN.def")
    parser.add_argument("--report", action="store_true", help="print a table of the bumps")
    arguments = parser.parse_args()

    die, straps, unread = read_def(arguments.def_file)
    problems = [f"cannot read the M9 shape at {line}" for line in unread]
    width = die[2] - die[0]
    height = die[3] - die[1]
    if abs(width - DIE_WIDTH) > 0.001 or abs(height - DIE_HEIGHT) > 0.001:
        problems.append(f"die is {width:.3f} x {height:.3f} um, not the tile's {DIE_WIDTH:.3f} x {DIE_HEIGHT:.3f} um")

    # Feed points
    points = defaultdict(set)
    table = []
    for net, x, y in bumps():
        found = feeds(straps[net], x, y)
        table.append((net, x, y, len(found)))
        if not found:
            problems.append(f"no {net} strap under the bump at ({x:.3f}, {y:.3f})")
        points[net].update(found)

    if arguments.report:
        print(f"{'net':<9} {'x um':>8} {'y um':>8} {'feeds':>6}")
        for net, x, y, count in table:
            print(f"{net:<9} {x:>8.3f} {y:>8.3f} {count:>6}")
        print()
    if problems:
        for problem in problems:
            print("bump_sources: " + problem, file=sys.stderr)
        return 1

    for net in sorted(points):
        cells = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sorted(points[net]))
        print(f"sources.{net} = [{cells}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
