#!/usr/bin/env python3
# ==========================================================================
# shift_model.py : timing models with one clock arriving later
# ==========================================================================
"""Write a copy of a hand-off set's six timing models in which one clock's
min_clock_tree_path and max_clock_tree_path tables grow by a number of ps,
as a bad input for the latency comparison.

    python3 tests/f900b/shift_model.py VIEW_DIR NAME CLOCK PS OUT_DIR

Exits with 1 where a model is missing or holds no such tables."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "f900"))
import bad_views  # noqa: E402
from compare_models import CORNERS, MODES, Model, Unreadable  # noqa: E402


def main():
    if len(sys.argv) != 6:
        print(__doc__.split("\n\n")[1])
        return 1
    view_dir, name, clock, shift, out_dir = sys.argv[1:]
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    bad_views.SHIFT_PS = float(shift)
    for mode in MODES:
        for corner in CORNERS:
            path = Path(view_dir) / f"{name}_{mode}_{corner}.lib"
            try:
                model = Model(path)
            except Unreadable as error:
                print(f"shift_model: {error}")
                return 1
            (out / path.name).write_text(bad_views.shift_clock(model, clock))
    print(f"shift_model: {clock} {float(shift):+g} ps in {len(MODES) * len(CORNERS)} models in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
