#!/usr/bin/env python3
# ==========================================================================
# strip_drop.py : worst supply drop overall and in the south strip
# ==========================================================================
"""Reads the node voltages that sign-off's drop analysis leaves in its ir/
folder and prints, for each rail, the worst node of the tile and the worst
node of the south strip, in percent of the supply.

    python3 tests/tall/strip_drop.py IR_DIR [--strip-top 3.24] [--limit 2.4]"""

import argparse
import csv
import sys
from pathlib import Path

SUPPLY = 0.7
RAILS = {"VDD_AON": "power", "VDD_ERI": "power", "VSS": "ground"}


def read_nodes(path):
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise SystemExit(f"strip_drop: unexpected header in {path}: {header}")
        for number, row in enumerate(reader, start=2):
            try:
                nodes.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise SystemExit(f"strip_drop: unread line {number} of {path}: {row}")
    if not nodes:
        raise SystemExit(f"strip_drop: no nodes in {path}")
    return nodes


def drop_pct(kind, volts):
    return 100.0 * ((SUPPLY - volts) if kind == "power" else volts) / SUPPLY


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("--strip-top", type=float, default=3.24)
    parser.add_argument("--limit", type=float, default=2.4)
    options = parser.parse_args()
    failed = False
    for rail, kind in RAILS.items():
        path = Path(options.ir_dir) / f"{rail}.voltage.csv"
        if not path.is_file():
            print(f"FAIL  {rail:8s} no node voltages at {path}")
            failed = True
            continue
        nodes = read_nodes(path)
        worst = max(nodes, key=lambda node: drop_pct(kind, node[3]))
        strip = [node for node in nodes if node[2] < options.strip_top]
        line = f"{drop_pct(kind, worst[3]):.3f} % at {worst[0]} ({worst[1]:.3f}, {worst[2]:.3f})"
        if strip:
            low = max(strip, key=lambda node: drop_pct(kind, node[3]))
            line += f"; strip {drop_pct(kind, low[3]):.3f} % at {low[0]} ({low[1]:.3f}, {low[2]:.3f}) of {len(strip)} nodes"
        elif rail != "VDD_ERI":
            print(f"FAIL  {rail:8s} no node in the strip below {options.strip_top} um")
            failed = True
            continue
        else:
            line += "; no node in the strip"
        status = "PASS" if drop_pct(kind, worst[3]) <= options.limit else "FAIL"
        failed |= status == "FAIL"
        print(f"{status}  {rail:8s} {line} (at most {options.limit} %)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
