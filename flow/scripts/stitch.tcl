# ==========================================================================
# stitch.tcl : scan chains stitched with the domain border released
# ==========================================================================

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl
hold_boundary 0
source $::env(FLOORPLAN_TCL_DIR)/scan_stitch.tcl
hold_boundary 1

# Spare cells join after the chains are stitched, so that no chain takes one
source $::env(FLOORPLAN_TCL_DIR)/spares.tcl
