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
# Content stamps
# ==========================================================================
# A stage runs again when the content of its inputs changes, whatever their
# dates: each stamp holds the digests of one stage's inputs, and is
# rewritten only when they differ from the last run's.
STAMP_DIR      = $(BUILD_DIR)/stamps
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/eri_engine/base
FLOW_SETTINGS  = flow/config.mk tools/flow.mk $(SDC) flow/eri_engine.upf \
                 flow/scripts/domains.tcl flow/scripts/geometry.tcl
STAGE_synth    = $(RTL) $(SDC) tools/synth.tcl tools/flow.mk
STAGE_place    = $(NETLIST) $(FLOW_SETTINGS) \
                 $(addprefix flow/scripts/,protect.tcl macros.tcl pins.tcl regions.tcl scan_swap.tcl \
                   pdn.tcl grid_openings.tcl stitch.tcl scan_stitch.tcl spares.tcl sort_domains.tcl)
STAGE_cts      = $(FLOW_SETTINGS) flow/scripts/cts.tcl flow/scripts/cts_repair.tcl
STAGE_route    = $(FLOW_SETTINGS) $(addprefix flow/scripts/,route_supplies.tcl boys_access.tcl \
                   escape_open.tcl escape_close.tcl)
STAGE_final    = $(FLOW_SETTINGS) flow/scripts/final.tcl

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(STAGE_$*) && echo "LANES=$(LANES)"; } > $@.new || { rm -f $@.new; \
	  echo "stamp $*: an input is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $*: inputs changed"; fi

$(STAMP_DIR)/place.sha: $(NETLIST)

# ==========================================================================
# Synthesis
# ==========================================================================
synth: $(NETLIST)

$(NETLIST): $(STAMP_DIR)/synth.sha
	$(SYNTH_CMD) $(SYNTH_DIR) $(LANES) $(RTL) > $(SYNTH_DIR).log 2>&1 || (tail -30 $(SYNTH_DIR).log; exit 1)

# ==========================================================================
# Layout to global placement
# ==========================================================================
place: $(FLOW_RESULTS)/3_place.odb

# ==========================================================================
# Placement checks
# ==========================================================================
PLACED_ODB  = $(FLOW_WORK)/results/asap7/eri_engine/base/3_place.odb
CHECK_DIR   = $(BUILD_DIR)/checks
KIT         = $(FLOW_HOME)/platforms/asap7
CHECK_LEFS  = $(KIT)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach name,fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64 fakeram_256x128,$(KIT)/lef/$(name).lef)

.PHONY: check-place
check-place:
	@mkdir -p $(CHECK_DIR)
	@for mode in func_on func_off shift flow; do \
	  env CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$(SDC) CHECK_LEFS="$(CHECK_LEFS)" \
	  CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" CHECK_DIR=$(CHECK_DIR) FLOORPLAN_TCL_DIR=flow/scripts \
	  $$( [ $$mode = flow ] || echo SIGNOFF_MODE=$$mode ) \
	  $$( [ $$mode = func_on ] || echo CHECK_SDC_ONLY=1 ) \
	  $(PLACE_CHECK_CMD) flow/scripts/check_place.tcl > $(CHECK_DIR)/place_$$mode.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) " $(CHECK_DIR)/place_$$mode.log | sed "s/^/$$mode: /"; \
	  if grep -qE "\[WARNING STA-[0-9]+\].*(not found|no .* match)" $(CHECK_DIR)/place_$$mode.log; then \
	    echo "$$mode: FAIL  sdc/names  a constraint matches nothing"; status=1; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# ==========================================================================
# Unit tests and the model
# ==========================================================================
UNIT_TESTS  = fp32_fma pair_setup qin_unpack boys hermite_r contract aon mbist core_control core_bist
UNIT_DIR   ?= $(BUILD_DIR)/unit
UNIT_SRC   ?= .

.PHONY: unit model-check
unit:
	@mkdir -p $(UNIT_DIR)
	@cd $(UNIT_SRC) && failed=""; for name in $(UNIT_TESTS); do \
	  if [ -f tests/unit/gen_$$name.py ]; then \
	    python3 tests/unit/gen_$$name.py $(UNIT_DIR)/$$name > $(UNIT_DIR)/$$name.gen.log 2>&1 || failed="$$failed $$name"; \
	  fi; \
	  $(SIM_CMD) -f tests/unit/$$name.f --top $${name}_tb --seed 1 +vectors=$(UNIT_DIR)/$$name \
	    > $(UNIT_DIR)/$$name.log 2>&1; \
	  if grep -q "UNIT PASS" $(UNIT_DIR)/$$name.log; then echo "PASS  unit $$name"; \
	  else echo "FAIL  unit $$name"; failed="$$failed $$name"; fi; \
	done; [ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

model-check:
	python3 -m model.check_eri 40 1

# ==========================================================================
# Sign-off
# ==========================================================================
SIGNOFF_CONFIG = signoff/eri_engine.toml
CI_CHECKS      = lock,design,bench,coverage,mutants

.PHONY: signoff-ci signoff-ci-eco1 ci
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD_DIR)/signoff/ci

ci: model-check unit signoff-ci place check-place check-floorplan equiv early eco1-unit signoff-ci-eco1

# ==========================================================================
# Placed design: floorplan check, picture and early sign-off
# ==========================================================================
PLACED_DEF   = $(FLOW_RESULTS)/3_place.odb.def
PICTURE      = doc/images/placement.png
EARLY_DIR    = $(BUILD_DIR)/signoff/early

.PHONY: check-floorplan picture early
check-floorplan:
	$(FLOW_CMD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	$(FLOW_CMD) 3_place.odb.def

picture: $(PLACED_DEF)
	mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(PROJECT_DIR)/$(PICTURE) \
	  $(FLOW_CMD) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture

# The routed block, from the DEF that the handoff copies out
ROUTED_PICTURE = doc/images/routed.png
.PHONY: picture-routed
picture-routed:
	mkdir -p $(dir $(ROUTED_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/eri_engine.def PICTURE_FILE=$(PROJECT_DIR)/$(ROUTED_PICTURE) \
	  $(FLOW_CMD) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_routed

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_DIR)

# ==========================================================================
# Clock trees, routing and the final layout
# ==========================================================================
# Each stage starts from the database that the stage before saved, and runs
# again when that database or the content of its own inputs changes.
FINAL_DIR    = $(BUILD_DIR)/final

.PHONY: cts route final handoff
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds
handoff: $(FINAL_DIR)/eri_engine.def

$(FLOW_RESULTS)/3_place.odb: $(STAMP_DIR)/place.sha
	$(FLOW_CMD) place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMP_DIR)/cts.sha
	$(FLOW_CMD) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMP_DIR)/route.sha
	$(FLOW_CMD) do-route

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(STAMP_DIR)/final.sha
	$(FLOW_CMD) do-final do-gds

$(FINAL_DIR)/eri_engine.def: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/eri_engine.def
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/eri_engine.gds
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/eri_engine.v

# ==========================================================================
# Timing repair on the routed block
# ==========================================================================
# The ECO stage reads the route stage's last database (5_3_fillcell.odb)
# and repairs what fails there. A database that it writes is copied to
# 5_route.odb with its constraints, so that the final stage takes it. The
# copy keeps the older date of 5_4_eco.odb, so that eco.rpt stays newer
# than its input. A clean run copies the route stage's own database back
# if an earlier repair had replaced it. ECO_SDC_FILE and ECO_DB name other
# constraints or another database.
ECO_REPORT    = $(FLOW_WORK)/reports/asap7/eri_engine/base/eco.rpt
ECO_ODB       = $(FLOW_RESULTS)/5_4_eco.odb
ECO_SDC_FILE ?= $(SDC)
ECO_DB       ?=
STAGE_eco     = $(FLOW_SETTINGS) $(ECO_SDC_FILE) $(ECO_DB) \
                $(addprefix flow/scripts/,eco.tcl boys_access.tcl)

.PHONY: eco
eco: $(ECO_REPORT)

$(ECO_REPORT): $(FLOW_RESULTS)/5_route.odb $(STAMP_DIR)/eco.sha
	ECO_SDC_FILE=$(abspath $(ECO_SDC_FILE)) ECO_DB=$(ECO_DB) \
	  $(FLOW_CMD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  || { [ ! -f $@ ] || mv -f $@ $(@:.rpt=-failed.rpt); exit 1; }
	if [ -f $(ECO_ODB) ]; then \
	  cp -p $(ECO_ODB) $(FLOW_RESULTS)/5_route.odb; \
	  cp -p $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc; \
	elif ! cmp -s $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb; then \
	  cp -p $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb; \
	  cp -p $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc; \
	fi

# The final stage runs the ECO stage first.
$(FLOW_RESULTS)/6_final.gds: $(ECO_REPORT)

# ==========================================================================
# Hand-off views
# ==========================================================================
# Written from the final results as they stand; nothing is rebuilt. Each
# timing model and its resolved constraints come from a session of one
# corner and one mode, and the sessions run side by side.
HANDOFF_DIR      ?= $(FINAL_DIR)
HANDOFF_RESULTS  ?= $(FLOW_RESULTS)
HANDOFF_DB       ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_JOBS     ?= 4
HANDOFF_MODES     = func_on func_off shift
HANDOFF_CORNERS   = ss ff
HANDOFF_LIBS_ss   = $(SLOW_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_ff   = $(FAST_LIBS) $(MACRO_LIBS)
HANDOFF_LOGS      = $(HANDOFF_DIR)/logs
HANDOFF_ENV       = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(SDC) HANDOFF_KIT=$(KIT)
HANDOFF_SPEFS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/eri_engine_$(corner).spef)
HANDOFF_MODELS    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                      $(HANDOFF_DIR)/eri_engine_$(mode)_$(corner).lib))
HANDOFF_SDCS      = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/eri_engine_$(mode).sdc)
HANDOFF_COPIES    = $(addprefix $(HANDOFF_DIR)/eri_engine,.gds .v .upf)

handoff_corner    = $(lastword $(subst _, ,$*))
handoff_mode      = $(patsubst %_$(handoff_corner),%,$*)
handoff_run       = $(HANDOFF_ENV) $(1) $(HANDOFF_CMD) flow/scripts/$(2).tcl > $(HANDOFF_LOGS)/$(3).log 2>&1 \
                    || { tail -5 $(HANDOFF_LOGS)/$(3).log; exit 1; }

.PHONY: handoff-views handoff-files
handoff-views:
	@mkdir -p $(HANDOFF_LOGS)
	@start=$$(date +%s); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(HANDOFF_JOBS) handoff-files || exit 1; \
	echo "handoff-views: $(HANDOFF_DIR) in $$(( $$(date +%s) - start )) s"

handoff-files: $(HANDOFF_COPIES) $(HANDOFF_DIR)/eri_engine.lef $(HANDOFF_SPEFS) $(HANDOFF_MODELS) $(HANDOFF_SDCS)

$(HANDOFF_DIR)/eri_engine.gds: FORCE
	cp $(HANDOFF_RESULTS)/6_final.gds $@

$(HANDOFF_DIR)/eri_engine.v: FORCE
	cp $(HANDOFF_RESULTS)/6_final.v $@

$(HANDOFF_DIR)/eri_engine.upf: FORCE
	cp flow/eri_engine.upf $@

# Abstract, pin order and parasitics
$(HANDOFF_DIR)/eri_engine.lef: FORCE
	@echo "handoff: abstract and pin order"
	@$(call handoff_run,,handoff_abstract,abstract)

$(HANDOFF_SPEFS) &: FORCE
	@echo "handoff: parasitics"
	@$(call handoff_run,HANDOFF_RC_RULES=$(KIT)/rcx_patterns.rules,handoff_spef,spef)

# One corner and one mode a session
$(HANDOFF_DIR)/eri_engine_%.lib: $(HANDOFF_SPEFS)
	@echo "handoff: timing model $*"
	@$(call handoff_run,HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(handoff_corner))",handoff_timing,timing_$*)

$(HANDOFF_DIR)/eri_engine_%.sdc: $(HANDOFF_DIR)/eri_engine_%_ss.lib $(HANDOFF_DIR)/eri_engine_%_ff.lib
	@echo "handoff: constraints $*"
	@$(call handoff_run,HANDOFF_MODE=$*,handoff_sdc,sdc_$*)

# ==========================================================================
# Hand-off checks
# ==========================================================================
# (a) pins against the netlist's ports, (b) the row bus on both edges,
# (c) each timing model against flat timing, (d) the pin order file,
# (e) the SDCs in a plain timer, (f) the SDCs against the project's.
VIEWS_WORK ?= $(CHECK_DIR)/views

.PHONY: check-views
check-views:
	@VIEWS_DIR=$(HANDOFF_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_DB=$(HANDOFF_DB) VIEWS_SDC=$(SDC) \
	  VIEWS_TECH_LEF=$(KIT)/lef/asap7_tech_1x_201209.lef \
	  VIEWS_SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" VIEWS_FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	  VIEWS_ROUTER="$(VIEWS_ROUTER)" VIEWS_TIMER="$(VIEWS_TIMER)" VIEWS_JOBS=$(HANDOFF_JOBS) \
	  python3 tests/handoff/check_views.py $(if $(VIEWS_ONLY),--only $(VIEWS_ONLY))

# ==========================================================================
# Netlist simulations
# ==========================================================================
# The final database once the flow writes one, the placed one until then.
NETLIST_RESULTS = $(FLOW_WORK)/results/asap7/eri_engine/base
NETLIST_DB     ?= $(firstword $(wildcard $(NETLIST_RESULTS)/6_final.odb) $(NETLIST_RESULTS)/3_place.odb)
NETLIST_DIR    ?= $(BUILD_DIR)/netlist
NETLIST_SIM_V   = $(NETLIST_DIR)/eri_engine_sim.v
SCAN_REPORT    ?= $(FLOW_WORK)/reports/asap7/eri_engine/base/scan_chains.rpt
NETLIST_TESTS   = known power_off bist scan

.PHONY: netlist $(addprefix netlist-,$(NETLIST_TESTS))

# The kit models its RVT cells only. LVT and SLVT cells have the same
# functions, so the simulated copy of the netlist names their RVT twins.
$(NETLIST_SIM_V): $(NETLIST_DB) tests/netlist/write_netlist.tcl
	mkdir -p $(NETLIST_DIR)
	NETLIST_DB=$(NETLIST_DB) NETLIST_DIR=$(NETLIST_DIR) \
	  $(NETLIST_WRITE_CMD) tests/netlist/write_netlist.tcl > $(NETLIST_DIR)/write.log 2>&1 \
	  || { tail -5 $(NETLIST_DIR)/write.log; exit 1; }
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(NETLIST_DIR)/eri_engine.v > $@

$(addprefix netlist-,$(NETLIST_TESTS)): netlist-%: $(NETLIST_SIM_V)
	NETLIST_SIM="$(NETLIST_SIM_CMD)" NETLIST_DIR=$(NETLIST_DIR) SCAN_REPORT=$(SCAN_REPORT) \
	  sh tests/netlist/run.sh $*

netlist:
	failed=""; for name in $(NETLIST_TESTS); do \
	  $(MAKE) --no-print-directory netlist-$$name || failed="$$failed $$name"; \
	done; [ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# ==========================================================================
# Congestion maps after global routing
# ==========================================================================
GRT_DEF        = $(FLOW_RESULTS)/5_1_grt.odb.def
CONGESTION_DIR = $(BUILD_DIR)/pictures
# The M6 map, where the row bus runs, is kept reduced in doc/images (ImageMagick).

.PHONY: congestion
$(GRT_DEF): $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_CMD) 5_1_grt.odb.def

congestion: $(GRT_DEF)
	mkdir -p $(CONGESTION_DIR)
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(GRT_DEF) CONGESTION_STEM=$(CONGESTION_DIR)/congestion \
	  $(FLOW_CMD) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion
	convert $(CONGESTION_DIR)/congestion_M6.png -resize 900x -colors 64 doc/images/congestion_m6.png

# ==========================================================================
# Full sign-off
# ==========================================================================
# Rebuilds the layout to GDS, then runs the whole sign-off and the project's
# own checks on the final database.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
# A whole run took about 10 GB at four jobs (runs/signoff-01.rst).
# SIGNOFF_RECORD=--record writes the run's main figures to runs/signoff.csv.
SIGNOFF_JOBS   ?= 4
SIGNOFF_RECORD ?=

.PHONY: signoff signoff-release check-final check-spares hold-classes
# Utilization, SLVT share and clock insertion delay of the routed block
check-final:
	$(FLOW_CMD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_final.tcl RUN_LOG_NAME_STEM=check_final

# Spare cells: present, tied, on their domain's supply and outside the chains
check-spares:
	$(FLOW_CMD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares

# Hold buffers of the routed block by path class; SIGNOFF_MODE picks a mode
hold-classes:
	$(FLOW_CMD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes

# Every part runs whatever the others give; the target fails if any part
# fails. SIGNOFF OPEN (every miss on the pending list) exits 0. Release 1.0
# is signed off first and ECO 1 after it, each part with a log of its own.
# They run one at a time: two pairs of them side by side ran out of the
# machine's 47 GB.
SIGNOFF_LOGS = $(BUILD_DIR)/signoff/logs

signoff: handoff eco1-final eco1-synth eco1-src tall-layout
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); failed=""; \
	for part in release eco1 tall; do \
	  $(MAKE) --no-print-directory signoff-$$part > $(SIGNOFF_LOGS)/$$part.log 2>&1 || failed="$$failed $$part"; \
	  echo "==== $$part ($(SIGNOFF_LOGS)/$$part.log), $$(( ($$(date +%s) - start) / 60 )) min"; \
	  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF)|^ +(fail|error|open)|failed:" $(SIGNOFF_LOGS)/$$part.log; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

signoff-release:
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/full || failed="$$failed signoff"; \
	$(MAKE) check-place PLACED_ODB=$(FINAL_ODB) || failed="$$failed check-place"; \
	$(MAKE) check-floorplan PLACED_DB=$(FINAL_ODB) || failed="$$failed check-floorplan"; \
	$(MAKE) netlist NETLIST_DB=$(FINAL_ODB) || failed="$$failed netlist"; \
	$(MAKE) check-final || failed="$$failed check-final"; \
	$(MAKE) check-spares || failed="$$failed check-spares"; \
	$(MAKE) handoff-views || failed="$$failed handoff-views"; \
	$(MAKE) check-views || failed="$$failed check-views"; \
	$(MAKE) hold-classes || failed="$$failed hold-classes"; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# ==========================================================================
# ECO 1: sources
# ==========================================================================
# The change is kept as patches. A copy of the released sources in the
# build folder takes them, so rtl/ and tb/ stay as released and the
# release 1.0 layout still builds from them.
ECO1_DIR      = $(BUILD_DIR)/eco1
ECO1_SRC      = $(ECO1_DIR)/src
ECO1_PATCHES  = $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED   = rtl tb sim model tests
ECO1_APPLIED  = $(ECO1_SRC)/applied.txt
STAGE_eco1src = $(ECO1_PATCHES) $(sort $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc'))

.PHONY: eco1-src eco1-unit
eco1-src: $(ECO1_APPLIED)

$(ECO1_APPLIED): $(STAMP_DIR)/eco1src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	  echo $$patch >> $@.new; \
	done
	mv $@.new $@

eco1-unit: $(ECO1_APPLIED)
	$(MAKE) --no-print-directory unit UNIT_SRC=$(ECO1_SRC) UNIT_DIR=$(ECO1_DIR)/unit

# The patched copy's design and bench, in CI
signoff-ci-eco1: $(ECO1_APPLIED)
	signoff run signoff/eri_engine_eco1.toml --only lock,design,bench -j $(THREADS) --out $(BUILD_DIR)/signoff/ci-eco1

# ==========================================================================
# ECO 1: synthesis of the patched RTL
# ==========================================================================
# The equivalence reference of the ECO netlist. It is never laid out.
ECO1_NETLIST = $(ECO1_DIR)/synth/eri_engine.v
ECO1_RTL     = $(addprefix $(ECO1_SRC)/,$(RTL))

.PHONY: eco1-synth
eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_APPLIED)
	mkdir -p $(ECO1_DIR)
	$(SYNTH_CMD) $(ECO1_DIR)/synth $(LANES) $(ECO1_RTL) > $(ECO1_DIR)/synth.log 2>&1 \
	  || (tail -30 $(ECO1_DIR)/synth.log; exit 1)

# ==========================================================================
# ECO 1: metal-only change on the release 1.0 layout
# ==========================================================================
# The stage starts from the released final database and writes its result
# as the fill stage of a flow variant of its own, whose final report and
# GDS merge are the flow's own steps.
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/eri_engine/eco1
ECO1_REPORTS = $(FLOW_WORK)/reports/asap7/eri_engine/eco1
ECO1_FLOW    = $(FLOW_CMD) FLOW_VARIANT=eco1
ECO1_FINAL   = $(ECO1_DIR)/final
STAGE_eco1   = $(FLOW_SETTINGS) $(addprefix flow/scripts/,eco1.tcl boys_access.tcl final.tcl)

.PHONY: eco1 eco1-final
eco1: $(ECO1_RESULTS)/6_1_fill.odb
eco1-final: $(ECO1_FINAL)/eri_engine.def

$(ECO1_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.gds $(STAMP_DIR)/eco1.sha
	mkdir -p $(ECO1_RESULTS)
	ECO1_START_DB=$(FLOW_RESULTS)/6_final.odb \
	  $(ECO1_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1
	test -f $@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_FLOW) do-6_final.sdc do-6_report do-gds

# The final DEF may differ from the released one only in the nets that the
# stage lists as touched.
$(ECO1_FINAL)/eri_engine.def: $(ECO1_RESULTS)/6_final.gds
	python3 tests/eco/compare_layouts.py $(FLOW_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.def \
	  --touched $$(cat $(ECO1_REPORTS)/eco1_nets.txt) | tee $(ECO1_REPORTS)/compare_layouts.txt
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/eri_engine.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL)/eri_engine.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL)/eri_engine.v

# ==========================================================================
# ECO 1: own checks and hand-off views on the ECO database
# ==========================================================================
ECO1_ODB     = $(ECO1_RESULTS)/6_final.odb
ECO1_CHECKS  = $(ECO1_DIR)/checks
ECO1_SPARES  = $(PROJECT_DIR)/eco/eco1/spares_used.txt

.PHONY: eco1-check-spares eco1-check-place eco1-netlist eco1-handoff-views eco1-check-views
eco1-check-spares:
	SPARES_USED=$(ECO1_SPARES) $(ECO1_FLOW) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares

eco1-check-place:
	$(MAKE) --no-print-directory check-place PLACED_ODB=$(ECO1_ODB) CHECK_DIR=$(ECO1_CHECKS)

# The scan chains are those of release 1.0, so the chain report is its own.
eco1-netlist:
	$(MAKE) --no-print-directory netlist NETLIST_DB=$(ECO1_ODB) NETLIST_DIR=$(ECO1_DIR)/netlist

eco1-handoff-views:
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(ECO1_FINAL) HANDOFF_RESULTS=$(ECO1_RESULTS)

eco1-check-views:
	$(MAKE) --no-print-directory check-views HANDOFF_DIR=$(ECO1_FINAL) HANDOFF_DB=$(ECO1_ODB) \
	  VIEWS_WORK=$(ECO1_CHECKS)/views

# ==========================================================================
# ECO 1: sign-off
# ==========================================================================
ECO1_CONFIG = signoff/eri_engine_eco1.toml

.PHONY: signoff-eco1
signoff-eco1: eco1-final eco1-synth
	@failed=""; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/eco1 || failed="$$failed signoff"; \
	$(MAKE) eco1-unit || failed="$$failed eco1-unit"; \
	$(MAKE) eco1-check-spares || failed="$$failed eco1-check-spares"; \
	$(MAKE) eco1-check-place || failed="$$failed eco1-check-place"; \
	$(MAKE) eco1-netlist || failed="$$failed eco1-netlist"; \
	$(MAKE) eco1-handoff-views || failed="$$failed eco1-handoff-views"; \
	$(MAKE) eco1-check-views || failed="$$failed eco1-check-views"; \
	$(MAKE) eco1-paths || failed="$$failed eco1-paths"; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# Slack of the paths through the two spare gates, by mode and corner, on
# the hand-off parasitics of the ECO database
ECO1_THROUGH = error u_eri.u_spare_17.oa22/Y released u_eri.u_spare_17.ao22/A1

.PHONY: eco1-paths
eco1-paths:
	@mkdir -p $(ECO1_CHECKS)
	@for mode in func_on func_off shift; do for corner in ss ff; do \
	  libs="$(HANDOFF_LIBS_ss)"; [ $$corner = ss ] || libs="$(HANDOFF_LIBS_ff)"; \
	  PATHS_DB=$(ECO1_ODB) PATHS_SDC=$(SDC) PATHS_DIR=$(ECO1_FINAL) PATHS_MODE=$$mode \
	    PATHS_CORNER=$$corner PATHS_LIBS="$$libs" PATHS_THROUGH="$(ECO1_THROUGH)" \
	    $(HANDOFF_CMD) tests/eco/path_slack.tcl > $(ECO1_CHECKS)/paths_$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	cat $(ECO1_CHECKS)/paths_*.log | grep -E "^(SLACK|FAIL)" | tee $(ECO1_CHECKS)/paths.txt; \
	! grep -q "^FAIL" $(ECO1_CHECKS)/paths.txt && [ $$(grep -c "^SLACK" $(ECO1_CHECKS)/paths.txt) -eq 18 ]

# The touched nets around the spare cluster, on the released placement
ECO1_PICTURE = doc/images/eco1.png

.PHONY: eco1-picture
eco1-picture:
	mkdir -p $(dir $(ECO1_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_FINAL)/eri_engine.def PICTURE_FILE=$(PROJECT_DIR)/$(ECO1_PICTURE) \
	  PICTURE_AREA="112 74 138 90" PICTURE_NETS_FILE=$(ECO1_REPORTS)/eco1_nets.txt \
	  $(ECO1_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_eco1

# The ECO's bench on the release 1.0 netlists, where ecc_restart must fail:
# sign-off's netlist simulation with files.synth and files.def of release
# 1.0. Prints the check's lines; the target fails unless exactly the two
# ecc_restart items fail.
.PHONY: eco1-release-miss
eco1-release-miss: $(ECO1_APPLIED)
	@mkdir -p $(ECO1_DIR)
	@sed -e 's|^synth = .*|synth = "build/synth/eri_engine.v"|' \
	  -e 's|^def   = .*|def   = "build/final/eri_engine.def"|' \
	  -e 's|^gds   = .*|gds   = "build/final/eri_engine.gds"|' $(ECO1_CONFIG) > $(ECO1_DIR)/on_release.toml
	@signoff run $(ECO1_DIR)/on_release.toml --only gatesim -j $(THREADS) \
	  --out $(BUILD_DIR)/signoff/eco1-on-release > $(ECO1_DIR)/on_release.log 2>&1; \
	grep -E "gatesim|fail " $(ECO1_DIR)/on_release.log; \
	[ $$(grep -c "^ *fail " $(ECO1_DIR)/on_release.log) -eq 2 ] && \
	[ $$(grep -c "^ *fail .*test=ecc_restart" $(ECO1_DIR)/on_release.log) -eq 2 ]

# ==========================================================================
# Tall tile: layout
# ==========================================================================
# eri_engine_tall is the netlist of release 1.1 in an outline 1.1 times as
# tall as it is wide, with the Boys table upright. Its scripts are in
# flow/tall, beside the block's shared ones, and its results in build/tall.
TALL_DIR      = $(BUILD_DIR)/tall
TALL_WORK     = $(TALL_DIR)/flow
TALL_RESULTS  = $(TALL_WORK)/results/asap7/eri_engine/base
TALL_REPORTS  = $(TALL_WORK)/reports/asap7/eri_engine/base
TALL_LOGS     = $(TALL_WORK)/logs/asap7/eri_engine/base
TALL_FLOW     = $(FLOW_CMD) DESIGN_CONFIG=$(PROJECT_DIR)/flow/tall/config.mk \
                WORK_HOME=$(TALL_WORK) SYNTH_NETLIST_FILES=$(ECO1_NETLIST)
TALL_SETTINGS = flow/tall/config.mk tools/flow.mk $(SDC) flow/eri_engine.upf \
                flow/scripts/domains.tcl flow/tall/domains.tcl flow/tall/geometry.tcl
STAGE_tallplace = $(ECO1_NETLIST) $(TALL_SETTINGS) \
                  $(addprefix flow/scripts/,protect.tcl regions.tcl scan_swap.tcl stitch.tcl \
                    scan_stitch.tcl sort_domains.tcl) \
                  $(addprefix flow/tall/,macros.tcl pins.tcl pdn.tcl grid_openings.tcl \
                    scan_swap.tcl scan_stitch.tcl spares.tcl sort_domains.tcl)
STAGE_tallcts   = $(TALL_SETTINGS) flow/scripts/cts.tcl flow/scripts/cts_repair.tcl
STAGE_tallroute = $(TALL_SETTINGS) flow/scripts/route_supplies.tcl
STAGE_tallfinal = $(TALL_SETTINGS) flow/scripts/final.tcl

.PHONY: tall-place tall-cts tall-route tall-final
tall-place: $(TALL_RESULTS)/3_place.odb
tall-cts:   $(TALL_RESULTS)/4_cts.odb
tall-route: $(TALL_RESULTS)/5_route.odb
tall-final: $(TALL_RESULTS)/6_final.gds

$(STAMP_DIR)/tallplace.sha: $(ECO1_NETLIST)

$(TALL_RESULTS)/3_place.odb: $(STAMP_DIR)/tallplace.sha
	$(TALL_FLOW) place

$(TALL_RESULTS)/4_cts.odb: $(TALL_RESULTS)/3_place.odb $(STAMP_DIR)/tallcts.sha
	$(TALL_FLOW) do-cts

$(TALL_RESULTS)/5_route.odb: $(TALL_RESULTS)/4_cts.odb $(STAMP_DIR)/tallroute.sha
	$(TALL_FLOW) do-route

$(TALL_RESULTS)/6_final.gds: $(TALL_RESULTS)/5_route.odb $(STAMP_DIR)/tallfinal.sha
	$(TALL_FLOW) do-final do-gds

# ==========================================================================
# Tall tile: pictures and congestion
# ==========================================================================
TALL_PLACED_DEF     = $(TALL_RESULTS)/3_place.odb.def
TALL_GRT_DEF        = $(TALL_RESULTS)/5_1_grt.odb.def
TALL_PICTURE        = doc/images/tall_placement.png
TALL_ROUTED_PICTURE = doc/images/tall_routed.png
TALL_PICTURES       = $(TALL_DIR)/pictures

.PHONY: tall-picture tall-picture-routed tall-congestion
$(TALL_PLACED_DEF): $(TALL_RESULTS)/3_place.odb
	$(TALL_FLOW) 3_place.odb.def

$(TALL_GRT_DEF): $(TALL_RESULTS)/5_1_grt.odb
	$(TALL_FLOW) 5_1_grt.odb.def

# Pictures are drawn full size in the build folder and kept reduced in
# doc/images (ImageMagick).
tall-picture: $(TALL_PLACED_DEF)
	mkdir -p $(TALL_PICTURES) $(dir $(TALL_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TALL_PLACED_DEF) PICTURE_FILE=$(TALL_PICTURES)/placement.png \
	  $(TALL_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture
	convert $(TALL_PICTURES)/placement.png -resize 1000x -colors 128 $(TALL_PICTURE)

tall-picture-routed:
	mkdir -p $(TALL_PICTURES) $(dir $(TALL_ROUTED_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TALL_FINAL)/eri_engine.def PICTURE_FILE=$(TALL_PICTURES)/routed.png \
	  $(TALL_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_routed
	convert $(TALL_PICTURES)/routed.png -resize 1000x -colors 128 $(TALL_ROUTED_PICTURE)

tall-congestion: $(TALL_GRT_DEF)
	mkdir -p $(TALL_PICTURES)
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(TALL_GRT_DEF) CONGESTION_STEM=$(TALL_PICTURES)/congestion \
	  $(TALL_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion
	convert $(TALL_PICTURES)/congestion_All.png -resize 1000x -colors 64 doc/images/tall_congestion.png

# ==========================================================================
# Tall tile: floorplan check and early sign-off
# ==========================================================================
TALL_CONFIG    = signoff/eri_engine_tall.toml
TALL_EARLY_DIR = $(BUILD_DIR)/signoff/tall-early

.PHONY: tall-check-floorplan tall-early
tall-check-floorplan:
	$(TALL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tall/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

tall-early: $(TALL_PLACED_DEF)
	signoff run $(TALL_CONFIG) --early $(TALL_PLACED_DEF) --out $(TALL_EARLY_DIR)

# ==========================================================================
# Tall tile: timing repair on the routed tile and the final layout
# ==========================================================================
# As for the block: the ECO stage repairs what fails on the route stage's
# database, and its result stands in for 5_route.odb.
TALL_ECO_REPORT = $(TALL_REPORTS)/eco.rpt
TALL_ECO_ODB    = $(TALL_RESULTS)/5_4_eco.odb
TALL_FINAL      = $(TALL_DIR)/final
TALL_ODB        = $(TALL_RESULTS)/6_final.odb
STAGE_talleco   = $(TALL_SETTINGS) flow/tall/eco.tcl

.PHONY: tall-eco tall-layout
tall-eco: $(TALL_ECO_REPORT)
tall-layout: $(TALL_FINAL)/eri_engine.def

$(TALL_ECO_REPORT): $(TALL_RESULTS)/5_route.odb $(STAMP_DIR)/talleco.sha
	ECO_SDC_FILE=$(abspath $(SDC)) \
	  $(TALL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tall/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  || { [ ! -f $@ ] || mv -f $@ $(@:.rpt=-failed.rpt); exit 1; }
	if [ -f $(TALL_ECO_ODB) ]; then \
	  cp -p $(TALL_ECO_ODB) $(TALL_RESULTS)/5_route.odb; \
	  cp -p $(TALL_RESULTS)/5_4_eco.sdc $(TALL_RESULTS)/5_route.sdc; \
	elif ! cmp -s $(TALL_RESULTS)/5_3_fillcell.odb $(TALL_RESULTS)/5_route.odb; then \
	  cp -p $(TALL_RESULTS)/5_3_fillcell.odb $(TALL_RESULTS)/5_route.odb; \
	  cp -p $(TALL_RESULTS)/5_1_grt.sdc $(TALL_RESULTS)/5_route.sdc; \
	fi

$(TALL_RESULTS)/6_final.gds: $(TALL_ECO_REPORT)

$(TALL_FINAL)/eri_engine.def: $(TALL_RESULTS)/6_final.gds
	mkdir -p $(TALL_FINAL)
	cp $(TALL_RESULTS)/6_final.def $(TALL_FINAL)/eri_engine.def
	cp $(TALL_RESULTS)/6_final.gds $(TALL_FINAL)/eri_engine.gds
	cp $(TALL_RESULTS)/6_final.v $(TALL_FINAL)/eri_engine.v

# ==========================================================================
# Tall tile: own checks on the final database
# ==========================================================================
TALL_CHECKS = $(TALL_DIR)/checks

.PHONY: tall-check-place tall-netlist tall-check-final tall-check-spares tall-hold-classes
.PHONY: tall-check-edges tall-check-bumps tall-check-frozen
tall-check-place:
	@mkdir -p $(TALL_CHECKS)
	@for mode in func_on func_off shift flow; do \
	  env CHECK_ODB=$(TALL_ODB) CHECK_SDC=$(SDC) CHECK_LEFS="$(CHECK_LEFS)" \
	  CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" CHECK_DIR=$(TALL_CHECKS) FLOORPLAN_TCL_DIR=flow/tall \
	  $$( [ $$mode = flow ] || echo SIGNOFF_MODE=$$mode ) \
	  $$( [ $$mode = func_on ] || echo CHECK_SDC_ONLY=1 ) \
	  $(PLACE_CHECK_CMD) flow/scripts/check_place.tcl > $(TALL_CHECKS)/place_$$mode.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) " $(TALL_CHECKS)/place_$$mode.log | sed "s/^/$$mode: /"; \
	  if grep -qE "\[WARNING STA-[0-9]+\].*(not found|no .* match)" $(TALL_CHECKS)/place_$$mode.log; then \
	    echo "$$mode: FAIL  sdc/names  a constraint matches nothing"; status=1; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done

tall-netlist:
	$(MAKE) --no-print-directory netlist NETLIST_DB=$(TALL_ODB) NETLIST_DIR=$(TALL_DIR)/netlist \
	  SCAN_REPORT=$(TALL_REPORTS)/scan_chains.rpt

tall-check-final:
	$(TALL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_final.tcl RUN_LOG_NAME_STEM=check_final

tall-check-spares:
	$(TALL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares

tall-hold-classes:
	$(TALL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes

# No VDD_ERI shape may reach the north or south edge, where tiles of two
# rows abut; the block's DEF fails this.
tall-check-edges:
	python3 tests/tall/check_edges.py $(TALL_FINAL)/eri_engine.def

# The configuration's feed points are those the bump script finds in the DEF.
tall-check-bumps:
	@mkdir -p $(TALL_CHECKS)
	python3 flow/tall/bump_sources.py $(TALL_FINAL)/eri_engine.def > $(TALL_CHECKS)/sources.txt
	grep "^sources\." $(TALL_CONFIG) | diff - $(TALL_CHECKS)/sources.txt \
	  && echo "PASS  feed points  $(TALL_CONFIG) equals the bump script's on the final DEF"

# Every file that the release 1.0 and 1.1 builds read, as released
tall-check-frozen:
	python3 tests/tall/check_frozen.py

# ==========================================================================
# Tall tile: hand-off views under the tile's name
# ==========================================================================
# The block's scripts write the views of the layout, which is built under
# the block's name; the tile's set takes eri_engine_tall throughout.
TALL_VIEWS   = $(TALL_DIR)/views
TALL_HANDOFF = $(TALL_DIR)/handoff

.PHONY: tall-handoff-views tall-check-views
tall-handoff-views:
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(TALL_VIEWS) HANDOFF_RESULTS=$(TALL_RESULTS)
	python3 flow/tall/rename_views.py $(TALL_VIEWS) $(TALL_HANDOFF)

# The block's view checks on the views as written, then the renamed set
# against them
tall-check-views:
	@failed=""; \
	$(MAKE) --no-print-directory check-views HANDOFF_DIR=$(TALL_VIEWS) HANDOFF_DB=$(TALL_ODB) \
	  VIEWS_WORK=$(TALL_CHECKS)/views || failed="$$failed views"; \
	python3 tests/tall/check_names.py $(TALL_VIEWS) $(TALL_HANDOFF) --work $(TALL_CHECKS)/names \
	  --timer "$(VIEWS_TIMER)" || failed="$$failed names"; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# ==========================================================================
# Tall tile: sign-off
# ==========================================================================
# The drop at the south strip's worst node, from sign-off's node voltages
TALL_SIGNOFF_DIR = $(BUILD_DIR)/signoff/tall

.PHONY: tall-check-ir signoff-tall tall-ci
tall-check-ir:
	python3 tests/tall/strip_drop.py $(TALL_SIGNOFF_DIR)/ir

signoff-tall: tall-layout eco1-synth
	@failed=""; \
	signoff run $(TALL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(TALL_SIGNOFF_DIR) || failed="$$failed signoff"; \
	for check in tall-check-ir tall-check-place tall-netlist tall-check-final tall-check-spares \
	  tall-hold-classes tall-check-edges tall-check-bumps tall-check-frozen tall-handoff-views \
	  tall-check-views tall-check-pin-order tall-equiv; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory tall-check-floorplan PLACED_DB=$(TALL_ODB) || failed="$$failed tall-check-floorplan"; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# The row bus in the block's pin order, from the block's hand-off views
.PHONY: tall-check-pin-order
tall-check-pin-order:
	@test -f $(FINAL_DIR)/eri_engine_pins.txt || { echo "FAIL  row bus order  no block pin order file: make handoff-views"; exit 1; }
	python3 tests/tall/pin_order.py $(FINAL_DIR)/eri_engine_pins.txt $(TALL_HANDOFF)/eri_engine_tall_pins.txt

# The release files, the tile's floorplan and its switched straps, in CI
tall-ci: tall-check-frozen tall-place tall-check-floorplan $(TALL_PLACED_DEF)
	python3 tests/tall/check_edges.py $(TALL_PLACED_DEF)
	signoff run $(TALL_CONFIG) --only lock,design -j $(THREADS) --out $(BUILD_DIR)/signoff/ci-tall

# ==========================================================================
# 900 MHz grade: synthesis
# ==========================================================================
# eri_engine_tall_f900 is the tall tile with core_clk at 1.111 ns: release
# 1.1's function (the patched RTL) synthesized again at the new period, in
# release 1.2's footprint. Its files are in flow/f900 and its results in
# build/f900; the tile's scripts serve where they need no change.
F900_DIR      = $(BUILD_DIR)/f900
F900_SDC      = $(PROJECT_DIR)/flow/f900/eri_engine_tall_f900.sdc
F900_NETLIST  = $(F900_DIR)/synth/eri_engine.v
STAGE_f900synth = $(ECO1_RTL) $(F900_SDC) $(F900_SYNTH_SCRIPT) tools/flow.mk

.PHONY: f900-synth
f900-synth: $(F900_NETLIST)

$(STAMP_DIR)/f900synth.sha: $(ECO1_APPLIED)

$(F900_NETLIST): $(STAMP_DIR)/f900synth.sha
	mkdir -p $(F900_DIR)
	$(F900_SYNTH_CMD) $(F900_DIR)/synth $(LANES) $(ECO1_RTL) > $(F900_DIR)/synth.log 2>&1 \
	  || (tail -30 $(F900_DIR)/synth.log; exit 1)

# ==========================================================================
# 900 MHz grade: layout
# ==========================================================================
# The tile's floorplan, scripts and hooks on the grade's netlist and
# constraints; files of flow/f900 stand in where the grade differs.
F900_WORK     = $(F900_DIR)/flow
F900_RESULTS  = $(F900_WORK)/results/asap7/eri_engine/base
F900_REPORTS  = $(F900_WORK)/reports/asap7/eri_engine/base
F900_LOGS     = $(F900_WORK)/logs/asap7/eri_engine/base
F900_FLOW     = $(FLOW_CMD) DESIGN_CONFIG=$(PROJECT_DIR)/flow/f900/config.mk \
                WORK_HOME=$(F900_WORK) SYNTH_NETLIST_FILES=$(F900_NETLIST)
F900_SETTINGS = flow/f900/config.mk flow/tall/config.mk tools/flow.mk $(F900_SDC) flow/eri_engine.upf \
                flow/scripts/domains.tcl flow/tall/domains.tcl flow/tall/geometry.tcl
STAGE_f900place = $(F900_NETLIST) $(F900_SETTINGS) \
                  $(addprefix flow/scripts/,protect.tcl regions.tcl scan_swap.tcl stitch.tcl \
                    scan_stitch.tcl sort_domains.tcl) \
                  $(addprefix flow/tall/,macros.tcl pins.tcl grid_openings.tcl \
                    scan_swap.tcl scan_stitch.tcl spares.tcl sort_domains.tcl) \
                  $(addprefix flow/f900/,pdn.tcl pins.tcl pins_tall.tcl row_sinks.tcl row_tree.txt)
STAGE_f900cts   = $(F900_SETTINGS) flow/scripts/cts.tcl flow/scripts/cts_repair.tcl flow/f900/cts_repair.tcl \
                  flow/f900/row_tree.tcl flow/f900/row_tree.txt
STAGE_f900route = $(F900_SETTINGS) flow/scripts/route_supplies.tcl
STAGE_f900final = $(F900_SETTINGS) flow/scripts/final.tcl

.PHONY: f900-place f900-cts f900-route f900-final
f900-place: $(F900_RESULTS)/3_place.odb
f900-cts:   $(F900_RESULTS)/4_cts.odb
f900-route: $(F900_RESULTS)/5_route.odb
f900-final: $(F900_RESULTS)/6_final.gds

$(STAMP_DIR)/f900place.sha: $(F900_NETLIST)

$(F900_RESULTS)/3_place.odb: $(STAMP_DIR)/f900place.sha
	$(F900_FLOW) place

$(F900_RESULTS)/4_cts.odb: $(F900_RESULTS)/3_place.odb $(STAMP_DIR)/f900cts.sha
	$(F900_FLOW) do-cts

$(F900_RESULTS)/5_route.odb: $(F900_RESULTS)/4_cts.odb $(STAMP_DIR)/f900route.sha
	$(F900_FLOW) do-route

$(F900_RESULTS)/6_final.gds: $(F900_RESULTS)/5_route.odb $(STAMP_DIR)/f900final.sha
	$(F900_FLOW) do-final do-gds

# ==========================================================================
# 900 MHz grade: timing repair on the routed tile and the final layout
# ==========================================================================
F900_ECO_REPORT = $(F900_REPORTS)/eco.rpt
F900_ECO_ODB    = $(F900_RESULTS)/5_4_eco.odb
F900_FINAL      = $(F900_DIR)/final
F900_ODB        = $(F900_RESULTS)/6_final.odb
STAGE_f900eco   = $(F900_SETTINGS) flow/f900/eco.tcl

.PHONY: f900-eco f900-layout
f900-eco: $(F900_ECO_REPORT)
f900-layout: $(F900_FINAL)/eri_engine.def

$(F900_ECO_REPORT): $(F900_RESULTS)/5_route.odb $(STAMP_DIR)/f900eco.sha
	ECO_SDC_FILE=$(F900_SDC) \
	  $(F900_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/f900/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  || { [ ! -f $@ ] || mv -f $@ $(@:.rpt=-failed.rpt); exit 1; }
	if [ -f $(F900_ECO_ODB) ]; then \
	  cp -p $(F900_ECO_ODB) $(F900_RESULTS)/5_route.odb; \
	  cp -p $(F900_RESULTS)/5_4_eco.sdc $(F900_RESULTS)/5_route.sdc; \
	elif ! cmp -s $(F900_RESULTS)/5_3_fillcell.odb $(F900_RESULTS)/5_route.odb; then \
	  cp -p $(F900_RESULTS)/5_3_fillcell.odb $(F900_RESULTS)/5_route.odb; \
	  cp -p $(F900_RESULTS)/5_1_grt.sdc $(F900_RESULTS)/5_route.sdc; \
	fi

$(F900_RESULTS)/6_final.gds: $(F900_ECO_REPORT)

$(F900_FINAL)/eri_engine.def: $(F900_RESULTS)/6_final.gds
	mkdir -p $(F900_FINAL)
	cp $(F900_RESULTS)/6_final.def $(F900_FINAL)/eri_engine.def
	cp $(F900_RESULTS)/6_final.gds $(F900_FINAL)/eri_engine.gds
	cp $(F900_RESULTS)/6_final.v $(F900_FINAL)/eri_engine.v

# ==========================================================================
# 900 MHz grade: the first drop run, on release 1.2's layout
# ==========================================================================
# Sign-off's power and drop at the grade's period and macro powers, on the
# tile's final database, to find the nodes over the limit before the grid
# changes. Prints the check's lines.
F900_CONFIG   = signoff/eri_engine_tall_f900.toml
F900_PROBE    = $(BUILD_DIR)/signoff/f900-on-tall

.PHONY: f900-ir-on-tall
f900-ir-on-tall:
	@mkdir -p $(F900_DIR)
	@sed -e 's|^synth = .*|synth = "build/eco1/synth/eri_engine.v"|' \
	  -e 's|^def   = .*|def   = "build/tall/final/eri_engine.def"|' \
	  -e 's|^gds   = .*|gds   = "build/tall/final/eri_engine.gds"|' $(F900_CONFIG) > $(F900_DIR)/on_tall.toml
	signoff run $(F900_DIR)/on_tall.toml --only power,ir -j $(THREADS) --out $(F900_PROBE) \
	  > $(F900_DIR)/on_tall.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|SIGNOFF)|^ +(fail|pass) " $(F900_DIR)/on_tall.log; exit $$status

# ==========================================================================
# 900 MHz grade: pictures and congestion
# ==========================================================================
F900_PLACED_DEF     = $(F900_RESULTS)/3_place.odb.def
F900_GRT_DEF        = $(F900_RESULTS)/5_1_grt.odb.def
F900_PICTURES       = $(F900_DIR)/pictures

.PHONY: f900-picture f900-picture-routed f900-congestion
$(F900_PLACED_DEF): $(F900_RESULTS)/3_place.odb
	$(F900_FLOW) 3_place.odb.def

$(F900_GRT_DEF): $(F900_RESULTS)/5_1_grt.odb
	$(F900_FLOW) 5_1_grt.odb.def

f900-picture: $(F900_PLACED_DEF)
	mkdir -p $(F900_PICTURES) doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(F900_PLACED_DEF) PICTURE_FILE=$(F900_PICTURES)/placement.png \
	  $(F900_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture
	convert $(F900_PICTURES)/placement.png -resize 1000x -colors 128 doc/images/f900_placement.png

f900-picture-routed:
	mkdir -p $(F900_PICTURES) doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(F900_FINAL)/eri_engine.def PICTURE_FILE=$(F900_PICTURES)/routed.png \
	  $(F900_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_routed
	convert $(F900_PICTURES)/routed.png -resize 1000x -colors 128 doc/images/f900_routed.png

f900-congestion: $(F900_GRT_DEF)
	mkdir -p $(F900_PICTURES) doc/images
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(F900_GRT_DEF) CONGESTION_STEM=$(F900_PICTURES)/congestion \
	  $(F900_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion
	convert $(F900_PICTURES)/congestion_All.png -resize 1000x -colors 64 doc/images/f900_congestion.png

# ==========================================================================
# 900 MHz grade: floorplan check and early sign-off
# ==========================================================================
F900_EARLY_DIR = $(BUILD_DIR)/signoff/f900-early

.PHONY: f900-check-floorplan f900-early
f900-check-floorplan:
	$(F900_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tall/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

f900-early: $(F900_PLACED_DEF)
	signoff run $(F900_CONFIG) --early $(F900_PLACED_DEF) --out $(F900_EARLY_DIR)

# ==========================================================================
# 900 MHz grade: own checks on the final database
# ==========================================================================
F900_CHECKS = $(F900_DIR)/checks

.PHONY: f900-check-place f900-netlist f900-check-final f900-check-spares f900-hold-classes
.PHONY: f900-check-edges f900-check-bumps f900-check-frozen
f900-check-place:
	@mkdir -p $(F900_CHECKS)
	@for mode in func_on func_off shift flow; do \
	  env CHECK_ODB=$(F900_ODB) CHECK_SDC=$(F900_SDC) CHECK_LEFS="$(CHECK_LEFS)" \
	  CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" CHECK_DIR=$(F900_CHECKS) FLOORPLAN_TCL_DIR=flow/tall \
	  $$( [ $$mode = flow ] || echo SIGNOFF_MODE=$$mode ) \
	  $$( [ $$mode = func_on ] || echo CHECK_SDC_ONLY=1 ) \
	  $(PLACE_CHECK_CMD) flow/scripts/check_place.tcl > $(F900_CHECKS)/place_$$mode.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) " $(F900_CHECKS)/place_$$mode.log | sed "s/^/$$mode: /"; \
	  if grep -qE "\[WARNING STA-[0-9]+\].*(not found|no .* match)" $(F900_CHECKS)/place_$$mode.log; then \
	    echo "$$mode: FAIL  sdc/names  a constraint matches nothing"; status=1; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The tile's four netlist runs on the grade's netlist, with core_clk at
# 1.111 ns: the tile's bench under a top of the grade's
# (tests/f900/netlist_f900_tb.sv) that sets the core period.
F900_NETLIST_SIM = $(subst --top netlist_tb,--top netlist_f900_tb,$(NETLIST_SIM_CMD)) tests/f900/netlist_f900_tb.sv

f900-netlist:
	$(if $(findstring --top netlist_f900_tb,$(F900_NETLIST_SIM)),,$(error the netlist command names no top netlist_tb))
	$(MAKE) --no-print-directory netlist NETLIST_DB=$(F900_ODB) NETLIST_DIR=$(F900_DIR)/netlist \
	  SCAN_REPORT=$(F900_REPORTS)/scan_chains.rpt NETLIST_SIM_CMD="$(F900_NETLIST_SIM)"
	@for name in known power_off bist; do \
	  grep -q "^netlist_f900_tb: core_clk at 1.111 ns" $(F900_DIR)/netlist/$$name.log \
	    || { echo "FAIL  $$name  ran without the grade's core period"; exit 1; }; \
	done; echo "PASS  core period  known, power_off and bist ran with core_clk at 1.111 ns"

f900-check-final:
	$(F900_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_final.tcl RUN_LOG_NAME_STEM=check_final

f900-check-spares:
	$(F900_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares

f900-hold-classes:
	$(F900_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes

f900-check-edges:
	python3 tests/tall/check_edges.py $(F900_FINAL)/eri_engine.def

f900-check-bumps:
	@mkdir -p $(F900_CHECKS)
	python3 flow/tall/bump_sources.py $(F900_FINAL)/eri_engine.def > $(F900_CHECKS)/sources.txt
	grep "^sources\." $(F900_CONFIG) | diff - $(F900_CHECKS)/sources.txt \
	  && echo "PASS  feed points  $(F900_CONFIG) equals the bump script's on the final DEF"

# Every file that the release 1.0, 1.1 and 1.2 builds read, as released
f900-check-frozen:
	python3 tests/f900/check_frozen.py

# ==========================================================================
# 900 MHz grade: hand-off views under the grade's name
# ==========================================================================
# The block's view scripts on the grade's database and constraints, one
# corner and one mode a session; the set takes eri_engine_tall_f900
# throughout.
F900_VIEWS   = $(F900_DIR)/views
F900_HANDOFF = $(F900_DIR)/handoff

.PHONY: f900-handoff-views f900-check-views
f900-handoff-views:
	$(MAKE) --no-print-directory handoff-views SDC=$(F900_SDC) HANDOFF_DIR=$(F900_VIEWS) HANDOFF_RESULTS=$(F900_RESULTS)
	python3 flow/f900/rename_views.py $(F900_VIEWS) $(F900_HANDOFF)

f900-check-views:
	@failed=""; \
	$(MAKE) --no-print-directory check-views SDC=$(F900_SDC) HANDOFF_DIR=$(F900_VIEWS) HANDOFF_DB=$(F900_ODB) \
	  VIEWS_WORK=$(F900_CHECKS)/views || failed="$$failed views"; \
	python3 tests/f900/check_names.py $(F900_VIEWS) $(F900_HANDOFF) --work $(F900_CHECKS)/names \
	  --timer "$(VIEWS_TIMER)" || failed="$$failed names"; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# ==========================================================================
# 900 MHz grade: footprint against release 1.2
# ==========================================================================
# The abstract equals release 1.2's but for its name; the models keep
# row_clk's mean insertion delay within 4 ps of release 1.2's, and state
# core_clk's and apb_clk's beside it; the row bus keeps its order. Each
# check runs on release 1.2's hand-off set in build/tall/handoff
# (make tall-handoff-views), and each is also run on a bad input, which
# it must fail: a pin moved by one M4 track, a row_clk model shifted by
# 5 ps.
F900_MODELS_LIMIT = 4

.PHONY: f900-check-abstract f900-check-models f900-check-pin-order f900-check-footprint f900-footprint-bad
f900-check-abstract:
	python3 tests/f900/compare_abstract.py $(TALL_HANDOFF)/eri_engine_tall.lef eri_engine_tall \
	  $(F900_HANDOFF)/eri_engine_tall_f900.lef eri_engine_tall_f900

f900-check-models:
	@mkdir -p $(F900_CHECKS)
	python3 tests/f900/compare_models.py $(TALL_HANDOFF) eri_engine_tall $(F900_HANDOFF) eri_engine_tall_f900 \
	  --limit-ps $(F900_MODELS_LIMIT) > $(F900_CHECKS)/models.txt; status=$$?; cat $(F900_CHECKS)/models.txt; exit $$status

f900-check-pin-order:
	python3 tests/tall/pin_order.py $(TALL_HANDOFF)/eri_engine_tall_pins.txt $(F900_HANDOFF)/eri_engine_tall_f900_pins.txt

f900-check-footprint: f900-check-abstract f900-check-models f900-check-pin-order f900-footprint-bad

# Both checks must fail on a bad copy of the grade's views.
F900_BAD = $(F900_CHECKS)/bad
f900-footprint-bad:
	@rm -rf $(F900_BAD) && mkdir -p $(F900_BAD)
	@python3 tests/f900/bad_views.py $(F900_HANDOFF) eri_engine_tall_f900 $(F900_BAD)
	@if python3 tests/f900/compare_abstract.py $(TALL_HANDOFF)/eri_engine_tall.lef eri_engine_tall \
	  $(F900_BAD)/eri_engine_tall_f900.lef eri_engine_tall_f900 > $(F900_BAD)/abstract.txt; then \
	  echo "FAIL  footprint checks  the abstract comparison passes a moved pin"; exit 1; fi
	@if python3 tests/f900/compare_models.py $(TALL_HANDOFF) eri_engine_tall $(F900_BAD) eri_engine_tall_f900 \
	  --limit-ps $(F900_MODELS_LIMIT) > $(F900_BAD)/models.txt; then \
	  echo "FAIL  footprint checks  the model comparison passes a shifted row_clk"; exit 1; fi
	@grep -E "^FAIL|^ +line|row_clk .*moved" $(F900_BAD)/abstract.txt $(F900_BAD)/models.txt | head -4
	@echo "PASS  footprint checks  both fail on the bad copy (pin moved one track, row_clk model +5 ps)"

# ==========================================================================
# 900 MHz grade: sign-off
# ==========================================================================
# Sign-off, then every own check of the tile on the grade, the footprint
# checks against release 1.2's hand-off set and the equivalence of the
# renamed netlist; the target fails if any part fails.
F900_SIGNOFF_DIR = $(BUILD_DIR)/signoff/f900

.PHONY: f900-check-ir signoff-f900 f900-ci
f900-check-ir:
	python3 tests/tall/strip_drop.py $(F900_SIGNOFF_DIR)/ir

signoff-f900: f900-layout f900-synth
	@failed=""; \
	signoff run $(F900_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(F900_SIGNOFF_DIR) || failed="$$failed signoff"; \
	test -f $(TALL_HANDOFF)/eri_engine_tall.lef || $(MAKE) --no-print-directory tall-handoff-views || failed="$$failed tall-handoff-views"; \
	for check in f900-check-ir f900-check-place f900-netlist f900-check-final f900-check-spares \
	  f900-hold-classes f900-check-edges f900-check-bumps f900-check-frozen f900-handoff-views \
	  f900-check-views f900-check-footprint f900-equiv; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory f900-check-floorplan PLACED_DB=$(F900_ODB) || failed="$$failed f900-check-floorplan"; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# The release files, the grade's floorplan and its switched straps, in CI
f900-ci: f900-check-frozen f900-place f900-check-floorplan $(F900_PLACED_DEF)
	python3 tests/tall/check_edges.py $(F900_PLACED_DEF)
	signoff run $(F900_CONFIG) --only lock,design -j $(THREADS) --out $(BUILD_DIR)/signoff/ci-f900

# ==========================================================================
# Release DEF digests
# ==========================================================================
# The final DEFs of releases 1.0, 1.1 and 1.2 as this build made them,
# against the digests in runs/release_defs.sha256. RELEASE_DIGESTS_WRITE=1
# writes the file from this build instead.
RELEASE_DEFS = build/final/eri_engine.def build/eco1/final/eri_engine.def build/tall/final/eri_engine.def

.PHONY: release-defs
release-defs:
	@if [ "$(RELEASE_DIGESTS_WRITE)" = 1 ]; then \
	  sha256sum $(RELEASE_DEFS) > runs/release_defs.sha256 && cat runs/release_defs.sha256; \
	else \
	  sha256sum -c runs/release_defs.sha256; \
	fi

# ==========================================================================
# 900 MHz grade: release 1.2's row clock tree
# ==========================================================================
# Writes flow/f900/row_tree.txt, which is committed, from the tile's final
# database.
.PHONY: f900-row-tree
f900-row-tree: $(TALL_RESULTS)/6_final.gds
	ROW_TREE_FILE=$(PROJECT_DIR)/flow/f900/row_tree.txt \
	  $(TALL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/f900/row_tree_from_tall.tcl RUN_LOG_NAME_STEM=row_tree \
	  | grep "^row_tree_from_tall:"

# ==========================================================================
# 900 MHz grade: release 1.2's pin places
# ==========================================================================
# Writes flow/f900/pins_tall.tcl, which is committed, from the pin places
# that the tile's pin placer wrote.
.PHONY: f900-pins
f900-pins: $(TALL_RESULTS)/3_place.odb
	{ echo "# pins_tall.tcl : release 1.2's pin places outside the row bus"; \
	  echo "# Generated by 'make f900-pins' from the tall tile's 3_2_place_iop.tcl,"; \
	  echo "# which its pin placer wrote; sourced by flow/f900/pins.tcl."; \
	  grep "^place_pin " $(TALL_RESULTS)/3_2_place_iop.tcl; } > flow/f900/pins_tall.tcl
	grep -c "^place_pin " flow/f900/pins_tall.tcl

# ==========================================================================
# Revision B of the 900 MHz grade: layout
# ==========================================================================
# eri_engine_tall_f900b is the grade on release 1.3's netlist with hold
# fixed at its causes. Its files are in flow/f900b and its results in
# build/f900b; the grade's files serve where they need no change.
F900B_DIR      = $(BUILD_DIR)/f900b
F900B_WORK     = $(F900B_DIR)/flow
F900B_RESULTS  = $(F900B_WORK)/results/asap7/eri_engine/base
F900B_REPORTS  = $(F900B_WORK)/reports/asap7/eri_engine/base
F900B_LOGS     = $(F900B_WORK)/logs/asap7/eri_engine/base
F900B_FLOW     = $(FLOW_CMD) DESIGN_CONFIG=$(PROJECT_DIR)/flow/f900b/config.mk \
                 WORK_HOME=$(F900B_WORK) SYNTH_NETLIST_FILES=$(F900_NETLIST)
F900B_SETTINGS = flow/f900b/config.mk $(F900_SETTINGS)
STAGE_f900bplace = $(STAGE_f900place) flow/f900b/config.mk
STAGE_f900bcts   = $(F900B_SETTINGS) $(STAGE_f900cts) $(wildcard flow/f900b/*.tcl)
STAGE_f900broute = $(F900B_SETTINGS) flow/scripts/route_supplies.tcl flow/f900b/grt_repair.tcl
STAGE_f900bfinal = $(F900B_SETTINGS) flow/scripts/final.tcl
STAGE_f900beco   = $(F900B_SETTINGS) flow/f900b/eco.tcl

.PHONY: f900b-place f900b-cts f900b-route f900b-final f900b-eco f900b-layout
f900b-place: $(F900B_RESULTS)/3_place.odb
f900b-cts:   $(F900B_RESULTS)/4_cts.odb
f900b-route: $(F900B_RESULTS)/5_route.odb
f900b-final: $(F900B_RESULTS)/6_final.gds
f900b-eco:   $(F900B_REPORTS)/eco.rpt
f900b-layout: $(F900B_DIR)/final/eri_engine.def

$(STAMP_DIR)/f900bplace.sha: $(F900_NETLIST)

$(F900B_RESULTS)/3_place.odb: $(STAMP_DIR)/f900bplace.sha
	$(F900B_FLOW) place

$(F900B_RESULTS)/4_cts.odb: $(F900B_RESULTS)/3_place.odb $(STAMP_DIR)/f900bcts.sha
	$(F900B_FLOW) do-cts

$(F900B_RESULTS)/5_route.odb: $(F900B_RESULTS)/4_cts.odb $(STAMP_DIR)/f900broute.sha
	$(F900B_FLOW) do-route

$(F900B_REPORTS)/eco.rpt: $(F900B_RESULTS)/5_route.odb $(STAMP_DIR)/f900beco.sha
	ECO_SDC_FILE=$(F900_SDC) \
	  $(F900B_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/f900b/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  || { [ ! -f $@ ] || mv -f $@ $(@:.rpt=-failed.rpt); exit 1; }
	if [ -f $(F900B_RESULTS)/5_4_eco.odb ]; then \
	  cp -p $(F900B_RESULTS)/5_4_eco.odb $(F900B_RESULTS)/5_route.odb; \
	  cp -p $(F900B_RESULTS)/5_4_eco.sdc $(F900B_RESULTS)/5_route.sdc; \
	elif ! cmp -s $(F900B_RESULTS)/5_3_fillcell.odb $(F900B_RESULTS)/5_route.odb; then \
	  cp -p $(F900B_RESULTS)/5_3_fillcell.odb $(F900B_RESULTS)/5_route.odb; \
	  cp -p $(F900B_RESULTS)/5_1_grt.sdc $(F900B_RESULTS)/5_route.sdc; \
	fi

$(F900B_RESULTS)/6_final.gds: $(F900B_REPORTS)/eco.rpt $(STAMP_DIR)/f900bfinal.sha
	$(F900B_FLOW) do-final do-gds

$(F900B_DIR)/final/eri_engine.def: $(F900B_RESULTS)/6_final.gds
	mkdir -p $(F900B_DIR)/final
	cp $(F900B_RESULTS)/6_final.def $(F900B_DIR)/final/eri_engine.def
	cp $(F900B_RESULTS)/6_final.gds $(F900B_DIR)/final/eri_engine.gds
	cp $(F900B_RESULTS)/6_final.v $(F900B_DIR)/final/eri_engine.v

# ==========================================================================
# Revision B: hold classes and clock arrivals on the final database
# ==========================================================================
F900B_CHECKS = $(F900B_DIR)/checks
F900B_ODB    = $(F900B_RESULTS)/6_final.odb

.PHONY: f900b-hold-classes f900b-clocks
f900b-hold-classes:
	$(F900B_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes

f900b-clocks:
	@mkdir -p $(F900B_CHECKS)
	CLOCK_DB=$(F900B_ODB) CLOCK_SPEF=$(F900B_RESULTS)/6_final.spef CLOCK_SDC=$(F900_SDC) \
	  CLOCK_REPORT=$(F900B_CHECKS)/clocks.txt CLOCK_ARRIVALS=$(F900B_CHECKS)/arrivals.tsv \
	  $(F900B_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/f900b/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	  > $(F900B_CHECKS)/clocks.log 2>&1 || { tail -5 $(F900B_CHECKS)/clocks.log; exit 1; }
	cat $(F900B_CHECKS)/clocks.txt

# ==========================================================================
# Revision B: hand-off views under its name, footprint and latencies
# ==========================================================================
# The block's view scripts on revision B's database, one corner and one
# mode a session; the set takes eri_engine_tall_f900b throughout. The
# abstract is compared with release 1.2's, row_clk's insertion delay with
# release 1.2's models and core_clk's and apb_clk's with release 1.3's
# (make f900-handoff-views); each check must also fail on a bad copy.
F900B_VIEWS   = $(F900B_DIR)/views
F900B_HANDOFF = $(F900B_DIR)/handoff

.PHONY: f900b-handoff-views f900b-check-views f900b-check-abstract f900b-check-models
.PHONY: f900b-check-pin-order f900b-check-footprint f900b-footprint-bad
f900b-handoff-views:
	$(MAKE) --no-print-directory handoff-views SDC=$(F900_SDC) HANDOFF_DIR=$(F900B_VIEWS) HANDOFF_RESULTS=$(F900B_RESULTS)
	python3 flow/f900b/rename_views.py $(F900B_VIEWS) $(F900B_HANDOFF)

f900b-check-views:
	@failed=""; \
	$(MAKE) --no-print-directory check-views SDC=$(F900_SDC) HANDOFF_DIR=$(F900B_VIEWS) HANDOFF_DB=$(F900B_ODB) \
	  VIEWS_WORK=$(F900B_CHECKS)/views || failed="$$failed views"; \
	python3 tests/f900b/check_names.py $(F900B_VIEWS) $(F900B_HANDOFF) --work $(F900B_CHECKS)/names \
	  --timer "$(VIEWS_TIMER)" || failed="$$failed names"; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

f900b-check-abstract:
	python3 tests/f900/compare_abstract.py $(TALL_HANDOFF)/eri_engine_tall.lef eri_engine_tall \
	  $(F900B_HANDOFF)/eri_engine_tall_f900b.lef eri_engine_tall_f900b

f900b-check-models:
	@mkdir -p $(F900B_CHECKS)
	@status=0; \
	python3 tests/f900/compare_models.py $(TALL_HANDOFF) eri_engine_tall $(F900B_HANDOFF) eri_engine_tall_f900b \
	  --limit-ps $(F900_MODELS_LIMIT) --held row_clk > $(F900B_CHECKS)/models_12.txt || status=1; \
	python3 tests/f900/compare_models.py $(F900_HANDOFF) eri_engine_tall_f900 $(F900B_HANDOFF) eri_engine_tall_f900b \
	  --limit-ps $(F900_MODELS_LIMIT) --held core_clk apb_clk > $(F900B_CHECKS)/models_13.txt || status=1; \
	echo "against release 1.2 (row_clk held):"; grep -v "^row bus" $(F900B_CHECKS)/models_12.txt; \
	echo "against release 1.3 (core_clk and apb_clk held):"; grep -v "^row bus" $(F900B_CHECKS)/models_13.txt; \
	exit $$status

f900b-check-pin-order:
	python3 tests/tall/pin_order.py $(TALL_HANDOFF)/eri_engine_tall_pins.txt $(F900B_HANDOFF)/eri_engine_tall_f900b_pins.txt

f900b-check-footprint: f900b-check-abstract f900b-check-models f900b-check-pin-order f900b-footprint-bad

# Each comparison must fail on a bad copy of revision B's views: a pin
# moved one track, row_clk's model 5 ps later, and core_clk's 5 ps later.
F900B_BAD = $(F900B_CHECKS)/bad
f900b-footprint-bad:
	@rm -rf $(F900B_BAD) && mkdir -p $(F900B_BAD)
	@python3 tests/f900/bad_views.py $(F900B_HANDOFF) eri_engine_tall_f900b $(F900B_BAD)
	@if python3 tests/f900/compare_abstract.py $(TALL_HANDOFF)/eri_engine_tall.lef eri_engine_tall \
	  $(F900B_BAD)/eri_engine_tall_f900b.lef eri_engine_tall_f900b > $(F900B_BAD)/abstract.txt; then \
	  echo "FAIL  footprint checks  the abstract comparison passes a moved pin"; exit 1; fi
	@if python3 tests/f900/compare_models.py $(TALL_HANDOFF) eri_engine_tall $(F900B_BAD) eri_engine_tall_f900b \
	  --limit-ps $(F900_MODELS_LIMIT) --held row_clk > $(F900B_BAD)/models_12.txt; then \
	  echo "FAIL  footprint checks  the model comparison passes a shifted row_clk"; exit 1; fi
	@python3 tests/f900b/shift_model.py $(F900B_HANDOFF) eri_engine_tall_f900b core_clk 5 $(F900B_BAD)/core
	@if python3 tests/f900/compare_models.py $(F900_HANDOFF) eri_engine_tall_f900 $(F900B_BAD)/core eri_engine_tall_f900b \
	  --limit-ps $(F900_MODELS_LIMIT) --held core_clk apb_clk > $(F900B_BAD)/models_13.txt; then \
	  echo "FAIL  footprint checks  the model comparison passes a shifted core_clk"; exit 1; fi
	@grep -E "^FAIL|row_clk .*moved|core_clk .*moved" $(F900B_BAD)/abstract.txt $(F900B_BAD)/models_12.txt \
	  $(F900B_BAD)/models_13.txt | head -6
	@echo "PASS  footprint checks  each fails on its bad copy (pin moved one track, row_clk +5 ps, core_clk +5 ps)"

# ==========================================================================
# Revision B: release files unchanged and release DEF digests
# ==========================================================================
# Every file that the builds of releases 1.0 to 1.3 read, as released; the
# final DEFs of releases 1.0 to 1.3 as this build made them, against the
# four digests in runs/release_defs.sha256 (RELEASE_DIGESTS_WRITE=1 writes
# the file from this build instead).
F900B_RELEASE_DEFS = $(RELEASE_DEFS) build/f900/final/eri_engine.def

.PHONY: f900b-check-frozen f900b-release-defs
f900b-check-frozen:
	python3 tests/f900b/check_frozen.py

f900b-release-defs:
	@if [ "$(RELEASE_DIGESTS_WRITE)" = 1 ]; then \
	  sha256sum $(F900B_RELEASE_DEFS) > runs/release_defs.sha256 && cat runs/release_defs.sha256; \
	else \
	  test $$(grep -c . runs/release_defs.sha256) -eq 4 || { echo "runs/release_defs.sha256 holds no four digests"; exit 1; }; \
	  sha256sum -c runs/release_defs.sha256; \
	fi

# ==========================================================================
# Revision B: own checks on the final database
# ==========================================================================
# The grade's checks on revision B's layout. The netlist runs read the
# chain report that the scan reorder wrote. The final check adds the
# target on the SLVT share (release 1.3's 10.4%), the hold classes the
# target on hold buffers (1,000), and the reference check compares the
# register that each budget counts from in the flow and in sign-off, and
# must fail on a copy of sign-off's tables with every reference moved.
F900B_SIGNOFF_DIR = $(BUILD_DIR)/signoff/f900b
F900B_CONFIG      = signoff/eri_engine_tall_f900b.toml
F900B_SLVT_MAX    = 10.4
F900B_HOLD_MAX    = 1000

.PHONY: f900b-check-place f900b-netlist f900b-check-final f900b-check-spares f900b-check-hold
.PHONY: f900b-check-edges f900b-check-bumps f900b-check-ir f900b-check-reference f900b-check-floorplan
f900b-check-place:
	@mkdir -p $(F900B_CHECKS)
	@for mode in func_on func_off shift flow; do \
	  env CHECK_ODB=$(F900B_ODB) CHECK_SDC=$(F900_SDC) CHECK_LEFS="$(CHECK_LEFS)" \
	  CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" CHECK_DIR=$(F900B_CHECKS) FLOORPLAN_TCL_DIR=flow/tall \
	  $$( [ $$mode = flow ] || echo SIGNOFF_MODE=$$mode ) \
	  $$( [ $$mode = func_on ] || echo CHECK_SDC_ONLY=1 ) \
	  $(PLACE_CHECK_CMD) flow/scripts/check_place.tcl > $(F900B_CHECKS)/place_$$mode.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) " $(F900B_CHECKS)/place_$$mode.log | sed "s/^/$$mode: /"; \
	  if grep -qE "\[WARNING STA-[0-9]+\].*(not found|no .* match)" $(F900B_CHECKS)/place_$$mode.log; then \
	    echo "$$mode: FAIL  sdc/names  a constraint matches nothing"; status=1; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done

f900b-netlist:
	$(MAKE) --no-print-directory netlist NETLIST_DB=$(F900B_ODB) NETLIST_DIR=$(F900B_DIR)/netlist \
	  SCAN_REPORT=$(F900B_REPORTS)/scan_chains.rpt NETLIST_SIM_CMD="$(F900_NETLIST_SIM)"
	@for name in known power_off bist; do \
	  grep -q "^netlist_f900_tb: core_clk at 1.111 ns" $(F900B_DIR)/netlist/$$name.log \
	    || { echo "FAIL  $$name  ran without the grade's core period"; exit 1; }; \
	done; echo "PASS  core period  known, power_off and bist ran with core_clk at 1.111 ns"

f900b-check-final:
	@$(F900B_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_final.tcl RUN_LOG_NAME_STEM=check_final \
	  > $(F900B_DIR)/check_final.log 2>&1; status=$$?; grep -E "^(PASS|FAIL) " $(F900B_DIR)/check_final.log; \
	share=$$(grep -oE "slvt share +[0-9.]+%" $(F900B_DIR)/check_final.log | grep -oE "[0-9.]+"); \
	if [ -z "$$share" ]; then echo "FAIL  slvt target  no SLVT share in the report"; exit 1; fi; \
	if awk "BEGIN { exit !($$share > $(F900B_SLVT_MAX)) }"; then \
	  echo "FAIL  slvt target  $$share% (at most $(F900B_SLVT_MAX)%)"; exit 1; fi; \
	echo "PASS  slvt target  $$share% (at most $(F900B_SLVT_MAX)%)"; exit $$status

f900b-check-spares:
	$(F900B_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares

f900b-check-hold: f900b-hold-classes
	@total=$$(grep -E "^total +[0-9]+" $(F900B_LOGS)/hold_classes.log | awk '{print $$2}'); \
	if [ -z "$$total" ]; then echo "FAIL  hold target  no total in the hold classes"; exit 1; fi; \
	if [ $$total -gt $(F900B_HOLD_MAX) ]; then echo "FAIL  hold target  $$total hold buffers (at most $(F900B_HOLD_MAX))"; exit 1; fi; \
	echo "PASS  hold target  $$total hold buffers (at most $(F900B_HOLD_MAX))"

f900b-check-edges:
	python3 tests/tall/check_edges.py $(F900B_DIR)/final/eri_engine.def

f900b-check-bumps:
	@mkdir -p $(F900B_CHECKS)
	python3 flow/tall/bump_sources.py $(F900B_DIR)/final/eri_engine.def > $(F900B_CHECKS)/sources.txt
	grep "^sources\." $(F900B_CONFIG) | diff - $(F900B_CHECKS)/sources.txt \
	  && echo "PASS  feed points  $(F900B_CONFIG) equals the bump script's on the final DEF"

f900b-check-ir:
	python3 tests/tall/strip_drop.py $(F900B_SIGNOFF_DIR)/ir

f900b-check-reference: f900b-clocks
	@python3 tests/f900b/check_reference.py $(F900B_CHECKS)/clocks.txt $(F900B_CHECKS)/arrivals.tsv \
	  $(F900B_SIGNOFF_DIR) > $(F900B_CHECKS)/reference.txt; status=$$?; cat $(F900B_CHECKS)/reference.txt; \
	rm -rf $(F900B_CHECKS)/bad_reference; \
	python3 tests/f900b/check_reference.py $(F900B_CHECKS)/clocks.txt $(F900B_CHECKS)/arrivals.tsv \
	  $(F900B_SIGNOFF_DIR) --write-bad $(F900B_CHECKS)/bad_reference || exit 1; \
	if python3 tests/f900b/check_reference.py $(F900B_CHECKS)/clocks.txt $(F900B_CHECKS)/arrivals.tsv \
	  $(F900B_CHECKS)/bad_reference > $(F900B_CHECKS)/bad_reference.txt; then \
	  echo "FAIL  reference  the check passes a copy with every reference moved"; exit 1; fi; \
	echo "PASS  reference  fails on the copy with every reference moved"; exit $$status

f900b-check-floorplan:
	$(F900B_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tall/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# ==========================================================================
# Revision B: sign-off
# ==========================================================================
# Sign-off, then every own check; the target fails if any part fails.
.PHONY: signoff-f900b f900b-early f900b-ci
signoff-f900b: f900b-layout f900-synth
	@failed=""; \
	signoff run $(F900B_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(F900B_SIGNOFF_DIR) || failed="$$failed signoff"; \
	test -f $(TALL_HANDOFF)/eri_engine_tall.lef || $(MAKE) --no-print-directory tall-handoff-views || failed="$$failed tall-handoff-views"; \
	test -f $(F900_HANDOFF)/eri_engine_tall_f900.lef || $(MAKE) --no-print-directory f900-handoff-views || failed="$$failed f900-handoff-views"; \
	for check in f900b-check-ir f900b-check-place f900b-netlist f900b-check-final f900b-check-spares \
	  f900b-check-hold f900b-check-edges f900b-check-bumps f900b-check-frozen f900b-check-reference \
	  f900b-handoff-views f900b-check-views f900b-check-footprint f900b-equiv; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory f900b-check-floorplan PLACED_DB=$(F900B_ODB) || failed="$$failed f900b-check-floorplan"; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

F900B_PLACED_DEF = $(F900B_RESULTS)/3_place.odb.def
$(F900B_PLACED_DEF): $(F900B_RESULTS)/3_place.odb
	$(F900B_FLOW) 3_place.odb.def

f900b-early: $(F900B_PLACED_DEF)
	signoff run $(F900B_CONFIG) --early $(F900B_PLACED_DEF) --out $(BUILD_DIR)/signoff/f900b-early

# The release files, revision B's floorplan and its switched straps, in CI
f900b-ci: f900b-check-frozen f900b-place f900b-check-floorplan $(F900B_PLACED_DEF)
	python3 tests/tall/check_edges.py $(F900B_PLACED_DEF)
	signoff run $(F900B_CONFIG) --only lock,design -j $(THREADS) --out $(BUILD_DIR)/signoff/ci-f900b

# ==========================================================================
# Revision B: hold buffers, power, SLVT and overflow by class
# ==========================================================================
# On the layout in build/BREAKDOWN_LAYOUT (f900 for release 1.3, f900b)
# and the sign-off folder BREAKDOWN_SIGNOFF that timed it: sign-off's
# per-instance power by class, the stage that chose each SLVT cell and
# the global-route overflow by place. The layout's hold classes must have
# been written (make f900-hold-classes or f900b-hold-classes).
BREAKDOWN_LAYOUT  ?= f900b
BREAKDOWN_SIGNOFF ?= $(F900B_SIGNOFF_DIR)
BREAKDOWN_WORK     = $(BUILD_DIR)/$(BREAKDOWN_LAYOUT)/flow
BREAKDOWN_RESULTS  = $(BREAKDOWN_WORK)/results/asap7/eri_engine/base
BREAKDOWN_REPORTS  = $(BREAKDOWN_WORK)/reports/asap7/eri_engine/base
BREAKDOWN_DIR      = $(BUILD_DIR)/breakdown/$(BREAKDOWN_LAYOUT)
BREAKDOWN_STAGES   = 3_place 4_cts 5_1_grt 5_4_eco 6_final

.PHONY: f900b-breakdown
f900b-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@for stage in $(BREAKDOWN_STAGES); do \
	  env DUMP_DB=$(BREAKDOWN_RESULTS)/$$stage.odb DUMP_OUT=$(BREAKDOWN_DIR)/$$stage.tsv \
	  $$( [ $$stage = 6_final ] && echo DUMP_PINS=1 ) \
	  $(F900B_FLOW) WORK_HOME=$(BREAKDOWN_DIR)/work run RUN_SCRIPT=$(PROJECT_DIR)/tests/f900b/dump_masters.tcl \
	    RUN_LOG_NAME_STEM=dump_$$stage > $(BREAKDOWN_DIR)/dump_$$stage.log 2>&1 \
	    || { tail -3 $(BREAKDOWN_DIR)/dump_$$stage.log; exit 1; }; \
	done
	python3 tests/f900b/power_classes.py $(BREAKDOWN_SIGNOFF) $(BREAKDOWN_REPORTS)/hold_classes.rpt \
	  --db-dump $(BREAKDOWN_DIR)/6_final.tsv > $(BREAKDOWN_DIR)/power_classes.txt; \
	  status=$$?; cat $(BREAKDOWN_DIR)/power_classes.txt; exit $$status
	python3 tests/f900b/vt_stages.py $(F900_NETLIST) $(foreach stage,$(BREAKDOWN_STAGES),$(BREAKDOWN_DIR)/$(stage).tsv) \
	  > $(BREAKDOWN_DIR)/vt_stages.txt; status=$$?; cat $(BREAKDOWN_DIR)/vt_stages.txt; exit $$status
	python3 tests/f900b/overflow_places.py $(BREAKDOWN_WORK)/logs/asap7/eri_engine/base/5_1_grt.log \
	  $(BUILD_DIR)/$(BREAKDOWN_LAYOUT)/final/eri_engine.def $(BREAKDOWN_REPORTS)/congestion.rpt \
	  $(BREAKDOWN_REPORTS)/congestion_post_recover_power.rpt > $(BREAKDOWN_DIR)/overflow_places.txt; \
	  status=$$?; cat $(BREAKDOWN_DIR)/overflow_places.txt; exit $$status

# ==========================================================================
# Revision B: pictures
# ==========================================================================
F900B_GRT_DEF  = $(F900B_RESULTS)/5_1_grt.odb.def
F900B_PICTURES = $(F900B_DIR)/pictures

.PHONY: f900b-picture f900b-picture-routed f900b-congestion
$(F900B_GRT_DEF): $(F900B_RESULTS)/5_1_grt.odb
	$(F900B_FLOW) 5_1_grt.odb.def

f900b-picture: $(F900B_PLACED_DEF)
	mkdir -p $(F900B_PICTURES) doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(F900B_PLACED_DEF) PICTURE_FILE=$(F900B_PICTURES)/placement.png \
	  $(F900B_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture
	convert $(F900B_PICTURES)/placement.png -resize 1000x -colors 128 doc/images/f900b_placement.png

f900b-picture-routed:
	mkdir -p $(F900B_PICTURES) doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(F900B_DIR)/final/eri_engine.def PICTURE_FILE=$(F900B_PICTURES)/routed.png \
	  $(F900B_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_routed
	convert $(F900B_PICTURES)/routed.png -resize 1000x -colors 128 doc/images/f900b_routed.png

f900b-congestion: $(F900B_GRT_DEF)
	mkdir -p $(F900B_PICTURES) doc/images
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(F900B_GRT_DEF) CONGESTION_STEM=$(F900B_PICTURES)/congestion \
	  $(F900B_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion
	convert $(F900B_PICTURES)/congestion_All.png -resize 1000x -colors 64 doc/images/f900b_congestion.png

# ==========================================================================
# ECO 2: sources
# ==========================================================================
# ECO 2's patches go on top of ECO 1's, in a copy of the sources of its
# own, so rtl/, tb/ and release 1.1 stay as released.
ECO2_DIR      = $(BUILD_DIR)/eco2
ECO2_SRC      = $(ECO2_DIR)/src
ECO2_PATCHES  = $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_APPLIED  = $(ECO2_SRC)/applied.txt
STAGE_eco2src = $(ECO2_PATCHES) $(sort $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc'))

.PHONY: eco2-src eco2-unit signoff-ci-eco2
eco2-src: $(ECO2_APPLIED)

$(ECO2_APPLIED): $(STAMP_DIR)/eco2src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_COPIED) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	  echo $$patch >> $@.new; \
	done
	mv $@.new $@

eco2-unit: $(ECO2_APPLIED)
	$(MAKE) --no-print-directory unit UNIT_SRC=$(ECO2_SRC) UNIT_DIR=$(ECO2_DIR)/unit

signoff-ci-eco2: $(ECO2_APPLIED)
	signoff run signoff/eri_engine_eco2.toml --only lock,design,bench -j $(THREADS) --out $(BUILD_DIR)/signoff/ci-eco2

# ==========================================================================
# ECO 2: synthesis of the patched RTL
# ==========================================================================
# The equivalence reference of the ECO 2 netlist. It is never laid out.
ECO2_NETLIST = $(ECO2_DIR)/synth/eri_engine.v
ECO2_RTL     = $(addprefix $(ECO2_SRC)/,$(RTL))

.PHONY: eco2-synth
eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): $(ECO2_APPLIED)
	mkdir -p $(ECO2_DIR)
	$(SYNTH_CMD) $(ECO2_DIR)/synth $(LANES) $(ECO2_RTL) > $(ECO2_DIR)/synth.log 2>&1 \
	  || (tail -30 $(ECO2_DIR)/synth.log; exit 1)

# ==========================================================================
# ECO 2: metal-only change on the release 1.1 layout
# ==========================================================================
# The stage starts from release 1.1's final database, ECO 1's.
ECO2_RESULTS = $(FLOW_WORK)/results/asap7/eri_engine/eco2
ECO2_REPORTS = $(FLOW_WORK)/reports/asap7/eri_engine/eco2
ECO2_FLOW    = $(FLOW_CMD) FLOW_VARIANT=eco2
ECO2_FINAL   = $(ECO2_DIR)/final
STAGE_eco2   = $(FLOW_SETTINGS) $(addprefix flow/scripts/,eco2.tcl boys_access.tcl final.tcl)

.PHONY: eco2 eco2-final
eco2: $(ECO2_RESULTS)/6_1_fill.odb
eco2-final: $(ECO2_FINAL)/eri_engine.def

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/6_final.gds $(STAMP_DIR)/eco2.sha
	mkdir -p $(ECO2_RESULTS)
	ECO2_START_DB=$(ECO1_RESULTS)/6_final.odb \
	  $(ECO2_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco2
	test -f $@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_FLOW) do-6_final.sdc do-6_report do-gds

# The final DEF may differ from release 1.1's only in the nets that the
# stage lists as touched.
$(ECO2_FINAL)/eri_engine.def: $(ECO2_RESULTS)/6_final.gds
	python3 tests/eco/compare_layouts.py $(ECO1_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.def \
	  --touched $$(cat $(ECO2_REPORTS)/eco2_nets.txt) | tee $(ECO2_REPORTS)/compare_layouts.txt
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/eri_engine.def
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL)/eri_engine.gds
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/eri_engine.v

# ==========================================================================
# ECO 2: own checks and hand-off views on the ECO database
# ==========================================================================
ECO2_ODB    = $(ECO2_RESULTS)/6_final.odb
ECO2_CHECKS = $(ECO2_DIR)/checks
ECO2_SPARES = $(PROJECT_DIR)/eco/eco2/spares_used.txt

.PHONY: eco2-check-spares eco2-check-place eco2-netlist eco2-handoff-views eco2-check-views
eco2-check-spares:
	SPARES_USED=$(ECO2_SPARES) $(ECO2_FLOW) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares

eco2-check-place:
	$(MAKE) --no-print-directory check-place PLACED_ODB=$(ECO2_ODB) CHECK_DIR=$(ECO2_CHECKS)

eco2-netlist:
	$(MAKE) --no-print-directory netlist NETLIST_DB=$(ECO2_ODB) NETLIST_DIR=$(ECO2_DIR)/netlist

eco2-handoff-views:
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(ECO2_FINAL) HANDOFF_RESULTS=$(ECO2_RESULTS)

eco2-check-views:
	$(MAKE) --no-print-directory check-views HANDOFF_DIR=$(ECO2_FINAL) HANDOFF_DB=$(ECO2_ODB) \
	  VIEWS_WORK=$(ECO2_CHECKS)/views

# Slack of the changed paths, by mode and corner, on the hand-off
# parasitics of the ECO database
ECO2_THROUGH = allowed u_eri.u_spare_17.nor2/Y \
               load u_eri._056463_/Y \
               acknowledge u_eri._066619_/Y

.PHONY: eco2-paths
eco2-paths:
	@mkdir -p $(ECO2_CHECKS)
	@for mode in func_on func_off shift; do for corner in ss ff; do \
	  libs="$(HANDOFF_LIBS_ss)"; [ $$corner = ss ] || libs="$(HANDOFF_LIBS_ff)"; \
	  PATHS_DB=$(ECO2_ODB) PATHS_SDC=$(SDC) PATHS_DIR=$(ECO2_FINAL) PATHS_MODE=$$mode \
	    PATHS_CORNER=$$corner PATHS_LIBS="$$libs" PATHS_THROUGH="$(ECO2_THROUGH)" \
	    $(HANDOFF_CMD) tests/eco/path_slack.tcl > $(ECO2_CHECKS)/paths_$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	cat $(ECO2_CHECKS)/paths_*.log | grep -E "^(SLACK|FAIL)" | tee $(ECO2_CHECKS)/paths.txt; \
	! grep -q "^FAIL" $(ECO2_CHECKS)/paths.txt && [ $$(grep -c "^SLACK" $(ECO2_CHECKS)/paths.txt) -eq 24 ]

# ==========================================================================
# ECO 2: the new run on release 1.1
# ==========================================================================
# access_reset must fail on release 1.1: on its RTL (the patched copy of
# ECO 1 with ECO 2's bench) and on its synthesized and final netlists,
# through sign-off's bench and netlist simulation of that run alone with
# release 1.1's files. The target prints the check's lines and fails
# unless access_reset fails in each.
ECO2_ON_RELEASE = $(ECO2_DIR)/on_release

.PHONY: eco2-release-miss
eco2-release-miss: $(ECO2_APPLIED) $(ECO1_APPLIED)
	@rm -rf $(ECO2_ON_RELEASE) && mkdir -p $(ECO2_ON_RELEASE)/src
	@cp -r $(ECO1_SRC)/rtl $(ECO2_ON_RELEASE)/src/
	@cp -r $(ECO2_SRC)/tb $(ECO2_ON_RELEASE)/src/
	@python3 -c 'import json, sys; d = json.load(open("eco/eco2/design.json")); \
	  d["files"] = [f.replace("build/eco2/src/", sys.argv[1]) for f in d["files"]]; \
	  d["bench"]["files"] = [f.replace("build/eco2/src/", sys.argv[1]) for f in d["bench"]["files"]]; \
	  d["bench"]["plusargs"] = ["+test=access_reset"]; print(json.dumps(d, indent=2))' \
	  $(ECO2_ON_RELEASE)/src/ > $(ECO2_ON_RELEASE)/design.json
	@sed -e 's|^design  = .*|design  = "$(ECO2_ON_RELEASE)/design.json"|' \
	  -e 's|^synth = .*|synth = "$(ECO1_NETLIST)"|' \
	  -e 's|^def   = .*|def   = "$(ECO1_FINAL)/eri_engine.def"|' \
	  -e 's|^gds   = .*|gds   = "$(ECO1_FINAL)/eri_engine.gds"|' $(ECO2_CONFIG) > $(ECO2_ON_RELEASE)/on_release.toml
	@signoff run $(ECO2_ON_RELEASE)/on_release.toml --only bench,gatesim -j $(THREADS) \
	  --out $(BUILD_DIR)/signoff/eco2-on-release > $(ECO2_ON_RELEASE)/on_release.log 2>&1; \
	grep -E "bench|gatesim|fail " $(ECO2_ON_RELEASE)/on_release.log; \
	[ $$(grep -c "^ *fail " $(ECO2_ON_RELEASE)/on_release.log) -eq 3 ] && \
	[ $$(grep -c "^ *fail .*test=access_reset" $(ECO2_ON_RELEASE)/on_release.log) -eq 3 ]

# ==========================================================================
# ECO 2: sign-off
# ==========================================================================
ECO2_CONFIG = signoff/eri_engine_eco2.toml

.PHONY: signoff-eco2
signoff-eco2: eco2-final eco2-synth
	@failed=""; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/eco2 || failed="$$failed signoff"; \
	$(MAKE) eco2-unit || failed="$$failed eco2-unit"; \
	$(MAKE) eco2-check-spares || failed="$$failed eco2-check-spares"; \
	$(MAKE) eco2-check-place || failed="$$failed eco2-check-place"; \
	$(MAKE) eco2-netlist || failed="$$failed eco2-netlist"; \
	$(MAKE) eco2-handoff-views || failed="$$failed eco2-handoff-views"; \
	$(MAKE) eco2-check-views || failed="$$failed eco2-check-views"; \
	$(MAKE) eco2-paths || failed="$$failed eco2-paths"; \
	$(MAKE) eco2-equiv || failed="$$failed eco2-equiv"; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# The patched copy's unit tests, design and bench, in CI
.PHONY: eco2-ci
eco2-ci: eco2-unit signoff-ci-eco2

# The touched nets around the spare cluster, on release 1.1's placement
ECO2_PICTURE = doc/images/eco2.png

.PHONY: eco2-picture
eco2-picture:
	mkdir -p $(dir $(ECO2_PICTURE)) $(ECO2_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_FINAL)/eri_engine.def PICTURE_FILE=$(ECO2_DIR)/picture.png \
	  PICTURE_AREA="108 76 140 96" PICTURE_NETS_FILE=$(ECO2_REPORTS)/eco2_nets.txt \
	  $(ECO2_FLOW) OPENROAD_EXE=$(shell command -v openroad) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_eco2
	convert $(ECO2_DIR)/picture.png -resize 1000x -colors 128 $(ECO2_PICTURE)
