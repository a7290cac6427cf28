#!/usr/bin/env python3
# ==========================================================================
# compare_layouts.py : metal-only check of an ECO DEF against its start
# ==========================================================================
"""Compare two DEF files of one block section by section.

Usage: compare_layouts.py START.def ECO.def [--touched NET ...]

Components, pins, special nets, rows, tracks, vias and blockages must be
equal. Nets may differ only where listed with --touched; every other net
must keep its connections and its routing exactly. Prints one PASS or
FAIL line a section and exits with 1 on any failure or unread input.
"""
import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES")


def read_def(path):
    """Header lines and the statements of each section, by item name."""
    header = []
    sections = {}
    current = None
    item = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            first = text.split(" ", 1)[0] if text else ""
            if current is None:
                if first in SECTIONS:
                    current = first
                    sections[current] = {}
                    continue
                if text and not text.startswith("#"):
                    header.append(text)
                continue
            if text == f"END {current}":
                current = None
                item = None
                continue
            if text.startswith("- "):
                item = text[2:].split(" ", 1)[0]
                if item in sections[current]:
                    item = f"{item}#{len(sections[current])}"
                sections[current][item] = [text]
            elif item is not None and text:
                sections[current][item].append(text)
    if current is not None:
        raise ValueError(f"{path}: section {current} has no end")
    return header, sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--touched", nargs="*", default=[])
    args = parser.parse_args()

    try:
        start_header, start = read_def(args.start)
        eco_header, eco = read_def(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL  inputs   {error}")
        return 1

    failed = 0

    def report(ok, name, text):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<12} {text}")

    # design, die, rows and tracks
    differ = [line for line in set(start_header) ^ set(eco_header)
              if not line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS"))]
    report(not differ, "header", f"{len(start_header)} lines" + (f", first change {differ[0][:80]}" if differ else ""))

    for section in SECTIONS:
        if section not in start or section not in eco:
            report(section not in start and section not in eco, section.lower(),
                   "absent from both" if section not in start and section not in eco else "absent from one")
            continue
        before = start[section]
        after = eco[section]
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
        if section == "NETS":
            touched = set(args.touched)
            unexpected = [name for name in added + removed + changed if name not in touched]
            report(not unexpected and not removed, "nets",
                   f"{len(before)} before, {len(added)} added, {len(removed)} removed, "
                   f"{len(changed)} rerouted or rewired: {' '.join(added + changed) or 'none'}"
                   + (f"; not in the touched list: {' '.join(unexpected[:10])}" if unexpected else ""))
            untouched = sorted(touched - set(added) - set(changed))
            if untouched:
                report(False, "touched", f"listed but unchanged: {' '.join(untouched)}")
        else:
            differ = added + removed + changed
            report(not differ, section.lower(),
                   f"{len(before)} items" + (f", {len(added)} added, {len(removed)} removed, "
                                             f"{len(changed)} changed, first {differ[:3]}" if differ else ", equal"))

    print(f"compare_layouts: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
