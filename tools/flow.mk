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

# ==========================================================================
# Checks on the placed database
# ==========================================================================
PLACE_CHECK_CMD = laypnr -exit

# ==========================================================================
# Equivalence of the placed netlist
# ==========================================================================
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with the netlists one folder below.
EQUIV_DIR     = $(BUILD_DIR)/equiv
EQUIV_DB      = $(FLOW_WORK)/results/asap7/eri_engine/base/3_place.odb
COMMA        := ,
EQUIV_LIBS    = $(subst ' ','$(COMMA) ',$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))

.PHONY: equiv
equiv:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top eri_engine -G CONTRACTION_LANES=$(LANES) --ignore-assertions \
	  $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
	EQUIV_DB=$(EQUIV_DB) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	  laypnr -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e "s|@STAGES@|$$(realpath $(SYNTH_DIR)/stages)|" \
	  tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_CMD) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; exit $$status

# ==========================================================================
# Netlist simulation
# ==========================================================================
NETLIST_WRITE_CMD = laypnr -exit
NETLIST_SIM_CMD   = poppy sim -nospecify --seed 1 --top netlist_tb

# ==========================================================================
# Hand-off views and their checks
# ==========================================================================
FAST_LIBS     = $(foreach vt,$(SLOW_FLAVOURS),\
                  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

# laypnr writes the views from the database; OpenSTA times the models and
# reads the stand-alone SDC with the netlist, as an integrator would.
HANDOFF_CMD   = laypnr -exit
VIEWS_ROUTER  = laypnr -exit
VIEWS_TIMER   = sta -no_init -no_splash -exit

# ==========================================================================
# Equivalence of the tall tile's hand-off netlist
# ==========================================================================
# The reference is the patched RTL under its own top, eri_engine; the
# netlist is the tile's renamed hand-off copy, module eri_engine_tall.
TALL_EQUIV_DIR      = $(BUILD_DIR)/tall/equiv
TALL_EQUIV_NETLIST ?= $(TALL_HANDOFF)/eri_engine_tall.v
TALL_EQUIV_THREADS  = 4

.PHONY: tall-equiv
tall-equiv:
	rm -rf $(TALL_EQUIV_DIR)
	mkdir -p $(TALL_EQUIV_DIR)/in
	gatesyn ref --top eri_engine -G CONTRACTION_LANES=$(LANES) --ignore-assertions --threads $(TALL_EQUIV_THREADS) \
	  $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(TALL_EQUIV_DIR)/in/ref.v $(ECO1_RTL) > $(TALL_EQUIV_DIR)/ref.log 2>&1
	python3 tests/tall/remove_ports.py $(TALL_EQUIV_NETLIST) $(TALL_EQUIV_DIR)/in/net.v \
	  --module eri_engine_tall --port scan_out
	sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e "s|@STAGES@|$$(realpath $(ECO1_DIR)/synth/stages)|" \
	  -e "s|@THREADS@|$(TALL_EQUIV_THREADS)|" tools/eqcheck_tall.yaml > $(TALL_EQUIV_DIR)/job.yaml
	cd $$(realpath $(TALL_EQUIV_DIR)) && $(EQUIV_CMD) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; exit $$status

# ==========================================================================
# 900 MHz grade: synthesis
# ==========================================================================
# The patched RTL at core_clk 1.111 ns, at the synthesis's high effort.
F900_SYNTH_SCRIPT = tools/synth_f900.tcl
F900_SYNTH_CMD     = SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_SDC=$(F900_SDC) \
                     gatesyn $(F900_SYNTH_SCRIPT)

# ==========================================================================
# 900 MHz grade: equivalence of the hand-off netlist
# ==========================================================================
# As for the tile: the patched RTL under its own top against the grade's
# renamed hand-off netlist, module eri_engine_tall_f900, with the hints of
# the grade's synthesis.
F900_EQUIV_DIR      = $(BUILD_DIR)/f900/equiv
F900_EQUIV_NETLIST  = $(F900_HANDOFF)/eri_engine_tall_f900.v
F900_EQUIV_THREADS  = 4

.PHONY: f900-equiv
f900-equiv:
	rm -rf $(F900_EQUIV_DIR)
	mkdir -p $(F900_EQUIV_DIR)/in
	gatesyn ref --top eri_engine -G CONTRACTION_LANES=$(LANES) --ignore-assertions --threads $(F900_EQUIV_THREADS) \
	  $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(F900_EQUIV_DIR)/in/ref.v $(ECO1_RTL) > $(F900_EQUIV_DIR)/ref.log 2>&1
	python3 tests/tall/remove_ports.py $(F900_EQUIV_NETLIST) $(F900_EQUIV_DIR)/in/net.v \
	  --module eri_engine_tall_f900 --port scan_out
	sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e "s|@STAGES@|$$(realpath $(F900_DIR)/synth/stages)|" \
	  -e "s|@THREADS@|$(F900_EQUIV_THREADS)|" tools/eqcheck_f900.yaml > $(F900_EQUIV_DIR)/job.yaml
	cd $$(realpath $(F900_EQUIV_DIR)) && $(EQUIV_CMD) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; exit $$status

# ==========================================================================
# Revision B of the 900 MHz grade: equivalence of the hand-off netlist
# ==========================================================================
# The grade's job against revision B's renamed hand-off netlist, module
# eri_engine_tall_f900b, with the hints of release 1.3's synthesis, which
# revision B lays out again.
F900B_EQUIV_DIR     = $(BUILD_DIR)/f900b/equiv
F900B_EQUIV_NETLIST = $(F900B_HANDOFF)/eri_engine_tall_f900b.v

.PHONY: f900b-equiv
f900b-equiv:
	rm -rf $(F900B_EQUIV_DIR)
	mkdir -p $(F900B_EQUIV_DIR)/in
	gatesyn ref --top eri_engine -G CONTRACTION_LANES=$(LANES) --ignore-assertions --threads $(F900_EQUIV_THREADS) \
	  $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(F900B_EQUIV_DIR)/in/ref.v $(ECO1_RTL) > $(F900B_EQUIV_DIR)/ref.log 2>&1
	python3 tests/tall/remove_ports.py $(F900B_EQUIV_NETLIST) $(F900B_EQUIV_DIR)/in/net.v \
	  --module eri_engine_tall_f900b --port scan_out
	sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e "s|@STAGES@|$$(realpath $(F900_DIR)/synth/stages)|" \
	  -e "s|@THREADS@|$(F900_EQUIV_THREADS)|" tools/eqcheck_f900b.yaml > $(F900B_EQUIV_DIR)/job.yaml
	cd $$(realpath $(F900B_EQUIV_DIR)) && $(EQUIV_CMD) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; exit $$status

# ==========================================================================
# ECO 2: equivalence of the ECO netlist
# ==========================================================================
# The patched RTL of ECO 2 against the netlist of the ECO 2 database, both
# under the top eri_engine, with the hints of ECO 2's synthesis.
ECO2_EQUIV_DIR      = $(BUILD_DIR)/eco2/equiv
ECO2_EQUIV_NETLIST ?= $(ECO2_FINAL)/eri_engine.v
ECO2_EQUIV_THREADS  = 4

.PHONY: eco2-equiv
eco2-equiv:
	rm -rf $(ECO2_EQUIV_DIR)
	mkdir -p $(ECO2_EQUIV_DIR)/in
	gatesyn ref --top eri_engine -G CONTRACTION_LANES=$(LANES) --ignore-assertions --threads $(ECO2_EQUIV_THREADS) \
	  $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(ECO2_EQUIV_DIR)/in/ref.v $(ECO2_RTL) > $(ECO2_EQUIV_DIR)/ref.log 2>&1
	python3 tests/tall/remove_ports.py $(ECO2_EQUIV_NETLIST) $(ECO2_EQUIV_DIR)/in/net.v \
	  --module eri_engine --port scan_out
	sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e "s|@STAGES@|$$(realpath $(ECO2_DIR)/synth/stages)|" \
	  -e "s|@THREADS@|$(ECO2_EQUIV_THREADS)|" tools/eqcheck_eco2.yaml > $(ECO2_EQUIV_DIR)/job.yaml
	cd $$(realpath $(ECO2_EQUIV_DIR)) && $(EQUIV_CMD) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; exit $$status
