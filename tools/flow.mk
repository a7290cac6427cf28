# ==========================================================================
# flow.mk : tool commands of the build, by step
# ==========================================================================
# synthesis: gatesyn; place and route: laypnr running the OpenROAD flow
# scripts; simulation: poppy; equivalence: eqcheck.

KIT_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_CACHE     = $(BUILD_DIR)/kit
SLOW_FLAVOURS = RVT LVT SLVT
SLOW_LIBS     = $(foreach vt,$(SLOW_FLAVOURS),\
                  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS    = $(foreach name,fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64 fakeram_256x128,\
                  $(KIT_LIB_DIR)/$(name).lib)

# ==========================================================================
# Synthesis
# ==========================================================================
SYNTH_CMD     = SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_SDC=$(SDC) \
                gatesyn tools/synth.tcl

# ==========================================================================
# Place and route
# ==========================================================================
FLOW_CMD      = $(MAKE) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
                PROJECT_DIR=$(PROJECT_DIR) \
                WORK_HOME=$(FLOW_WORK) \
                OPENROAD_EXE=$(shell command -v laypnr) \
                SYNTH_NETLIST_FILES=$(NETLIST) \
                NUM_CORES=$(THREADS)

# ==========================================================================
# Simulation and equivalence
# ==========================================================================
SIM_CMD       = poppy sim
EQUIV_CMD     = eqcheck
