#!/usr/bin/env python3
# ==========================================================================
# check_names.py : tall tile's views against the raw views
# ==========================================================================
"""Check the renamed hand-off set of eri_engine_tall against the raw set
of its layout, and print one PASS or FAIL line a check.

Usage: check_names.py RAW_DIR TILE_DIR [--work DIR] [--timer COMMAND]

Exits with 1 where any check fails or cannot run."""

import argparse
import itertools
import re
import shlex
import subprocess
import sys
import tempfile
import time
from pathlib import Path

SOURCE = "eri_engine"
TARGET = "eri_engine_tall"
MODES = ("func_on", "func_off", "shift")
CORNERS = ("ss", "ff")

SUFFIXES = [".lef", ".v", ".upf", "_pins.txt"]
SUFFIXES += [f"_{corner}.spef" for corner in CORNERS]
SUFFIXES += [f"_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
SUFFIXES += [f"_{mode}.sdc" for mode in MODES]
TEXT_VIEWS = list(SUFFIXES)
SUFFIXES.insert(0, ".gds")

# Design names in each kind of view: the old name in group 'name' is the
# one that becomes the tile's.
DESIGN_NAMES = {
    ".lef": [r"^MACRO (?P<name>eri_engine)$", r"^\s*FOREIGN (?P<name>eri_engine) ", r"^END (?P<name>eri_engine)$"],
    ".lib": [r"^library \((?P<name>eri_engine)_\w+\)", r'^\s*cell \("?(?P<name>eri_engine)"?\)'],
    ".v": [r"^module (?P<name>eri_engine) \("],
    ".spef": [r'^\*DESIGN "(?P<name>eri_engine)"$'],
    ".upf": [r"^# (?P<name>eri_engine)\.upf ", r"^set_design_top (?P<name>eri_engine)$"],
    ".txt": [r"^# (?P<name>eri_engine) pin order", r"^#.* (?P<name>eri_engine)\.lef\b"],
    ".sdc": [r"^# (?P<name>eri_engine), mode ", r"^current_design (?P<name>eri_engine)$"],
}

# The old name used as a cell, in any view of the tile.
OLD_CELL = {
    ".lef": [r"^MACRO\s+eri_engine\s*$", r"^END\s+eri_engine\s*$", r"\bFOREIGN\s+eri_engine\s"],
    ".lib": [r'\bcell\s*\(\s*"?eri_engine"?\s*\)', r'^\s*library\s*\(\s*"?eri_engine(?!_tall)'],
    ".v": [r"^\s*module\s+eri_engine[\s(]"],
    ".spef": [r'^\*DESIGN\s+"eri_engine"'],
    ".upf": [r"\bset_design_top\s+eri_engine\s*$"],
    ".sdc": [r"\bcurrent_design\s+eri_engine\s*$"],
}


class Failure(Exception):
    pass


# ==========================================================================
# Readers
# ==========================================================================
LAYOUTS = {}


def layout(path):
    import klayout.db as db

    if path not in LAYOUTS:
        if not path.is_file():
            raise Failure(f"{path} is missing")
        loaded = db.Layout()
        loaded.read(str(path))
        LAYOUTS[path] = loaded
    return LAYOUTS[path]


def kind(suffix):
    return "." + suffix.rsplit(".", 1)[1]


def renamed(line, patterns):
    for pattern in patterns:
        found = pattern.search(line)
        if found:
            return line[:found.start("name")] + TARGET + line[found.end("name"):]
    return line


def module_ports(path):
    """Port declarations of the tile's module, as (direction, range, name)."""
    header = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(" wire ") or line.startswith(" assign ") or "(." in line:
                break
            header.append(line)
    text = "".join(header)
    if not re.search(rf"^module {TARGET} \(", text, re.M):
        raise Failure(f"{path.name}: no module {TARGET} header")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M)
    if not ports:
        raise Failure(f"{path.name}: no ports in the header of {TARGET}")
    return ports


# ==========================================================================
# Checks
# ==========================================================================
def check_files(raw, tile, work, timer):
    problems = []
    missing = [f"{TARGET}{suffix}" for suffix in SUFFIXES
               if not (tile / f"{TARGET}{suffix}").is_file() or (tile / f"{TARGET}{suffix}").stat().st_size == 0]
    if missing:
        problems.append(f"missing or empty: {', '.join(missing)}")
    stray = sorted(path.name for path in tile.iterdir()
                   if path.name.startswith(SOURCE) and not path.name.startswith(TARGET))
    if stray:
        problems.append(f"views under the old name: {', '.join(stray)}")
    if problems:
        raise Failure("; ".join(problems))
    return f"{len(SUFFIXES)} views of {TARGET} in {tile}"


def check_text(raw, tile, work, timer):
    problems = []
    changed = 0
    lines = 0
    for suffix in TEXT_VIEWS:
        patterns = [re.compile(pattern) for pattern in DESIGN_NAMES[kind(suffix)]]
        ours = raw / f"{SOURCE}{suffix}"
        theirs = tile / f"{TARGET}{suffix}"
        renamed_here = 0
        number = 0
        try:
            with open(ours, newline="") as first, open(theirs, newline="") as second:
                for number, (old, new) in enumerate(itertools.zip_longest(first, second), 1):
                    if old is None or new is None:
                        problems.append(f"{theirs.name} is {'longer' if old is None else 'shorter'} than {ours.name}")
                        renamed_here = None
                        break
                    expected = renamed(old, patterns) if SOURCE in old else old
                    if new != expected:
                        problems.append(f"{theirs.name}:{number}: '{new.rstrip()}' where '{expected.rstrip()}' is expected")
                        renamed_here = None
                        break
                    if new != old:
                        renamed_here += 1
        except OSError as error:
            problems.append(f"{error.filename}: {error.strerror}")
            continue
        lines += number
        if renamed_here is None:
            continue
        if renamed_here == 0:
            problems.append(f"{theirs.name}: no design name renamed")
        changed += renamed_here
    if problems:
        raise Failure("; ".join(problems[:3]))
    return f"{len(TEXT_VIEWS)} text views, {lines} lines, equal to the raw views but for {changed} design names"


def check_gds(raw, tile, work, timer):
    import klayout.db as db

    ours = layout(raw / f"{SOURCE}.gds")
    theirs = layout(tile / f"{TARGET}.gds")
    problems = []
    old_tops = [cell.name for cell in ours.top_cells()]
    new_tops = [cell.name for cell in theirs.top_cells()]
    if old_tops != [SOURCE] or new_tops != [TARGET]:
        problems.append(f"top cells {old_tops} in the raw GDS and {new_tops} in the tile's")
    old_names = {cell.name for cell in ours.each_cell()}
    new_names = {cell.name for cell in theirs.each_cell()}
    expected = (old_names - {SOURCE}) | {TARGET}
    if new_names != expected:
        problems.append(f"cells {sorted(new_names - expected)[:3]} not expected in the tile's GDS, "
                        f"{sorted(expected - new_names)[:3]} missing")
    if abs(ours.dbu - theirs.dbu) > 1e-12:
        problems.append(f"database units {ours.dbu} and {theirs.dbu}")
    if problems:
        raise Failure("; ".join(problems))

    # counts of every cell, then the full comparison
    shapes = 0
    instances = 0
    for cell in ours.each_cell():
        twin = theirs.cell(TARGET if cell.name == SOURCE else cell.name)
        for layer in ours.layer_indexes():
            info = ours.get_info(layer)
            count = cell.shapes(layer).size()
            other = theirs.find_layer(info)
            if count != (twin.shapes(other).size() if other is not None else 0):
                problems.append(f"{cell.name} {info}: {count} shapes in the raw GDS")
            shapes += count
        if cell.child_instances() != twin.child_instances():
            problems.append(f"{cell.name}: {cell.child_instances()} instances in the raw GDS, {twin.child_instances()}")
        instances += cell.child_instances()
    if problems:
        raise Failure(f"{len(problems)} differences, first: {'; '.join(problems[:3])}")

    # Compare under the raw top name so that cells pair up by name.
    top = theirs.cell(TARGET)
    theirs.rename_cell(top.cell_index(), SOURCE)
    try:
        same = db.LayoutDiff().compare(ours, theirs, 0)
    finally:
        theirs.rename_cell(top.cell_index(), TARGET)
    if not same:
        raise Failure("the layouts differ beyond the top cell's name (shapes, instances or properties)")
    return (f"{len(new_names)} cells, {shapes} shapes and {instances} instances equal the raw GDS, "
            f"properties included; only the top is renamed {SOURCE} -> {TARGET}")


def check_old_cell(raw, tile, work, timer):
    found = []
    for suffix in TEXT_VIEWS:
        patterns = [re.compile(pattern) for pattern in OLD_CELL.get(kind(suffix), [])]
        if not patterns:
            continue
        path = tile / f"{TARGET}{suffix}"
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if SOURCE in line and any(pattern.search(line) for pattern in patterns):
                    found.append(f"{path.name}:{number}: {line.strip()}")
    gds = layout(tile / f"{TARGET}.gds")
    if gds.cell(SOURCE) is not None:
        found.append(f"{TARGET}.gds: a cell named {SOURCE}")
    if found:
        raise Failure(f"{len(found)} places, first: {'; '.join(found[:3])}")
    return f"no view names {SOURCE} as a cell (LEF, Liberty, netlist, SPEF, UPF, SDC, GDS)"


def check_integration(raw, tile, work, timer):
    ports = module_ports(tile / f"{TARGET}.v")
    names = [name for _, _, name in ports]
    wrapper = work / "tile_wrapper.v"
    lines = [f"module tile_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {TARGET} u_tile ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    wrapper.write_text("\n".join(lines) + "\n")
    bits = 0
    for _, width, _ in ports:
        high, low = (int(value) for value in re.findall(r"\d+", width)) if width else (0, 0)
        bits += abs(high - low) + 1

    # One session a model, because the modes' models differ in their arcs
    # and the timer warns of that when two of them share a session.
    problems = []
    for mode, corner in itertools.product(MODES, CORNERS):
        stem = f"read_{mode}_{corner}"
        script = work / f"{stem}.tcl"
        script.write_text("\n".join([
            f"read_liberty {tile / f'{TARGET}_{mode}_{corner}.lib'}",
            f"read_verilog {wrapper}",
            "link_design tile_wrapper",
            'puts "library: [get_name [get_libs *]]"',
            f'puts "cell: [get_name [get_lib_cells */{TARGET}]]"',
            'puts "pins: [llength [get_pins u_tile/*]]"',
            'puts "read_tile: end"']) + "\n")
        log = work / f"{stem}.log"
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(timer) + [str(script)], stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        text = log.read_text()
        messages = [line for line in text.splitlines() if re.search(r"\b(error|warning)\b", line, re.I)]
        if status != 0 or messages or "read_tile: end" not in text:
            first = messages[0] if messages else (text.strip().splitlines() or ["no output"])[-1]
            problems.append(f"{mode} {corner}: exit {status} (log {log}): {first}")
            continue
        found = dict(re.findall(r"^(library|cell|pins): (.*)$", text, re.M))
        wanted = {"library": f"{TARGET}_{mode}_{corner}", "cell": TARGET, "pins": str(bits)}
        if found != wanted:
            problems.append(f"{mode} {corner}: {found}, not {wanted}")
    if problems:
        raise Failure(f"{len(problems)} of 6 sessions, first: {problems[0]}")
    return (f"the timer links {TARGET} u_tile in a wrapper from each of the six models "
            f"(libraries {TARGET}_<mode>_<corner>), {bits} pins for the netlist's {bits} port bits")


CHECKS = (
    ("a", "files", check_files),
    ("b", "text views", check_text),
    ("c", "gds", check_gds),
    ("d", "old cell name", check_old_cell),
    ("e", "integrator read", check_integration),
)


# ==========================================================================
# Main
# ==========================================================================
def main():
    parser = argparse.ArgumentParser(description=f"Checks of the {TARGET} views against the raw views.")
    parser.add_argument("raw", type=Path, help=f"folder of the raw views ({SOURCE}*)")
    parser.add_argument("tile", type=Path, help=f"folder of the renamed views ({TARGET}*)")
    parser.add_argument("--work", type=Path, help="folder for the timer's files (a temporary one by default)")
    parser.add_argument("--timer", default="sta -no_init -no_splash -exit", help="timer command for check (e)")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory(prefix="check_names_") as scratch:
        work = arguments.work or Path(scratch)
        work.mkdir(parents=True, exist_ok=True)
        failed = 0
        for key, name, check in CHECKS:
            start = time.time()
            label = f"({key}) {name}"
            try:
                detail = check(arguments.raw, arguments.tile, work, arguments.timer)
                print(f"PASS  {label:20s} {detail} [{time.time() - start:.0f} s]")
            except Exception as error:
                print(f"FAIL  {label:20s} {error} [{time.time() - start:.0f} s]")
                failed += 1
            sys.stdout.flush()
    print(f"check_names: {len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
