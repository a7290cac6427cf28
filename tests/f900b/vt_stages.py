#!/usr/bin/env python3
# ==========================================================================
# vt_stages.py : flow stage that chose each SLVT cell
# ==========================================================================
"""Follows every standard cell from the synthesized netlist through the
stage databases and counts, for each stage, the cells that became SLVT
there: SLVT at that stage, and absent or of another flavour before it.

    python3 tests/f900b/vt_stages.py NETLIST PLACE CTS GRT ECO FINAL

NETLIST is the synthesized Verilog, the others are dumps written by
dump_masters.tcl from 3_place.odb, 4_cts.odb, 5_1_grt.odb, 5_4_eco.odb and
6_final.odb. Fill, decap and tap cells (LEF classes CORE_SPACER and
CORE_WELLTAP, masters FILLER*, DECAP*, TAPCELL*) and macros (BLOCK) are
left out everywhere; tie cells count as standard cells.

Exits with 1 where a file is missing or empty, or a line cannot be read."""

import re
import sys
from pathlib import Path

STAGES = ["synthesis", "placement repair", "clock tree + post-tree repair",
          "global-route repair", "routed ECO stage", "final"]
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LEFT_OUT_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "BLOCK")
LEFT_OUT_MASTERS = ("FILLER", "DECAP", "TAPCELL", "fakeram", "fakeregfile")
INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")


class Failure(Exception):
    pass


# ==========================================================================
# Inputs
# ==========================================================================

def read_netlist(path):
    if not path.is_file():
        raise Failure(f"no {path}")
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or not (FLAVOUR.search(words[0]) or words[0].startswith(LEFT_OUT_MASTERS)):
                continue
            match = INSTANCE.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"unread instance at line {number} of {path}")
            master, name = match.groups()
            if master.startswith(LEFT_OUT_MASTERS):
                continue
            cells[name.lstrip("\\")] = (master, 0.0)
    if not cells:
        raise Failure(f"no standard cells in {path}")
    return cells


def read_dump(path):
    if not path.is_file():
        raise Failure(f"no {path}")
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("die", "pin", "port"):
                continue
            try:
                if fields[0] != "inst" or len(fields) != 9:
                    raise ValueError
                name, master, kind, area = fields[1], fields[2], fields[3], float(fields[4])
            except ValueError:
                raise Failure(f"unread line {number} of {path}")
            if kind in LEFT_OUT_TYPES or master.startswith(LEFT_OUT_MASTERS):
                continue
            if not FLAVOUR.search(master):
                raise Failure(f"instance {name} of unknown master {master} in {path}")
            cells[name.replace("\\", "")] = (master, area)
    if not cells:
        raise Failure(f"no standard cells in {path}")
    return cells


def slvt(master):
    return master.endswith("_ASAP7_75t_SL")


def kind_of(name, master):
    if name.startswith("hold"):
        return "hold buffers (hold*)"
    if master.startswith(("BUF", "HB")):
        return "other buffers (BUF*, HB*)"
    if master.startswith(("INV", "CKINV")):
        return "inverters (INV*, CKINV*)"
    return "other logic"


def main():
    if len(sys.argv) != 7:
        print(__doc__.split("\n\n")[1])
        return 1
    try:
        stages = [read_netlist(Path(sys.argv[1]))]
        stages += [read_dump(Path(path)) for path in sys.argv[2:]]
    except Failure as failure:
        print(f"FAIL  vt stages  {failure}")
        return 1

    # cells chosen SLVT at each stage
    chosen = []
    added = []
    previous = {}
    for cells in stages:
        chosen.append({name for name, (master, _) in cells.items()
                       if slvt(master) and not slvt(previous.get(name, ("", 0.0))[0])})
        added.append(sum(1 for name in cells if name not in previous))
        previous = cells

    # the last stage that chose each final SLVT cell
    kept = [0] * len(stages)
    for name, (master, _) in stages[-1].items():
        if slvt(master):
            kept[max(index for index in range(len(stages)) if name in chosen[index])] += 1

    rule = "-" * 92
    print("SLVT cells by the stage that chose them")
    print(rule)
    print(f"{'stage':32s}{'cells':>8s}{'new':>7s}{'SLVT':>7s}{'share':>9s}"
          f"{'chosen here':>13s}{'kept to end':>14s}")
    print(rule)
    for index, cells in enumerate(stages):
        count = sum(1 for master, _ in cells.values() if slvt(master))
        print(f"{STAGES[index]:32s}{len(cells):8d}{added[index]:7d}{count:7d}"
              f"{100 * count / len(cells):8.2f}%{len(chosen[index]):13d}{kept[index]:14d}")
    print(rule)
    print(f"{'total':32s}{'':31s}{sum(len(names) for names in chosen):13d}{sum(kept):14d}")
    print()

    # end state
    final = stages[-1]
    total_area = sum(area for _, area in final.values())
    slvt_cells = {name: cell for name, cell in final.items() if slvt(cell[0])}
    slvt_area = sum(area for _, area in slvt_cells.values())
    print(f"Final: {len(slvt_cells)} of {len(final)} standard cells are SLVT "
          f"({100 * len(slvt_cells) / len(final):.2f}%), {slvt_area:.2f} of {total_area:.2f} um2 "
          f"({100 * slvt_area / total_area:.2f}% of the area).")
    print()

    kinds = {}
    for name, (master, area) in slvt_cells.items():
        entry = kinds.setdefault(kind_of(name, master), [0, 0.0])
        entry[0] += 1
        entry[1] += area
    print("Final SLVT cells by kind")
    print(rule)
    print(f"{'kind':32s}{'cells':>9s}{'share':>9s}{'area um2':>12s}")
    print(rule)
    for kind in ("hold buffers (hold*)", "other buffers (BUF*, HB*)",
                 "inverters (INV*, CKINV*)", "other logic"):
        count, area = kinds.get(kind, [0, 0.0])
        print(f"{kind:32s}{count:9d}{100 * count / max(len(slvt_cells), 1):8.2f}%{area:12.2f}")
    print(rule)
    print()
    print("Left out everywhere: LEF classes CORE_SPACER, CORE_WELLTAP and BLOCK, and masters "
          "FILLER*, DECAP*, TAPCELL*, fakeram*, fakeregfile*. Tie cells are counted.")
    print("Placement repair covers every step from the netlist to 3_place.odb, the floorplan's included.")
    print("A cell is chosen SLVT at a stage if it is SLVT there and was absent or not SLVT "
          "at the stage before. 'new' counts cells absent at the stage before. 'kept to end'\n"
          "gives each final SLVT cell to the last stage that chose it, so it sums to the final count.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
