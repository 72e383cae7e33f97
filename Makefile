SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export TMPDIR ?= /tmp

# BLOCK
# The block's name, macros, constraints and hooks. Everything else is the flow's.
BLOCK ?= block
include $(BLOCK)/block.mk

# FLOW
WORK ?= build/flow
TECH_DIR = $(WORK)/tech
STAMPS = $(WORK)/stamps
RESULTS = $(WORK)/results/ihp-sg13g2/$(DESIGN_NAME)/base
REPORTS = $(WORK)/reports/ihp-sg13g2/$(DESIGN_NAME)/base
LOGS = $(WORK)/logs/ihp-sg13g2/$(DESIGN_NAME)/base
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
PLACED = $(RESULTS)/3_place.odb
CLOCKED = $(RESULTS)/4_cts.odb
GLOBAL_ROUTED = $(RESULTS)/5_1_grt.odb
DETAIL_ROUTED = $(RESULTS)/5_3_fillcell.odb
ECO = $(RESULTS)/5_4_eco.odb
ROUTED = $(RESULTS)/5_route.odb
FINAL = $(RESULTS)/6_final.odb
GDS = $(RESULTS)/6_final.gds

ORFS = nice -n 10 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BLOCK)/config.mk BLOCK=$(BLOCK) WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
  TECH_DIR=$(TECH_DIR) RTL_FILES="$(RTL_FILES)"
OPENROAD = nice -n 10 openroad -threads $(NUM_CORES) -no_init -no_splash -exit

# STAGE INPUTS
FLOORPLAN_HOOKS = $(addprefix flow/hooks/,tracks.tcl fastroute.tcl scan.tcl rows.tcl) $(BLOCK_FLOORPLAN_HOOKS)
PLACE_HOOKS = $(addprefix flow/hooks/,check_place.tcl before_repair.tcl port_buffers.tcl spare_cells.tcl netlist.tcl) flow/spares.tcl \
  $(BLOCK_PLACE_HOOKS)
CTS_HOOKS = $(addprefix flow/hooks/,clock_repair.tcl gated_trees.tcl netlist.tcl fastroute.tcl check_place.tcl) $(BLOCK_CTS_HOOKS)
ROUTE_HOOKS = $(addprefix flow/hooks/,fastroute.tcl global_route.tcl macro_pins.tcl long_nets.tcl netlist.tcl) $(BLOCK_ROUTE_HOOKS)
FRONT_CONFIG = flow/flow.mk $(BLOCK)/block.mk $(BLOCK)/config.mk
BACK_CONFIG = flow/back_end.mk $(BLOCK)/back_end.mk
TECH_INPUTS = flow/tech/setup.tcl flow/flow.mk $(wildcard flow/tech/*.tsv)
GENERATED = $(TECH_DIR)/tech.mk $(TECH_DIR)/layer_rc.tcl
SYNTH_INPUTS = $(RTL_FILES) $(FRONT_CONFIG) $(GENERATED)
SDC_INPUTS = flow/flow.sdc $(BLOCK_SDC) $(wildcard constraints/*.sdc) flow/hooks/strict_sdc.tcl
FLOORPLAN_INPUTS = $(FRONT_CONFIG) $(FLOORPLAN_HOOKS) $(GENERATED)
PLACE_INPUTS = $(FRONT_CONFIG) $(PLACE_HOOKS) $(GENERATED)
CTS_INPUTS = $(BACK_CONFIG) $(CTS_HOOKS) $(SDC_INPUTS)
ROUTE_INPUTS = $(BACK_CONFIG) $(ROUTE_HOOKS)
DRIVE_INPUTS = $(BACK_CONFIG) flow/drive_violators.tcl flow/drive_split.tcl flow/eco_timing.tcl flow/eco_change.tcl \
  flow/eco_route.tcl flow/spares.tcl flow/hooks/netlist.tcl flow/hooks/fastroute.tcl flow/tech/layer_rc.tsv $(SDC_INPUTS)
ECO_INPUTS = $(BACK_CONFIG) flow/eco.tcl flow/eco_timing.tcl flow/eco_figures.tcl flow/hooks/gated_trees.tcl flow/hooks/netlist.tcl flow/hooks/fastroute.tcl \
  flow/tech/layer_rc.tsv $(SDC_INPUTS)

.PHONY: tech synth synth-units floorplan place place-report spare-report cts grt route eco metal-eco final gds picture routed-picture ci-flow \
  signoff-early check-floorplan check-floorplan-bad signoff-ci ci signoff clean-flow FORCE

tech: $(TECH_DIR)/tech.mk
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(PLACED)
cts: $(CLOCKED)
grt: $(GLOBAL_ROUTED)
route: $(ROUTED)
eco: $(ECO)
final: $(FINAL)
gds: $(GDS)

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp is rewritten only when the hash of its inputs differs.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$(MACROS) $(RTL_FILES)"; cat $($*_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/SYNTH.hash $(STAMPS)/FLOORPLAN.hash $(STAMPS)/PLACE.hash $(STAMPS)/CTS.hash $(STAMPS)/ROUTE.hash \
  $(STAMPS)/ECO.hash $(STAMPS)/DRIVE.hash: $(TECH_DIR)/tech.mk

# TECHNOLOGY SETUP
$(TECH_DIR)/tech.mk: $(STAMPS)/TECH.hash
	tclsh flow/tech/setup.tcl $(TECH_DIR) $(MACROS)

# SYNTHESIS
$(RESULTS)/1_2_yosys.v: $(STAMPS)/SYNTH.hash $(TECH_DIR)/tech.mk
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys

# A change of constraints alone reruns the flow from the netlist, not synthesis.
$(RESULTS)/1_synth.odb: $(STAMPS)/SDC.hash $(RESULTS)/1_2_yosys.v
	cp flow/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Cell counts of each module, from the flow's front end and mapping with the hierarchy kept.
synth-units: $(TECH_DIR)/tech.mk
	mkdir -p build/flow_units
	source <(sed -n 's/^\(TECH_[A-Z_]*\) = \(.*\)$$/\1="\2"/p' $(TECH_DIR)/tech.mk); \
	SLOW_LIBS="$$TECH_SLOW_LIBS" DONT_USE="$$TECH_DONT_USE" MACROS="$(MACROS)" \
	  DESIGN_NAME=$(DESIGN_NAME) RTL_FILES="$(RTL_FILES)" PERIOD_PS=$(ABC_CLOCK_PERIOD_IN_PS) OUT=build/flow_units \
	  yosys -q -c flow/unit_cells.tcl -l build/flow_units/yosys.log
	@echo "cells by module: build/flow_units/unit_stat.txt"

# FLOORPLAN
$(RESULTS)/2_floorplan.odb: $(STAMPS)/FLOORPLAN.hash $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

# PLACEMENT
$(PLACED): $(STAMPS)/PLACE.hash $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

# CLOCK TREE
$(CLOCKED): $(STAMPS)/CTS.hash $(PLACED)
	$(ORFS) do-cts

# ROUTING
$(GLOBAL_ROUTED): $(STAMPS)/ROUTE.hash $(CLOCKED)
	$(ORFS) do-5_1_grt

$(DETAIL_ROUTED): $(GLOBAL_ROUTED)
	$(ORFS) do-5_2_route do-5_3_fillcell

# ECO
# The routed database is timed with its extraction and mended, and the result
# takes the place of the stock routed database ahead of finishing.
$(ECO): $(STAMPS)/ECO.hash $(DETAIL_ROUTED)
	rm -f $@
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $@
	$(ORFS) run RUN_SCRIPT=flow/eco_figures.tcl RUN_LOG_NAME_STEM=5_4_eco_figures
	grep -q "^eco after" $(LOGS)/5_4_eco_figures.log

# DRIVE FIX
# The ECO stage repairs design rules before its final route. An output pin that the
# routed database still has over its capacitance limit gets a spare buffer for its
# farther loads, made and routed in metal only with every other wire held (Metal-only ECO).
DRIVE_FIX = $(WORK)/drive_fix
$(DRIVE_FIX)/violators.txt: $(STAMPS)/DRIVE.hash $(ECO)
	mkdir -p $(DRIVE_FIX)
	rm -f $@ $@.new
	DRIVE_FIX_LIST=$(abspath $@).new $(ORFS) run RUN_SCRIPT=flow/drive_violators.tcl RUN_LOG_NAME_STEM=5_5_drive_violators
	mv $@.new $@

$(ROUTED): $(DRIVE_FIX)/violators.txt
	if test -s $<; then \
	  DRIVE_FIX_LIST=$(abspath $<) $(MAKE) --no-print-directory metal-eco METAL_ECO_BASE=$(ECO) \
	    METAL_ECO_CHANGE=flow/drive_split.tcl METAL_ECO=$(DRIVE_FIX); \
	  cp $(DRIVE_FIX)/routed.odb $(ROUTED); \
	else \
	  cp $(ECO) $(ROUTED); \
	fi
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc

# METAL-ONLY ECO
# A late change that connects existing cells (spares) on a finished database.
# METAL_ECO_CHANGE names a Tcl file of odb edits. Only the nets whose pins it changes
# are routed again, and every other wire and every cell stays as it is. Where a new wire
# meets a held one at a pin, the next pass routes that held net again as well.
METAL_ECO_BASE ?= $(FINAL)
METAL_ECO_CHANGE ?=
METAL_ECO ?= $(WORK)/metal_eco
METAL_ECO_PASSES ?= 3
ROUTING_LAYERS = MIN_ROUTING_LAYER=$$(sed -n "s/^export MIN_ROUTING_LAYER = //p" flow/flow.mk) \
  MAX_ROUTING_LAYER=$$(sed -n "s/^export MAX_ROUTING_LAYER = //p" flow/flow.mk)

metal-eco: $(METAL_ECO_BASE)
	@test -n "$(METAL_ECO_CHANGE)" || { echo "METAL_ECO_CHANGE names no change file"; exit 1; }
	mkdir -p $(METAL_ECO)
	rm -f $(METAL_ECO)/changed.odb $(METAL_ECO)/routed.odb
	ECO_BASE_DB=$(METAL_ECO_BASE) ECO_CHANGE=$(METAL_ECO_CHANGE) ECO_CHANGED_DB=$(METAL_ECO)/changed.odb \
	  ECO_CHANGED_NETS=$(METAL_ECO)/changed_nets.txt ECO_SCAN_ADDED=$(METAL_ECO)/scan_added.txt $(ROUTING_LAYERS) \
	  $(OPENROAD) flow/eco_change.tcl 2>&1 | tee $(METAL_ECO)/change.log
	cp $(METAL_ECO)/changed_nets.txt $(METAL_ECO)/route_nets.txt
	for pass in $$(seq $(METAL_ECO_PASSES)); do \
	  rm -f $(METAL_ECO)/routed.odb $(METAL_ECO)/eco_route_release.txt; \
	  if ECO_ROUTE_DB=$(METAL_ECO)/changed.odb ECO_ROUTE_NETS=$(METAL_ECO)/route_nets.txt \
	      ECO_ROUTE_OUT=$(METAL_ECO)/routed.odb ECO_ROUTE_REPORTS=$(METAL_ECO) $(ROUTING_LAYERS) \
	      $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(METAL_ECO)/route_$$pass.log; then break; fi; \
	  test -s $(METAL_ECO)/eco_route_release.txt || exit 1; \
	  test $$pass -lt $(METAL_ECO_PASSES) || exit 1; \
	  echo "metal eco: pass $$pass left violations against held nets, routing them again too:"; \
	  cat $(METAL_ECO)/eco_route_release.txt; echo; \
	  { echo; cat $(METAL_ECO)/eco_route_release.txt; } >> $(METAL_ECO)/route_nets.txt; \
	done
	test -s $(METAL_ECO)/routed.odb

# FINISHING
$(FINAL): $(ROUTED)
	$(ORFS) do-final

$(GDS): $(FINAL)
	$(ORFS) do-gds

place-report: $(PLACED)
	ODB=$(PLACED) SDC=$(FUNC_SDC) OUT=$(REPORTS)/place_timing TECH_DIR=$(TECH_DIR) \
	  SETUP_MARGIN=$$(sed -n "s/^export PLACE_SETUP_MARGIN = //p" flow/flow.mk) \
	  $(OPENROAD) flow/report_timing.tcl

# Spares of each kind and how far the farthest logic cell lies from one, on the
# placed database or on the one that SPARE_ODB names.
SPARE_ODB ?= $(PLACED)
spare-report:
	ODB=$(SPARE_ODB) $(OPENROAD) flow/spare_report.tcl

picture: $(PLACED)
	mkdir -p runs
	rm -f runs/placement.png
	ODB=$(PLACED) PNG=runs/placement.png HEIGHT=800 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	test -s runs/placement.png

routed-picture: $(FINAL)
	mkdir -p runs
	rm -f runs/routed.png
	ODB=$(FINAL) PNG=runs/routed.png HEIGHT=600 ROUTED=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	test -s runs/routed.png

# CI
ci-flow: place place-report

signoff-early: $(PLACED)
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_CORES) --early $(PLACED) --out build/signoff_early \
	  | tee build/signoff_early.log

check-floorplan: $(PLACED)
	ODB=$(PLACED) BLOCK=$(BLOCK) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placed design with known faults.
check-floorplan-bad: $(PLACED)
	mkdir -p build/check_floorplan_bad
	if ODB=$(PLACED) BLOCK=$(BLOCK) FAULTS=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > build/check_floorplan_bad/check.log 2>&1; then \
	  echo "check-floorplan passed a design with known faults"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -qF -- "$$expected" build/check_floorplan_bad/check.log || \
	    { echo "check-floorplan did not report: $$expected"; exit 1; }; \
	done < tests/cases/floorplan_bad.expected
	@echo "check-floorplan failed on every known fault"

# The mutant check runs in an invocation of its own, after the others. In signoff 1.6d it
# writes the script of each run while other threads of the same process start tools, and a
# tool started in that moment can still hold the script open when the run starts, which then
# fails with 'Text file busy' (seen once, in CI on 46dfce7, beside the bench check). Alone it
# has fewer tools starting beside it; that makes the fault rarer and does not remove it.
signoff-ci:
	signoff run signoff/$(DESIGN_NAME).toml -j 4 --only lock,design,bench,coverage --out build/signoff_ci \
	  | tee build/signoff_ci.log
	signoff run signoff/$(DESIGN_NAME).toml -j 4 --only mutants --out build/signoff_ci_mutants \
	  | tee build/signoff_ci_mutants.log

ci:
	scripts/run_ci.sh

# FULL SIGN-OFF
# Runs outside CI. From a clean checkout it first builds every stage to the GDS,
# then runs the sign-off command and the own checks, which read its results, and
# builds and reads back the hand-off views.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
signoff: $(GDS)
	status=0; \
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_CORES) -D results=$(RESULTS) --out $(SIGNOFF_OUT) \
	  $(SIGNOFF_FLAGS) | tee build/signoff.log || status=1; \
	$(MAKE) --no-print-directory -k OWN_RESULTS=$(RESULTS) OWN_LOGS=$(LOGS) \
	  SCAN_ODB=$(FINAL) own-checks || status=1; \
	$(MAKE) --no-print-directory -j 3 views || status=1; \
	$(MAKE) --no-print-directory views-bad || status=1; \
	exit $$status

clean-flow:
	rm -rf $(WORK)

# OWN CHECKS
# The checks that the sign-off command does not make. CI runs those that need no layout
# beyond placement, and every check once on its known fault.
include scripts/checks.mk

# HAND-OFF VIEWS
include flow/views.mk

own-ci: $(PLACED)
	$(MAKE) --no-print-directory own-scan-shift own-four-state
	$(MAKE) --no-print-directory CURRENT_ODB=$(PLACED) own-bad
