# ==========================================================================
# escape_close.tcl : Boys table pins joined by escape wires
# ==========================================================================

source $::env(FLOORPLAN_TCL_DIR)/boys_access.tcl
boys_access_close
