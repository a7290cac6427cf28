# ==========================================================================
# escape_open.tcl : Boys table pins stand in as ports
# ==========================================================================

source $::env(FLOORPLAN_TCL_DIR)/boys_access.tcl
boys_access_open
