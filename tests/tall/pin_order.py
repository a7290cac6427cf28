#!/usr/bin/env python3
# ==========================================================================
# pin_order.py : tile's row bus order against the block's
# ==========================================================================
"""Compares the row bus lines of two pin order files: the same bits in the
same order, edges, layers and directions, at heights that differ by one
constant shift, whole tracks of M4 and M6.

    python3 tests/tall/pin_order.py BLOCK_PINS.txt TILE_PINS.txt"""

import sys

PITCHES = {"M4": 0.048, "M6": 0.064}


def row_bus(path):
    lines = []
    for number, line in enumerate(open(path), start=1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"FAIL  row bus order  unread line {number} of {path}: {line.strip()}")
        if fields[1] in ("west", "east"):
            lines.append((fields[1], fields[2], fields[3], float(fields[4]), fields[5]))
    if not lines:
        raise SystemExit(f"FAIL  row bus order  no west or east pins in {path}")
    return lines


def main():
    block = row_bus(sys.argv[1])
    tile = row_bus(sys.argv[2])
    if len(block) != len(tile):
        print(f"FAIL  row bus order  {len(tile)} pins on the tile's west and east edges, {len(block)} on the block's")
        sys.exit(1)
    shift = tile[0][3] - block[0][3]
    wrong = []
    for ours, theirs in zip(tile, block):
        if ours[:3] + ours[4:] != theirs[:3] + theirs[4:]:
            wrong.append(f"{ours[4]} {ours[0]} {ours[1]} where the block has {theirs[4]} {theirs[0]} {theirs[1]}")
        elif abs(ours[3] - theirs[3] - shift) > 0.0005:
            wrong.append(f"{ours[4]} {ours[0]} shifted {ours[3] - theirs[3]:.3f} um, not {shift:.3f}")
    off_track = [layer for layer, pitch in PITCHES.items() if abs(shift / pitch - round(shift / pitch)) > 1e-6]
    if wrong or off_track:
        detail = wrong[:3] + [f"shift {shift:.3f} um is no whole number of {layer} tracks" for layer in off_track]
        print(f"FAIL  row bus order  {len(wrong)} pins differ: {'; '.join(detail)}")
        sys.exit(1)
    print(f"PASS  row bus order  {len(tile)} row bus pins in the block's order, edges, layers and directions, "
          f"{shift:.3f} um higher ({round(shift / 0.048)} M4 and {round(shift / 0.064)} M6 tracks)")


if __name__ == "__main__":
    main()
