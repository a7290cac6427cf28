# ==========================================================================
# Makefile : build, test and sign-off of eri_engine
# ==========================================================================

PROJECT_DIR := $(CURDIR)
BUILD_DIR   := $(PROJECT_DIR)/build
THREADS     ?= 8
LANES       ?= 1

SDC         = $(PROJECT_DIR)/flow/constraints/eri_engine.sdc
RTL         = $(sort $(wildcard rtl/*.v))
SYNTH_DIR   = $(BUILD_DIR)/synth
NETLIST     = $(SYNTH_DIR)/eri_engine.v
FLOW_WORK   = $(BUILD_DIR)/flow

include tools/flow.mk

.PHONY: synth place

# ==========================================================================
# Synthesis
# ==========================================================================
synth: $(NETLIST)

$(NETLIST): $(RTL) $(SDC) tools/synth.tcl
	$(SYNTH_CMD) $(SYNTH_DIR) $(LANES) $(RTL) > $(SYNTH_DIR).log 2>&1 || (tail -30 $(SYNTH_DIR).log; exit 1)

# ==========================================================================
# Layout to global placement
# ==========================================================================
place: $(NETLIST)
	$(FLOW_CMD) place
