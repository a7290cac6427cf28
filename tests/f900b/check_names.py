#!/usr/bin/env python3
# ==========================================================================
# check_names.py : revision B's renamed views against the raw ones
# ==========================================================================
"""Check the renamed hand-off set of eri_engine_tall_f900b against the raw
set of its layout, and print one PASS or FAIL line a check.

Usage: check_names.py RAW_DIR GRADE_DIR [--work DIR] [--timer COMMAND]

The tile's checks (tests/tall/check_names.py) with revision B's name: every
view present and renamed, no other text changed, the GDS's top cell and
the timer linking the cell from each of the six models."""

import importlib.util
import sys
from pathlib import Path

TARGET = "eri_engine_tall_f900b"

path = Path(__file__).resolve().parents[1] / "tall" / "check_names.py"
spec = importlib.util.spec_from_file_location("tall_check_names", path)
tile = importlib.util.module_from_spec(spec)
spec.loader.exec_module(tile)
tile.TARGET = TARGET

if __name__ == "__main__":
    sys.exit(tile.main())
