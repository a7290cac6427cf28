# ==========================================================================
# config.mk : layout settings of the 900 MHz grade eri_engine_tall_f900
# ==========================================================================
# The tall tile's settings with the grade's constraints and netlist. The
# layout is built under the block's name and renamed in the hand-off views
# to eri_engine_tall_f900. Settings below the include are the grade's own.

include $(PROJECT_DIR)/flow/tall/config.mk

export SDC_FILE        = $(PROJECT_DIR)/flow/f900/eri_engine_tall_f900.sdc

# ==========================================================================
# Supply grid
# ==========================================================================
# The switched region's M7 and M8 straps are strengthened for the drop at
# 900 MHz; M9, the band and the always-on grid are as in release 1.2.
export PDN_TCL         = $(PROJECT_DIR)/flow/f900/pdn.tcl

# Every pin at release 1.2's place: the tile's row bus, and the other pins
# where the tile's pin placer put them (flow/f900/pins.tcl).
export IO_CONSTRAINTS  = $(PROJECT_DIR)/flow/f900/pins.tcl

# ==========================================================================
# Clock trees and repair
# ==========================================================================
# The output buffers' clock gates get their skew ahead of the tile's
# post-tree repair (flow/f900/cts_repair.tcl). Repair aims at 20 ps of
# setup slack at SS, for the difference between the flow's timing and
# sign-off's.
export POST_CTS_TCL       = $(PROJECT_DIR)/flow/f900/cts_repair.tcl
export SETUP_SLACK_MARGIN = 20

# ==========================================================================
# Placement
# ==========================================================================
# The row_clk registers stand at release 1.2's sites (flow/f900/row_sinks.tcl),
# so that the tree builder gives the row clock release 1.2's latency.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/f900/row_sinks.tcl
