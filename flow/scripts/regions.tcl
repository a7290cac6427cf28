# ==========================================================================
# regions.tcl : switched region after the floorplan
# ==========================================================================

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl
source $::env(FLOORPLAN_TCL_DIR)/scan_swap.tcl
make_eri_region
cut_edge_rows
