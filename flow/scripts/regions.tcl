# ==========================================================================
# regions.tcl : switched region after the floorplan
# ==========================================================================

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl
make_eri_region
cut_edge_rows
