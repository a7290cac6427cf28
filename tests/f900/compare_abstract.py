#!/usr/bin/env python3
# ==========================================================================
# compare_abstract.py : the grade's abstract against release 1.2's
# ==========================================================================
"""Compares two LEF abstracts that must be equal but for the macro's name,
and prints one PASS or FAIL line.

    python3 tests/f900/compare_abstract.py OLD.lef OLD_NAME NEW.lef NEW_NAME

The macro's name may differ on its MACRO, FOREIGN and END lines only.
Every other line (outline, site, symmetry, each pin with its direction,
use, layer and rectangle, the supply pins' M9 straps and the
obstructions) must be the same text. Exits with 1 on any difference or
where either file has no MACRO of the given name."""

import re
import sys
from pathlib import Path

SHOWN = 5


def macro_lines(path, name):
    text = Path(path).read_text().split("\n")
    starts = [index for index, line in enumerate(text) if line.strip() == f"MACRO {name}"]
    ends = [index for index, line in enumerate(text) if line.strip() == f"END {name}"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise ValueError(f"{path}: not one MACRO {name} ... END {name}")
    lines = []
    for line in text:
        line = re.sub(rf"^MACRO {re.escape(name)}$", "MACRO <name>", line)
        line = re.sub(rf"^(\s*)FOREIGN {re.escape(name)}(\s)", r"\1FOREIGN <name>\2", line)
        line = re.sub(rf"^END {re.escape(name)}$", "END <name>", line)
        lines.append(line.rstrip())
    return lines


def summary(lines):
    pins = sum(1 for line in lines if re.match(r"^\s*PIN\s", line))
    rects = sum(1 for line in lines if re.match(r"^\s*RECT\s", line))
    size = next((line.strip() for line in lines if re.match(r"^\s*SIZE\s", line)), "no SIZE")
    return f"{pins} pins, {rects} rectangles, {size.rstrip(' ;')}"


def main():
    if len(sys.argv) != 5:
        print(__doc__.split("\n\n")[1])
        return 1
    old_path, old_name, new_path, new_name = sys.argv[1:]
    try:
        old = macro_lines(old_path, old_name)
        new = macro_lines(new_path, new_name)
    except (OSError, ValueError) as error:
        print(f"FAIL  abstract  {error}")
        return 1
    differences = []
    for number, (before, after) in enumerate(zip(old, new), 1):
        if before != after:
            differences.append(f"line {number}: {before.strip()!r} -> {after.strip()!r}")
    if len(old) != len(new):
        differences.append(f"{len(new)} lines against {len(old)}")
    if differences:
        print(f"FAIL  abstract  {new_name} differs from {old_name} in {len(differences)} places")
        for difference in differences[:SHOWN]:
            print(f"      {difference}")
        return 1
    print(f"PASS  abstract  {new_name} equals {old_name} but for its name: {summary(new)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
