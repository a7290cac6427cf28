#!/usr/bin/env python3
# ==========================================================================
# bump_sources.py : supply feed points under the bump pads
# ==========================================================================
"""Reads the M9 straps of a DEF and prints the [power] sources of the
sign-off configuration: one feed point on every strap of a bump's net that
runs under the bump's 16 um pad.

    python3 flow/scripts/bump_sources.py DESIGN.def

Bumps lie on a 50 um grid centred on the die, power and VSS in a
checkerboard with power where column + row is even. The power bumps at the
west and east ends of the top row carry VDD_AON, the others VDD_ERI."""

import re
import sys
from collections import defaultdict

PITCH = 50.0
PAD = 16.0


def read_def(path):
    straps = defaultdict(list)
    die = None
    net = None
    inside = False
    for line in open(path):
        found = re.match(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
        if found:
            die = [int(value) / 1000.0 for value in found.groups()]
        if line.startswith('SPECIALNETS'):
            inside = True
            continue
        if line.startswith('END SPECIALNETS'):
            break
        if not inside:
            continue
        named = re.match(r'\s*- (\S+)', line)
        if named:
            net = named.group(1)
        pattern = r'(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)'
        for shape in re.finditer(pattern, line):
            x1 = int(shape.group(2))
            y1 = int(shape.group(3))
            x2 = x1 if shape.group(4) == '*' else int(shape.group(4))
            y2 = y1 if shape.group(5) == '*' else int(shape.group(5))
            if x1 == x2:
                straps[net].append((x1 / 1000.0, min(y1, y2) / 1000.0, max(y1, y2) / 1000.0))
    if die is None:
        raise SystemExit('bump_sources: no DIEAREA in ' + path)
    return die, straps


def bumps(die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int((width / 2) // PITCH)
    rows = int((height / 2) // PITCH)
    xs = [width / 2 + PITCH * k for k in range(-columns, columns + 1)]
    ys = [height / 2 + PITCH * k for k in range(-rows, rows + 1)]
    for row, y in enumerate(ys):
        for column, x in enumerate(xs):
            if (row + column) % 2:
                net = 'VSS'
            elif row == len(ys) - 1 and column in (0, len(xs) - 1):
                net = 'VDD_AON'
            else:
                net = 'VDD_ERI'
            yield net, x, y


def main():
    die, straps = read_def(sys.argv[1])
    points = defaultdict(list)
    for net, x, y in bumps(die):
        for strap_x, low, high in straps[net]:
            if abs(strap_x - x) > PAD / 2:
                continue
            top = min(high, y + PAD / 2)
            bottom = max(low, y - PAD / 2)
            if top < bottom:
                continue
            points[net].append((strap_x, round((top + bottom) / 2, 3)))
        if not any(abs(px - x) <= PAD / 2 for px, _ in points[net]):
            raise SystemExit(f'bump_sources: no {net} strap under the bump at ({x}, {y})')
    for net in sorted(points):
        cells = ', '.join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sorted(set(points[net])))
        print(f'sources.{net} = [{cells}]')


if __name__ == '__main__':
    main()
