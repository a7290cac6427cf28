# ==========================================================================
# final.tcl : supplies and upper layer values before the final report
# ==========================================================================

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl

# Fill and decap cells belong to no group, so they take the supply of the
# rows they stand in.
connect_supplies

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
