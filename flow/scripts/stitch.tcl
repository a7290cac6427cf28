# ==========================================================================
# stitch.tcl : scan chains stitched with the domain border released
# ==========================================================================

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl
hold_boundary 0
source $::env(FLOORPLAN_TCL_DIR)/scan_stitch.tcl
hold_boundary 1
