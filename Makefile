include flow/config.mk
include flow/layout.mk

DESIGN_JSON = design.json

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ifndef RTL_FILES
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
endif

STAMPS  = $(BUILD_DIR)/stamps
LOGS    = $(BUILD_DIR)/logs
REPORTS = $(BUILD_DIR)/reports

export BUILD_DIR TOP NUM_THREADS RTL_FILES FUNC_SDC SHIFT_SDC DESIGN_JSON BENCH_PERIOD_NS USEFUL_SKEW POWER_SETTINGS
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS
export SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES FLOP_LIB_FILE MACRO_LIB_FILES DONT_USE_CELLS
export ABC_SCRIPT ADDER_EXTRA_MAP ABC_DRIVER_CELL ABC_LOAD_FF
export TIEHI_CELL TIELO_CELL BUFFER_CELL SIGNAL_LAYERS CLOCK_LAYERS
export DIE_AREA CORE_AREA MACRO_HALO_X MACRO_HALO_Y UTILIZATION_TARGET UTILIZATION_TOLERANCE
export PLACE_DENSITY SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN
export MACRO_CLOCK_ADVANCE REPAIR_HOLD_MARGIN REPAIR_SCAN_HOLD_MARGIN MACRO_HOLD_UNCERTAINTY

YOSYS    = yosys
OPENROAD = openroad -no_init -exit -threads $(NUM_THREADS)
SIGNOFF  = signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS)

.PHONY: all synth floorplan gpl place scan bumps picture cts grt congestion route eco slew final views power-views input-hold signoff signoff-checks ci ci-checks ci-layout clean FORCE
all: place

# STAGE STAMPS
# A stamp holds the hash of a stage's inputs and settings and is rewritten only when that
# hash changes. When the stage's output was built from exactly this hash, the stamp is dated
# just before the output, so copied or checked-out dates never trigger a rerun.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@if [ -e $(1) ] && cmp -s $@ $(@:.inputs=.built); then touch -r $(1) -d '-1 second' $@; fi
endef

define finish
	cp $< $(<:.inputs=.built)
endef

# SYNTHESIS
# Synthesis reads only the top, files, include folders and defines of design.json, so a change to
# the bench's part of it does not rerun the flow.
SYNTH_INPUTS = flow/synth.tcl flow/config.mk $(RTL_FILES)
SYNTH_DESIGN = $(shell jq -c '{top, files, inc, defines}' $(DESIGN_JSON))

$(STAMPS)/synth.inputs: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/1_synth.v,$(shell $(YOSYS) -V) $(SYNTH_DESIGN))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.inputs
	@mkdir -p $(LOGS) $(REPORTS)
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	$(finish)

synth: $(BUILD_DIR)/1_synth.v

# FLOORPLAN
OPENROAD_VERSION = $(shell openroad -version 2>/dev/null | tail -1)
COMMON_INPUTS = flow/setup.tcl flow/config.mk flow/layout.mk $(FUNC_SDC)

# Settings that the layout scripts take from the environment count as inputs too.
LAYOUT_SETTINGS = DIE_AREA CORE_AREA PLACE_DENSITY MACRO_HALO_X MACRO_HALO_Y \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN SIGNAL_LAYERS CLOCK_LAYERS
LAYOUT_STAMP = $(OPENROAD_VERSION) $(NUM_THREADS) $(foreach setting,$(LAYOUT_SETTINGS),$(setting)=$($(setting)))

# The tree and hold repair settings are read from the clock tree on.
REPAIR_SETTINGS = MACRO_CLOCK_ADVANCE REPAIR_HOLD_MARGIN REPAIR_SCAN_HOLD_MARGIN MACRO_HOLD_UNCERTAINTY
REPAIR_STAMP = $(LAYOUT_STAMP) $(foreach setting,$(REPAIR_SETTINGS),$(setting)=$($(setting)))

$(STAMPS)/floorplan.inputs: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/pdn.tcl $(COMMON_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb,$(LAYOUT_STAMP))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.inputs
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
	$(finish)

floorplan: $(BUILD_DIR)/2_floorplan.odb

# PLACEMENT
$(STAMPS)/gpl.inputs: $(BUILD_DIR)/2_floorplan.odb flow/place.tcl $(COMMON_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/3_gpl.odb,$(LAYOUT_STAMP))

$(BUILD_DIR)/3_gpl.odb: $(STAMPS)/gpl.inputs
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE=gpl $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_gpl.log
	$(finish)

$(STAMPS)/place.inputs: $(BUILD_DIR)/3_gpl.odb flow/place.tcl $(COMMON_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/3_place.odb,$(LAYOUT_STAMP))

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.inputs
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE=place $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log
	$(finish)

gpl: $(BUILD_DIR)/3_gpl.odb
place: $(BUILD_DIR)/3_place.odb

# LAYOUT PICTURE
# The GUI draws without a display on Qt's offscreen platform.
PICTURE_PNG ?= doc/layout.png
picture: $(BUILD_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$< $(OPENROAD) scripts/layout_picture.tcl
	convert $(REPORTS)/layout.png -resize 600x -colors 64 $(PICTURE_PNG)

# SCAN CHAINS
# Eight chains are stitched by placement, ahead of the clock tree.
SCAN_ODB = $(BUILD_DIR)/3_scan.odb

$(STAMPS)/scan.inputs: $(BUILD_DIR)/3_place.odb flow/scan.tcl $(COMMON_INPUTS) FORCE
	$(call stamp,$(SCAN_ODB),$(LAYOUT_STAMP))

$(SCAN_ODB): $(STAMPS)/scan.inputs
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/3_scan.log
	$(finish)

scan: $(SCAN_ODB)

# POWER SOURCES
# signoff/power.toml is generated from the floorplan's M9 straps and committed.
bumps: $(BUILD_DIR)/2_floorplan.odb
	BUMP_ODB=$< $(OPENROAD) scripts/bump_sources.tcl

# CLOCK TREE
# A scan stage above this point sets SCAN_ODB, and the tree is then built on the stitched database.
CTS_INPUT = $(if $(SCAN_ODB),$(SCAN_ODB),$(BUILD_DIR)/3_place.odb)
BACK_END_INPUTS = flow/report.tcl $(COMMON_INPUTS)

$(STAMPS)/cts.inputs: $(CTS_INPUT) flow/cts.tcl $(BACK_END_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/4_cts.odb,$(REPAIR_STAMP) $(CTS_INPUT))

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.inputs
	@mkdir -p $(LOGS) $(REPORTS)
	CTS_INPUT=$(CTS_INPUT) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log
	$(finish)

cts: $(BUILD_DIR)/4_cts.odb

# ROUTING
# The detailed router gives the same wires only at the same thread count, so it has its own.
ROUTE_THREADS ?= 8
ROUTE_STAMP = $(LAYOUT_STAMP) ROUTE_THREADS=$(ROUTE_THREADS)

$(STAMPS)/grt.inputs: $(BUILD_DIR)/4_cts.odb flow/grt.tcl $(BACK_END_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/5_grt.odb,$(REPAIR_STAMP))

$(BUILD_DIR)/5_grt.odb: $(STAMPS)/grt.inputs
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOGS)/5_grt.log
	$(finish)

grt: $(BUILD_DIR)/5_grt.odb

# The congestion map of the global routes, with the figure in front of the histogram macro.
congestion: $(BUILD_DIR)/5_grt.odb
	QT_QPA_PLATFORM=offscreen CONGESTION_ODB=$< $(OPENROAD) scripts/congestion_map.tcl

$(STAMPS)/route.inputs: $(BUILD_DIR)/5_grt.odb flow/route.tcl $(BACK_END_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/5_route.odb,$(ROUTE_STAMP))

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.inputs
	@mkdir -p $(LOGS) $(REPORTS)
	ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log
	$(finish)

route: $(BUILD_DIR)/5_route.odb

# CLOCK SLEW AT TT
# The specification's 60 ps at every register clock pin, at the corner that sign-off reads it. The
# stage comes before the ECO stage, so that the ECO's timing repair sees the clock arrivals that it leaves.
CLOCK_SLEW_LIMIT = 60.0
TYPICAL_LIB_FILES = $(strip $(call corner_libs,TT))

$(STAMPS)/slew.inputs: $(BUILD_DIR)/5_route.odb flow/clock_slew.tcl flow/extract.tcl $(BACK_END_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/5_slew.odb,$(ROUTE_STAMP) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) $(TYPICAL_LIB_FILES))

# Its detailed route retries a pin without an access point as the ECO stage does (see below).
SLEW_REROUTE = $(BUILD_DIR)/5_slew_reroute.txt

$(BUILD_DIR)/5_slew.odb: $(STAMPS)/slew.inputs
	@mkdir -p $(LOGS) $(REPORTS)
	@cmp -s $< $(SLEW_REROUTE).inputs || { rm -f $(SLEW_REROUTE); cp $< $(SLEW_REROUTE).inputs; }
	for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  listed=$$(cat $(SLEW_REROUTE) 2> /dev/null | wc -l); \
	  SLEW_REROUTE=$(SLEW_REROUTE) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) ROUTE_THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) flow/clock_slew.tcl 2>&1 | tee $(LOGS)/5_slew.log && break; \
	  [ $$attempt -lt $(ECO_ATTEMPTS) ] && [ $$(cat $(SLEW_REROUTE) 2> /dev/null | wc -l) -gt $$listed ] || exit 1; \
	  cp $(LOGS)/5_slew.log $(LOGS)/5_slew_attempt$$attempt.log; \
	done
	$(finish)

slew: $(BUILD_DIR)/5_slew.odb

# TIMING ECO
$(STAMPS)/eco.inputs: $(BUILD_DIR)/5_slew.odb flow/eco.tcl flow/report_routed.tcl $(BACK_END_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/5_eco.odb,$(ROUTE_STAMP))

# An attempt whose router stops on a pin without an access point lists that pin's cell, and the
# next attempt routes the cell's nets again. The list belongs to the inputs' stamp, so a new make
# on the same inputs starts from it and a change of inputs starts it empty.
ECO_REROUTE = $(BUILD_DIR)/5_eco_reroute.txt
ECO_ATTEMPTS = 4

$(BUILD_DIR)/5_eco.odb: $(STAMPS)/eco.inputs
	@mkdir -p $(LOGS) $(REPORTS)
	@cmp -s $< $(ECO_REROUTE).inputs || { rm -f $(ECO_REROUTE); cp $< $(ECO_REROUTE).inputs; }
	for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  listed=$$(cat $(ECO_REROUTE) 2> /dev/null | wc -l); \
	  ECO_REROUTE=$(ECO_REROUTE) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_eco.log && break; \
	  [ $$attempt -lt $(ECO_ATTEMPTS) ] && [ $$(cat $(ECO_REROUTE) 2> /dev/null | wc -l) -gt $$listed ] || exit 1; \
	  cp $(LOGS)/5_eco.log $(LOGS)/5_eco_attempt$$attempt.log; \
	done
	$(finish)

eco: $(BUILD_DIR)/5_eco.odb

# FINAL DATABASE AND GDS
# The generated .lyt names its LEFs relative to the DEF's folder, so KLayout streams from there.
# The fakerams have no layout and stay empty in the GDS.
FINAL_INPUT = $(BUILD_DIR)/5_eco.odb
PYTHON = $(or $(PYTHON_EXE),python3)
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STAMPS)/final.inputs: $(FINAL_INPUT) flow/finish.tcl flow/report_routed.tcl flow/check_gds.py $(BACK_END_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/final.odb,$(LAYOUT_STAMP) $(FINAL_INPUT) $(GDS_FILES))

$(BUILD_DIR)/final.odb: $(STAMPS)/final.inputs
	@mkdir -p $(LOGS) $(REPORTS) $(BUILD_DIR)/objects
	FINAL_INPUT=$(FINAL_INPUT) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD_DIR)/objects/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD_DIR)
	cd $(BUILD_DIR) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=$(TOP) -rd in_def=final.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
	  -rd out_file=final.gds -rd tech_file=objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(abspath $(LOGS))/6_gds.log
	$(PYTHON) flow/check_gds.py $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def $(REPORTS)/6_final_gds.rpt
	$(finish)

final: $(BUILD_DIR)/final.odb

# HAND-OFF VIEWS
# Each Liberty model and each mode's stand-alone SDC is written in a session of its own, and
# every view is read back before the target ends. A view that cannot be read fails the target.
VIEWS = $(BUILD_DIR)/views

$(STAMPS)/views.inputs: $(BUILD_DIR)/final.odb flow/views.tcl scripts/check_views.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(call stamp,$(VIEWS)/$(TOP)_slow.lib,$(OPENROAD_VERSION))

$(VIEWS)/$(TOP)_slow.lib: $(STAMPS)/views.inputs
	@mkdir -p $(LOGS) $(VIEWS)
	for view in slow fast func shift; do \
	  VIEW=$$view $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$$view.log || exit 1; \
	done
	for corner in slow fast; do cp $(BUILD_DIR)/final_$$corner.spef $(VIEWS)/$(TOP)_$$corner.spef; done
	cp $(BUILD_DIR)/final.gds $(VIEWS)/$(TOP).gds
	cp $(BUILD_DIR)/final.lef $(VIEWS)/$(TOP).lef
	cp $(BUILD_DIR)/final.v $(VIEWS)/$(TOP).v
	for check in func shift block; do \
	  CHECK_VIEW=$$check $(OPENROAD) scripts/check_views.tcl 2>&1 | tee $(LOGS)/7_check_views_$$check.log || exit 1; \
	done
	$(finish)

views: $(VIEWS)/$(TOP)_slow.lib

# The inputs' hold requirement after the clock edge at the pin, one corner a session, from the
# delivered views, for the integration notes (Ports and budgets).
input-hold: $(VIEWS)/$(TOP)_slow.lib
	@mkdir -p $(REPORTS)
	for corner in slow fast; do \
	  CORNER=$$corner sta -no_init -exit scripts/input_hold.tcl 2>&1 | tee $(LOGS)/7_input_hold_$$corner.log || exit 1; \
	done
	grep -h '^INPUT_HOLD' $(LOGS)/7_input_hold_slow.log $(LOGS)/7_input_hold_fast.log > $(REPORTS)/7_input_hold.rpt

# Power of a final database in the views folder, by the own script
power-views: $(BUILD_DIR)/final.odb
	bash scripts/power_report.sh $(BUILD_DIR)/final.odb $(BUILD_DIR)/final_slow.spef $(VIEWS)/power

# SIGN-OFF
# The command reads final.odb, final.gds and 1_synth.v, and the project's own checks run
# beside it whatever its verdict. A check that cannot run fails like one that misses its target.
# reset_xcheck runs on the final and on the synthesized netlist (reset_xcheck_synth).
# An own check's miss that signoff/pending lists under its name (a key without a colon) is
# reported as open, as the command reports its own listed misses.
SIGNOFF_JOBS ?= 8
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS =
CHECK_SHELL ?= hresetn_paths reset_xcheck reset_xcheck_synth scan_shift power_report full_load_power operand_isolation
CHECK_TCL ?= gating_share slvt_share utilization hold_buffers

SIGNOFF_CONFIG = $(DESIGN)
CHECKS_DIR = $(BUILD_DIR)/checks

signoff: $(BUILD_DIR)/final.odb
	$(MAKE) signoff-checks

signoff-checks: $(BUILD_DIR)/final.odb
	@mkdir -p $(LOGS)
	@failed=""; \
	signoff run signoff/$(SIGNOFF_CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff \
	  > $(LOGS)/8_signoff.log 2>&1 & signoff_pid=$$!; \
	for check in $(CHECK_SHELL); do \
	  script=$${check%_synth}; \
	  if [ ! -e scripts/$$script.sh ]; then echo "CHECK $$check: script missing" >&2; failed="$$failed $$check"; continue; fi; \
	  case $$check in \
	    reset_xcheck) arguments="$(BUILD_DIR)/final.v $(CHECKS_DIR)/reset_xcheck" ;; \
	    reset_xcheck_synth) arguments="$(BUILD_DIR)/1_synth.v $(CHECKS_DIR)/reset_xcheck_synth" ;; \
	    scan_shift) arguments="$(BUILD_DIR)/final.odb $(BUILD_DIR)/reports/scan_chains.rpt $(CHECKS_DIR)/scan_shift" ;; \
	    power_report) arguments="$(BUILD_DIR)/final.odb $(BUILD_DIR)/final_slow.spef $(CHECKS_DIR)/power" ;; \
	    full_load_power) arguments="$(CHECKS_DIR)/power/power.rpt" ;; \
	    operand_isolation) arguments="$(BUILD_DIR)/final.v $(CHECKS_DIR)/operand_isolation" ;; \
	    *) arguments="" ;; \
	  esac; \
	  echo "CHECK $$check"; \
	  bash scripts/$$script.sh $$arguments 2>&1 | tee $(LOGS)/8_$$check.log || failed="$$failed $$check"; \
	done; \
	for check in $(CHECK_TCL); do \
	  if [ ! -e scripts/$$check.tcl ]; then echo "CHECK $$check: script missing" >&2; failed="$$failed $$check"; continue; fi; \
	  echo "CHECK $$check"; \
	  CHECK_ODB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/$$check.tcl 2>&1 | tee $(LOGS)/8_$$check.log \
	    || failed="$$failed $$check"; \
	done; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	cat $(LOGS)/8_signoff.log; \
	open=""; unlisted=""; \
	for check in $$failed; do \
	  if [ "$$check" != signoff ] && grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null; then \
	    open="$$open $$check"; \
	  else \
	    unlisted="$$unlisted $$check"; \
	  fi; \
	done; \
	[ -z "$$open" ] || echo "make signoff ($(SIGNOFF_CONFIG)): open (listed in signoff/pending):$$open"; \
	if [ -n "$$unlisted" ]; then echo "make signoff ($(SIGNOFF_CONFIG)): failed:$$unlisted" >&2; exit 1; fi

# CONTINUOUS INTEGRATION
# The checks of the RTL and bench and the trial layout need nothing of each other, so they run
# side by side.
ci:
	$(MAKE) -j 2 ci-checks ci-layout

# The bench's runs and the mutants take most of CI, so they get the cores that placement leaves.
CI_JOBS ?= 10

ci-checks:
	signoff run signoff/$(DESIGN).toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff-ci
	@mkdir -p $(LOGS)
	bash scripts/hresetn_paths.sh 2>&1 | tee $(LOGS)/hresetn_paths.log

ci-layout:
	$(MAKE) gpl
	$(SIGNOFF) --early $(BUILD_DIR)/3_gpl.odb --out $(BUILD_DIR)/signoff-early
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

clean:
	rm -rf $(BUILD_DIR)

FORCE:
