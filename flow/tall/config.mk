# ==========================================================================
# config.mk : layout settings of the tall tile eri_engine_tall
# ==========================================================================
# The layout is built under the block's name and renamed in the hand-off
# views. Its netlist is the synthesized RTL of release 1.1.

export DESIGN_NAME     = eri_engine
export DESIGN_NICKNAME = eri_engine
export PLATFORM        = asap7

export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_DIR)/build/eco1/src/rtl/*.v))
export SDC_FILE        = $(PROJECT_DIR)/flow/constraints/eri_engine.sdc
export ERI_SDC_FILE    = $(SDC_FILE)

# ==========================================================================
# Corners and cells
# ==========================================================================
export CORNER          = WC
export CORNERS         = slow fast
export ASAP7_USE_VT    = RVT LVT SLVT
MACRO_NAMES            = fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64 fakeram_256x128
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

# The macros have one view, so both corners read it; without it every path
# into a macro would go untimed.
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# ==========================================================================
# Floorplan
# ==========================================================================
# An outline 1.1 times as tall as it is wide at the block's area, with the
# Boys table upright; the derivation is in the tile's floorplan document.
export DIE_AREA        = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA       = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export DIE_WIDTH      ?= 177.120
export DIE_HEIGHT     ?= 194.400

export FLOORPLAN_TCL_DIR   = $(PROJECT_DIR)/flow/tall
export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/scripts/protect.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/tall/macros.tcl
export IO_CONSTRAINTS      = $(PROJECT_DIR)/flow/tall/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scripts/regions.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/tall/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/tall/grid_openings.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# ==========================================================================
# Placement
# ==========================================================================
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scripts/stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_DIR)/flow/tall/sort_domains.tcl

# ==========================================================================
# Clock trees
# ==========================================================================
# Port delays follow the trees, so timing is repaired in the post-tree hook
# after the constraints are read again.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/scripts/cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# ==========================================================================
# Routing
# ==========================================================================
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Repair on the global routes adds buffers, which take the supply of the
# rows they stand in before the routes are saved.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/route_supplies.tcl

# ==========================================================================
# Final report
# ==========================================================================
# Fill cells get their supplies by place, and M8 and M9 get resistance for
# the drop analysis of both supplies.
export PRE_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/scripts/final.tcl
export PWR_NETS_VOLTAGES     = VDD_ERI $(VOLTAGE) VDD_AON $(VOLTAGE)
