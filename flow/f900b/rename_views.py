#!/usr/bin/env python3
# ==========================================================================
# rename_views.py : hand-off views renamed to eri_engine_tall_f900b
# ==========================================================================
"""Write the hand-off set of revision B of the 900 MHz grade from the raw
views of its layout.

Usage: rename_views.py RAW_DIR OUT_DIR

The tile's renaming (flow/tall/rename_views.py) with revision B's name as
the target: the cell eri_engine becomes eri_engine_tall_f900b wherever a
view names the design, and only there."""

import importlib.util
import sys
from pathlib import Path

TARGET = "eri_engine_tall_f900b"

path = Path(__file__).resolve().parents[1] / "tall" / "rename_views.py"
spec = importlib.util.spec_from_file_location("tall_rename_views", path)
tile = importlib.util.module_from_spec(spec)
spec.loader.exec_module(tile)
tile.TARGET = TARGET

if __name__ == "__main__":
    sys.exit(tile.main())
