# ==========================================================================
# regions.tcl : scan flops and switched region after the floorplan
# ==========================================================================

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl
hold_boundary 0
source $::env(FLOORPLAN_TCL_DIR)/scan_swap.tcl
make_eri_region
cut_edge_rows
hold_boundary 1
