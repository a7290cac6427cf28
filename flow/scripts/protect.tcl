# ==========================================================================
# protect.tcl : domain border held before any repair
# ==========================================================================

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl
hold_boundary 1
