#!/usr/bin/env python3
# ==========================================================================
# check_reference.py : port budget reference registers, flow and sign-off
# ==========================================================================
"""Compare the register that each clock's port budgets count from in the
flow with the one sign-off chose, and print one line a clock, mode and
corner, then a verdict.

    python3 tests/f900b/check_reference.py CLOCKS_TXT ARRIVALS_TSV SIGNOFF_DIR
        [--tolerance-ps 1.0] [--write-bad DIR]

CLOCKS_TXT and ARRIVALS_TSV are the flow's clock report on the final
database (make f900b-clocks): the reference register that the flow picks
with both corners loaded, and every register's clock arrival at each
corner. Sign-off times one corner a session and writes the reference of
each input delay into timing/MODE/CORNER/sta.tsv. At SS and FF the two
must name the same register, or registers whose clock arrivals at that
corner differ by no more than the tolerance, because the budget counts
from that arrival. TT, which the flow does not time, is stated only.
Exits with 1 where a pair differs, or a file, corner or clock is missing
or cannot be read. With --write-bad, a copy of sign-off's timing tables
is written to DIR instead, in which every reference at SS and FF is the
register farthest from the flow's at that corner; the check must fail on
it."""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("core_clk", "row_clk", "apb_clk")
MODES = ("func_on", "func_off", "shift")
CORNERS = {"SS": "slow", "FF": "fast", "TT": None}


def flow_references(path):
    found = {}
    clock = None
    for line in path.read_text().splitlines():
        match = re.match(r"clock (\S+), \d+ registers", line)
        if match:
            clock = match.group(1)
            continue
        match = re.match(r"\s+(\S+)\s+reference, all corners\s+\S+\s+(\S+)$", line)
        if match and clock:
            found.setdefault(clock, set()).add(match.group(2))
    problems = [clock for clock in CLOCKS if len(found.get(clock, ())) != 1]
    if problems:
        raise ValueError(f"{path}: no single flow reference for {', '.join(problems)}")
    return {clock: found[clock].pop() for clock in CLOCKS}


def arrivals(path):
    table = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["clock", "corner", "pin", "ps"]:
        raise ValueError(f"{path}: not an arrival table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: unread line")
        table[(fields[0], fields[1], fields[2])] = float(fields[3])
    return table


def signoff_references(path):
    found = {}
    for line in path.read_text().splitlines():
        if not line.startswith("sdc\tset_input_delay"):
            continue
        fields = line.split("\t")
        if "-reference_pin" not in fields:
            continue
        clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
        pin = fields[fields.index("-reference_pin") + 1].removeprefix("pins:")
        found.setdefault(clock, set()).add(pin)
    return found


def write_bad(arguments, flow, table):
    for mode in MODES:
        for corner, flow_corner in CORNERS.items():
            source = arguments.signoff / "timing" / mode / corner / "sta.tsv"
            target = arguments.write_bad / "timing" / mode / corner / "sta.tsv"
            try:
                text = source.read_text()
            except OSError as error:
                print(f"FAIL  reference  {error}")
                return 1
            if flow_corner is not None:
                for clock, pins in signoff_references(source).items():
                    if clock not in flow:
                        continue
                    here = table.get((clock, flow_corner, flow[clock]))
                    others = [(abs(time - here), pin) for (name, corner_name, pin), time in table.items()
                              if name == clock and corner_name == flow_corner] if here is not None else []
                    if not others:
                        print(f"FAIL  reference  no arrivals of {clock} at {flow_corner}")
                        return 1
                    farthest = max(others)[1]
                    for pin in pins:
                        text = text.replace(f"pins:{pin}\t", f"pins:{farthest}\t")
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
    print(f"reference: bad copy of the timing tables in {arguments.write_bad}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Reference registers of the port budgets")
    parser.add_argument("clocks", type=Path)
    parser.add_argument("arrivals", type=Path)
    parser.add_argument("signoff", type=Path)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--write-bad", type=Path)
    arguments = parser.parse_args()

    try:
        flow = flow_references(arguments.clocks)
        table = arrivals(arguments.arrivals)
    except (OSError, ValueError) as error:
        print(f"FAIL  reference  {error}")
        return 1

    if arguments.write_bad:
        return write_bad(arguments, flow, table)

    failed = False
    print(f"{'clock':9} {'mode':9} {'corner':6} {'ps apart':>8}  verdict  sign-off's reference (flow: named per clock below)")
    for clock in CLOCKS:
        print(f"{clock:9} flow                         {flow[clock]}")
    for mode in MODES:
        for corner, flow_corner in CORNERS.items():
            path = arguments.signoff / "timing" / mode / corner / "sta.tsv"
            try:
                chosen = signoff_references(path)
            except OSError as error:
                print(f"FAIL  reference  {error}")
                return 1
            for clock in CLOCKS:
                pins = chosen.get(clock, set())
                if len(pins) != 1:
                    print(f"{clock:9} {mode:9} {corner:6} {'':>8}  FAIL     {len(pins)} references in {path}")
                    failed = True
                    continue
                pin = next(iter(pins))
                if flow_corner is None:
                    print(f"{clock:9} {mode:9} {corner:6} {'':>8}  stated   {pin}")
                    continue
                if pin == flow[clock]:
                    print(f"{clock:9} {mode:9} {corner:6} {0.0:8.2f}  same     {pin}")
                    continue
                keys = [(clock, flow_corner, pin), (clock, flow_corner, flow[clock])]
                missing = [key[2] for key in keys if key not in table]
                if missing:
                    print(f"{clock:9} {mode:9} {corner:6} {'':>8}  FAIL     no flow arrival for {', '.join(missing)}")
                    failed = True
                    continue
                apart = abs(table[keys[0]] - table[keys[1]])
                verdict = "near" if apart <= arguments.tolerance_ps else "FAIL"
                failed |= verdict == "FAIL"
                print(f"{clock:9} {mode:9} {corner:6} {apart:8.2f}  {verdict:8} {pin}")
    print(f"{'FAIL' if failed else 'PASS'}  reference  sign-off counts each budget from the flow's register"
          f" or one within {arguments.tolerance_ps:g} ps of it at SS and FF")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
