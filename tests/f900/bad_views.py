#!/usr/bin/env python3
# ==========================================================================
# bad_views.py : a bad copy of a hand-off set for the footprint checks
# ==========================================================================
"""Write a copy of a tile's abstract with one pin moved and of its six
timing models with row_clk arriving later, on which both footprint checks
must fail.

    python3 tests/f900/bad_views.py VIEW_DIR NAME OUT_DIR

The first M4 pin rectangle of row_in_data[0] moves up by one M4 track
(0.048 um); in each model every value of row_clk's min_clock_tree_path and
max_clock_tree_path tables grows by 5 ps. Exits with 1 where either edit
finds nothing to change."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_models import CORNERS, MODES, Model, groups  # noqa: E402

TRACK_UM = 0.048
SHIFT_PS = 5.0


def move_pin(text, pin="row_in_data[0]"):
    start = text.find(f"  PIN {pin}\n")
    end = text.find(f"  END {pin}\n", start)
    if start < 0 or end < 0:
        raise SystemExit(f"bad_views: no PIN {pin} in the abstract")
    body = text[start:end]
    match = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
    if not match:
        raise SystemExit(f"bad_views: no RECT on PIN {pin}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    moved = f"RECT  {x0:g} {y0 + TRACK_UM:.3f} {x1:g} {y1 + TRACK_UM:.3f} ;"
    return text[:start] + body[:match.start()] + moved + body[match.end():] + text[end:]


def shift_clock(model, clock="row_clk"):
    text = model.text
    start, end = model.pins[clock]
    edits = []
    for kind, _, body_start, body_end in groups(text, start, end):
        if kind != "timing" or not re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", text[body_start:body_end]):
            continue
        for match in re.finditer(r'values\s*\(\s*"([^"]*)"', text[body_start:body_end]):
            shifted = ",".join(f"{float(value) + SHIFT_PS:g}" for value in match.group(1).split(","))
            edits.append((body_start + match.start(1), body_start + match.end(1), shifted))
    if len(edits) < 2:
        raise SystemExit(f"bad_views: {len(edits)} clock tree tables on {clock} in {model.path.name}")
    for first, last, value in sorted(edits, reverse=True):
        text = text[:first] + value + text[last:]
    return text


def main():
    if len(sys.argv) != 4:
        print(__doc__.split("\n\n")[1])
        return 1
    views, name, out = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{name}.lef").write_text(move_pin((views / f"{name}.lef").read_text()))
    for mode in MODES:
        for corner in CORNERS:
            path = views / f"{name}_{mode}_{corner}.lib"
            (out / path.name).write_text(shift_clock(Model(path)))
    print(f"bad_views: {name}.lef with row_in_data[0] moved {TRACK_UM} um, "
          f"{len(MODES) * len(CORNERS)} models with row_clk {SHIFT_PS:+g} ps, in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
