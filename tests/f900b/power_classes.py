#!/usr/bin/env python3
# ==========================================================================
# power_classes.py : sign-off power by clock, hold and logic class
# ==========================================================================
"""Splits the per-instance power of sign-off (power/instances.tsv) into
macros, clock tree, register internal power, hold buffers by hold class
and other logic, and gives count and area of each hold class.

    python3 tests/f900b/power_classes.py SIGNOFF_DIR HOLD_CLASSES_RPT [--db-dump FILE]

FILE is the final database dumped by dump_masters.tcl with DUMP_PINS=1.
With it every instance that drives a clock net joins the clock tree and
areas come from the database, otherwise the clock tree goes by names and
masters alone and areas come from the platform LEFs ($FLOW_HOME).

Exits with 1 where a file or section is missing, a header differs, a line
cannot be read or an instance cannot be classed."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACROS = ("fakeram", "fakeregfile")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
REGISTERS = ("DFF", "SDF")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|skew_)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HOLD_LINE = re.compile(
    r"^(?P<kind>\S+)\s+(?P<count>\d+)\s+(?P<slack>[-+]?\d+\.\d+)\s+.*?"
    r"(?P<start>\S+) -> (?P<end>\S+)\s+\((?P<buffers>[^()]*)\)\s*$")


class Failure(Exception):
    pass


# ==========================================================================
# Inputs
# ==========================================================================

def read_power(path):
    if not path.is_file():
        raise Failure(f"no {path}")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != HEADER:
            raise Failure(f"unexpected header in {path}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                values = [float(value) for value in row[2:6]]
            except ValueError:
                raise Failure(f"unread line {number} of {path}")
            if row[0] in rows:
                raise Failure(f"instance {row[0]} twice in {path} (line {number})")
            rows[row[0]] = (row[1], values)
    if not rows:
        raise Failure(f"no instances in {path}")
    return rows


def read_hold_classes(path):
    """Hold buffer -> class, in the order of the report; a buffer under two
    classes stays with the first."""
    if not path.is_file():
        raise Failure(f"no {path}")
    owner = {}
    chains = {}
    moved = 0
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not all(line.startswith("#") for line in lines[:3]):
        raise Failure(f"{path} lacks its three header lines")
    if "start -> end" not in lines[2]:
        raise Failure(f"unexpected column line in {path}")
    for number, line in enumerate(lines[3:], start=4):
        if not line.strip():
            continue
        match = HOLD_LINE.match(line)
        if not match:
            raise Failure(f"unread line {number} of {path}")
        buffers = [name.strip() for name in match["buffers"].split(",")]
        if not all(buffers) or len(buffers) != int(match["count"]):
            raise Failure(f"line {number} of {path} gives {match['count']} buffers "
                          f"and lists {len(buffers)}")
        kind = match["kind"]
        chains[kind] = chains.get(kind, 0) + 1
        for name in buffers:
            if name in owner and owner[name] != kind:
                moved += 1
            owner.setdefault(name, kind)
    if not owner:
        raise Failure(f"no hold chains in {path}")
    return owner, chains, moved


def read_dump(path):
    if not path.is_file():
        raise Failure(f"no {path}")
    areas = {}
    drivers = set()
    pins = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "inst":
                    areas[fields[1].replace("\\", "")] = float(fields[4])
                elif fields[0] == "pin":
                    pins += 1
                    if fields[3] == "OUTPUT" and fields[5] == "CLOCK":
                        drivers.add(fields[1].replace("\\", ""))
                elif fields[0] not in ("die", "port"):
                    raise ValueError
            except (IndexError, ValueError):
                raise Failure(f"unread line {number} of {path}")
    if not areas or not pins:
        raise Failure(f"{path} holds no instances or no pins (dump with DUMP_PINS=1)")
    return areas, drivers


def read_lef_areas():
    folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lef"
    files = sorted(folder.glob("*.lef"))
    if not files:
        raise Failure(f"no LEF files in {folder}")
    areas = {}
    for path in files:
        master = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                master = words[1]
            elif words[:1] == ["SIZE"] and master and len(words) >= 4:
                areas[master] = float(words[1]) * float(words[3])
                master = None
    return areas


# ==========================================================================
# Classes
# ==========================================================================

def class_of(name, cell, holds, drivers):
    if cell.startswith(MACROS):
        return "macros"
    if not STANDARD.search(cell):
        raise Failure(f"instance {name} of unknown cell {cell}")
    if cell.startswith(PHYSICAL):
        return "fill, tap and decap"
    if CLOCK_NAMES.match(name) or cell.startswith("ICG") or name in drivers:
        return "clock tree"
    if name in holds:
        return "hold " + holds[name]
    if name.startswith("hold"):
        raise Failure(f"hold buffer {name} is in no hold class")
    if cell.startswith(REGISTERS):
        return "registers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1].strip())
    parser.add_argument("signoff")
    parser.add_argument("hold_classes")
    parser.add_argument("--db-dump")
    options = parser.parse_args()

    try:
        power = read_power(Path(options.signoff) / "power" / "instances.tsv")
        holds, chains, moved = read_hold_classes(Path(options.hold_classes))
        if options.db_dump:
            areas, drivers = read_dump(Path(options.db_dump))
            area_source = options.db_dump
        else:
            areas, drivers = read_lef_areas(), set()
            area_source = "platform LEFs"

        missing = sorted(name for name in holds if name not in power)
        if missing:
            raise Failure(f"{len(missing)} hold buffers not in the power file, first {missing[0]}")
        if options.db_dump:
            absent = [name for name in power if name not in areas]
            if absent:
                raise Failure(f"{len(absent)} instances not in {options.db_dump}, first {absent[0]}")

        # sums by class
        sums = {}
        counts = {}
        hold_area = {}
        by_name = 0
        by_net = 0
        for name, (cell, values) in power.items():
            kind = class_of(name, cell, holds, drivers)
            if kind == "clock tree":
                by_name += bool(CLOCK_NAMES.match(name) or cell.startswith("ICG"))
                by_net += name in drivers
            if kind == "registers":
                internal, switching, leakage, _ = values
                split = {"register internal (clock pins)": [internal, 0.0, 0.0, internal],
                         "register switching and leakage": [0.0, switching, leakage, switching + leakage]}
            else:
                split = {kind: values}
            for part, numbers in split.items():
                total = sums.setdefault(part, [0.0] * 4)
                for index, value in enumerate(numbers):
                    total[index] += value
                counts[part] = counts.get(part, 0) + 1
            if kind.startswith("hold "):
                key = name if options.db_dump else cell
                if key not in areas:
                    raise Failure(f"no area for {cell} ({name}) in {area_source}")
                hold_area[kind] = hold_area.get(kind, 0.0) + areas[key]
    except Failure as failure:
        print(f"FAIL  power classes  {failure}")
        return 1

    whole = [sum(values[index] for values in sums.values()) for index in range(4)]
    hold_kinds = sorted((kind for kind in sums if kind.startswith("hold ")),
                        key=lambda kind: -sums[kind][3])
    order = (["macros", "clock tree", "register internal (clock pins)"] + hold_kinds
             + ["register switching and leakage", "other logic", "fill, tap and decap"])

    # ======================================================================
    # Tables
    # ======================================================================
    mw = 1e3
    rule = "-" * 96
    print(f"Power by class, {len(power)} instances of {options.signoff}/power/instances.tsv (mW)")
    print(rule)
    print(f"{'class':34s}{'instances':>10s}{'internal':>11s}{'switching':>11s}"
          f"{'leakage':>10s}{'total':>10s}{'share':>9s}")
    print(rule)
    for kind in order:
        if kind not in sums:
            continue
        internal, switching, leakage, total = sums[kind]
        print(f"{kind:34s}{counts[kind]:10d}{internal * mw:11.3f}{switching * mw:11.3f}"
              f"{leakage * mw:10.4f}{total * mw:10.3f}{100 * total / whole[3]:8.2f}%")
    print(rule)
    print(f"{'total':34s}{len(power):10d}{whole[0] * mw:11.3f}{whole[1] * mw:11.3f}"
          f"{whole[2] * mw:10.4f}{whole[3] * mw:10.3f}{100.0:8.2f}%")
    print()

    buffers = sum(counts[kind] for kind in hold_kinds)
    print(f"Hold buffers by class, from {options.hold_classes}")
    print(rule)
    print(f"{'class':20s}{'chains':>8s}{'buffers':>9s}{'area um2':>11s}{'total mW':>11s}"
          f"{'share':>9s}{'uW each':>10s}")
    print(rule)
    for kind in hold_kinds:
        label = kind[len("hold "):]
        total = sums[kind][3]
        print(f"{label:20s}{chains[label]:8d}{counts[kind]:9d}{hold_area[kind]:11.2f}"
              f"{total * mw:11.3f}{100 * total / whole[3]:8.2f}%{total * 1e6 / counts[kind]:10.2f}")
    print(rule)
    all_hold = sum(sums[kind][3] for kind in hold_kinds)
    print(f"{'total':20s}{sum(chains.values()):8d}{buffers:9d}{sum(hold_area.values()):11.2f}"
          f"{all_hold * mw:11.3f}{100 * all_hold / whole[3]:8.2f}%")
    print()

    # notes
    clock_rule = "names clkbuf_*, clkload*, skew_*, ICG* masters"
    if options.db_dump:
        clock_rule += ", and every driver of a clock net in the database"
    print(f"Clock tree: {clock_rule} ({counts.get('clock tree', 0)} instances, "
          f"{by_name} by name or master, {by_net} driving a clock net).")
    print("Registers (DFF*, SDF* masters): their internal power, which holds the clock pin's, "
          "is given apart from their switching and leakage.")
    print(f"Hold buffers: the instances listed in the hold report, each once. A buffer listed "
          f"under two classes counts in the first class it appears under (listed again: {moved}).")
    print("Switching power is booked to the driver of each net, so the clock tree's holds the "
          "load of the register clock pins.")
    print(f"Hold buffer area: master size from {area_source}.")
    print("Fill, tap and decap: FILLER*, DECAP* and TAPCELL* masters.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
