# ==========================================================================
# sort_domains.tcl : added cells sorted into the power domains
# ==========================================================================
# Repair buffers that serve only switched cells join the ERI group before
# legalization, so that they stay inside the region.

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl
sort_new_cells
connect_supplies
