#!/usr/bin/env python3
# ==========================================================================
# rename_views.py : hand-off views renamed to eri_engine_tall
# ==========================================================================
"""Write the tall tile's hand-off set from the raw views of its layout.

Usage: rename_views.py RAW_DIR OUT_DIR

The layout is built as eri_engine, so its views name that cell. Here the
cell becomes eri_engine_tall wherever a view names the design, and only
there: instance names, net names and the power domains stay as they are.
Prints one line a file written. Exits with 1 where a view is missing or
a name that should change is not found exactly as expected; such a view
is not written, and a stale copy of it is removed."""

import os
import re
import sys
from pathlib import Path

SOURCE = "eri_engine"
TARGET = "eri_engine_tall"
MODES = ("func_on", "func_off", "shift")
CORNERS = ("ss", "ff")


class Failure(Exception):
    pass


# ==========================================================================
# Renaming rules
# ==========================================================================
# Each rule is a pattern, its replacement and the number of lines that
# must match it. Lines that mention the old name under no rule are kept.
def lef_rules():
    return [
        (rf"^MACRO {SOURCE}$", f"MACRO {TARGET}", 1),
        (rf"^(\s*)FOREIGN {SOURCE}( .*;)$", rf"\1FOREIGN {TARGET}\2", 1),
        (rf"^END {SOURCE}$", f"END {TARGET}", 1),
    ]


def liberty_rules(mode, corner):
    return [
        (rf"^library \({SOURCE}_{mode}_{corner}\) \{{$", f"library ({TARGET}_{mode}_{corner}) {{", 1),
        (rf'^(\s*)cell \(("?){SOURCE}("?)\) \{{$', rf"\1cell (\2{TARGET}\3) {{", 1),
    ]


def netlist_rules():
    return [(rf"^module {SOURCE} \(", f"module {TARGET} (", 1)]


def spef_rules():
    return [(rf'^\*DESIGN "{SOURCE}"$', f'*DESIGN "{TARGET}"', 1)]


def upf_rules():
    return [
        (rf"^# {SOURCE}\.upf : ", f"# {TARGET}.upf : ", 1),
        (rf"^set_design_top {SOURCE}$", f"set_design_top {TARGET}", 1),
    ]


def pins_rules():
    return [
        (rf"^# {SOURCE} pin order", f"# {TARGET} pin order", 1),
        (rf"^(#.*\b){SOURCE}\.lef\b", rf"\1{TARGET}.lef", None),
    ]


# The third header line names the project's own constraints file, which
# keeps its name.
def sdc_rules(mode):
    return [
        (rf"^# {SOURCE}, mode {mode}: ", f"# {TARGET}, mode {mode}: ", 1),
        (rf"^current_design {SOURCE}$", f"current_design {TARGET}", 1),
    ]


def text_views():
    views = [(".lef", lef_rules()), (".v", netlist_rules()), (".upf", upf_rules()),
             ("_pins.txt", pins_rules())]
    views += [(f"_{corner}.spef", spef_rules()) for corner in CORNERS]
    views += [(f"_{mode}_{corner}.lib", liberty_rules(mode, corner)) for mode in MODES for corner in CORNERS]
    views += [(f"_{mode}.sdc", sdc_rules(mode)) for mode in MODES]
    return views


# ==========================================================================
# Writers
# ==========================================================================
def rename_text(source, target, rules):
    compiled = [(re.compile(pattern), replacement, count) for pattern, replacement, count in rules]
    found = [0] * len(compiled)
    kept = 0
    with open(source, newline="") as reader, open(target, "w", newline="") as writer:
        for line in reader:
            if SOURCE in line:
                body = line.rstrip("\r\n")
                ending = line[len(body):]
                for index, (pattern, replacement, _) in enumerate(compiled):
                    renamed, hits = pattern.subn(replacement, body)
                    if hits:
                        found[index] += 1
                        line = renamed + ending
                        break
                else:
                    kept += 1
            writer.write(line)
    problems = [f"'{pattern.pattern}' on {hits} lines, not {count}"
                for (pattern, _, count), hits in zip(compiled, found)
                if count is not None and hits != count]
    if problems:
        raise Failure("; ".join(problems))
    return f"{sum(found)} lines renamed, {kept} other mentions kept"


def rename_gds(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [SOURCE]:
        raise Failure(f"top cells {tops}, not exactly {SOURCE}")
    if layout.cell(TARGET) is not None:
        raise Failure(f"a cell {TARGET} is already in the layout")
    layout.rename_cell(layout.top_cell().cell_index(), TARGET)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = layout.meta_info_value("libname") or "LIB"
    layout.write(str(target), options)
    return f"top cell {SOURCE} renamed, {layout.cells()} cells"


# ==========================================================================
# Main
# ==========================================================================
def write_view(raw, out, suffix, writer):
    source = raw / f"{SOURCE}{suffix}"
    target = out / f"{TARGET}{suffix}"
    partial = out / f".{target.name}.partial"
    try:
        if not source.is_file():
            raise Failure(f"{source} is missing")
        detail = writer(source, partial)
        os.replace(partial, target)
        print(f"wrote {target.name:34s} {detail}")
        return True
    except Exception as error:
        partial.unlink(missing_ok=True)
        target.unlink(missing_ok=True)
        print(f"FAILED {target.name:33s} {error}")
        return False


def main():
    if len(sys.argv) != 3:
        print(__doc__.split("\n\n")[1])
        return 1
    raw, out = Path(sys.argv[1]), Path(sys.argv[2])
    if raw.resolve() == out.resolve():
        print("FAILED the output folder must not be the raw folder")
        return 1
    out.mkdir(parents=True, exist_ok=True)

    results = [write_view(raw, out, ".gds", rename_gds)]
    for suffix, rules in text_views():
        results.append(write_view(raw, out, suffix,
                                  lambda source, target, rules=rules: rename_text(source, target, rules)))
    failed = results.count(False)
    print(f"rename_views: {len(results) - failed} views written to {out}, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
