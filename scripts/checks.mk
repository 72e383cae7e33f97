# OWN CHECKS
OWN_RESULTS ?= build/flow/results/ihp-sg13g2/$(DESIGN_NAME)/base
OWN_LOGS ?= build/flow/logs/ihp-sg13g2/$(DESIGN_NAME)/base
PLACED ?= $(OWN_RESULTS)/3_place.odb
FINAL_ODB ?= $(OWN_RESULTS)/6_final.odb
FINAL_GDS ?= $(OWN_RESULTS)/6_final.gds
FINAL_NETLIST ?= $(OWN_RESULTS)/6_final.v
SIGNOFF_OUT ?= build/signoff_full
OWN_BUILD ?= build/own
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
OWN_KIT = $(PDK_ROOT)/ihp-sg13g2
OWN_OPENROAD = openroad -threads 2 -no_init -no_splash -exit
OWN_SRAM_MODELS = $(foreach macro,$(MACROS) RM_IHPSG13_1P_core_behavioral_bm_bist,\
  $(OWN_KIT)/libs.ref/sg13g2_sram/verilog/$(macro).v)

.PHONY: own-checks own-bad own-scan-shift own-scan-shift-bad own-four-state own-four-state-bad \
  own-clock-tree own-clock-tree-bad own-no-topmetal2 own-no-topmetal2-bad own-current-density own-current-density-bad \
  own-flow-results own-flow-results-bad layer-rc margins path-moves

own-checks: own-scan-shift own-four-state own-clock-tree own-no-topmetal2 own-current-density own-flow-results

own-bad: own-scan-shift-bad own-four-state-bad own-clock-tree-bad own-no-topmetal2-bad own-current-density-bad \
  own-flow-results-bad

# An own-NAME-bad target runs its check on a known fault from tests/cases. It passes
# only when the check fails and prints each line of the expected file.
# Arguments: folder name, expected file, command.
define own_expect_failure
	mkdir -p $(OWN_BUILD)/$(1)
	if $(3) > $(OWN_BUILD)/$(1)/check.log 2>&1; then \
	  cat $(OWN_BUILD)/$(1)/check.log; echo "$(1): the check passed a known fault"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(OWN_BUILD)/$(1)/check.log || \
	    { cat $(OWN_BUILD)/$(1)/check.log; echo "$(1): the check did not report: $$expected"; exit 1; }; \
	done < $(2)
	@echo "$(1): the check failed on the known fault, as it must"
endef

# SCAN SHIFT
# The netlist is written from the placed database by default. For the final
# netlist, set SCAN_ODB=$(FINAL_ODB), or SCAN_NETLIST=$(FINAL_NETLIST).
SCAN_ODB ?= $(PLACED)
SCAN_NETLIST ?= $(OWN_BUILD)/scan_shift/$(notdir $(basename $(SCAN_ODB))).v
SCAN_REPORT ?= $(OWN_LOGS)/3_3_place_gp.log
SCAN_ADDED ?=
OWN_SCAN_SHIFT = python3 scripts/own_scan_shift.py --scan-log $(SCAN_REPORT) $(if $(SCAN_ADDED),--added $(SCAN_ADDED)) \
  --liberty $(OWN_KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --sram-models $(OWN_SRAM_MODELS)

$(OWN_BUILD)/scan_shift/$(notdir $(basename $(SCAN_ODB))).v: $(SCAN_ODB)
	mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(OWN_OPENROAD) scripts/own_write_netlist.tcl

own-scan-shift: $(SCAN_NETLIST)
	$(OWN_SCAN_SHIFT) --netlist $(SCAN_NETLIST) --out $(OWN_BUILD)/scan_shift

own-scan-shift-bad: $(SCAN_ODB)
	mkdir -p $(OWN_BUILD)/scan_shift_bad
	ODB=$< NETLIST=$(OWN_BUILD)/scan_shift_bad/netlist.v FAULTS=tests/cases/own_scan_shift_bad.tcl \
	  $(OWN_OPENROAD) scripts/own_write_netlist.tcl
	$(call own_expect_failure,scan_shift_bad,tests/cases/own_scan_shift_bad.expected,\
	  $(OWN_SCAN_SHIFT) --netlist $(OWN_BUILD)/scan_shift_bad/netlist.v --out $(OWN_BUILD)/scan_shift_bad)

# FOUR-STATE RESET
FOUR_STATE_DESIGN ?= design.json
OWN_FOUR_STATE = python3 scripts/own_four_state.py --design $(FOUR_STATE_DESIGN) --sram-models $(OWN_SRAM_MODELS) \
  --cell-models $(OWN_KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(OWN_KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

own-four-state:
	$(OWN_FOUR_STATE) --out $(OWN_BUILD)/four_state

# The fault is applied to a copy of the RTL, which the bench then reads.
own-four-state-bad:
	rm -rf $(OWN_BUILD)/four_state_bad/copy
	mkdir -p $(OWN_BUILD)/four_state_bad/copy
	cp -r rtl $(OWN_BUILD)/four_state_bad/copy/
	patch -s -p1 -d $(OWN_BUILD)/four_state_bad/copy < tests/cases/own_four_state_bad.patch
	$(call own_expect_failure,four_state_bad,tests/cases/own_four_state_bad.expected,\
	  $(OWN_FOUR_STATE) --rtl-root $(OWN_BUILD)/four_state_bad/copy --out $(OWN_BUILD)/four_state_bad)

# TOPMETAL2
OWN_LAYER_MAP = $(OWN_KIT)/libs.tech/klayout/tech/sg13g2.map

own-no-topmetal2:
	python3 scripts/own_no_topmetal2.py --gds $(FINAL_GDS) --layer-map $(OWN_LAYER_MAP)

own-no-topmetal2-bad:
	$(call own_expect_failure,no_topmetal2_bad,tests/cases/own_no_topmetal2_bad.expected,\
	  python3 scripts/own_no_topmetal2.py --gds tests/cases/own_no_topmetal2_bad.gds.txt --layer-map $(OWN_LAYER_MAP))

# CURRENT DENSITY
# Segment currents come from the sign-off run's static IR analysis, widths and
# cut counts from the database that it judged.
CURRENT_ODB ?= $(FINAL_ODB)
OWN_CURRENT_SHAPES = $(OWN_BUILD)/current_density/$(notdir $(basename $(CURRENT_ODB))).tsv
OWN_CURRENT_DENSITY = python3 scripts/own_current_density.py --shapes $(OWN_CURRENT_SHAPES) \
  --lef $(OWN_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

$(OWN_CURRENT_SHAPES): $(CURRENT_ODB)
	mkdir -p $(@D)
	ODB=$< SHAPES=$@ $(OWN_OPENROAD) scripts/own_supply_shapes.tcl

own-current-density: $(OWN_CURRENT_SHAPES)
	$(OWN_CURRENT_DENSITY) --currents $(SIGNOFF_OUT)/ir

own-current-density-bad: $(OWN_CURRENT_SHAPES)
	$(call own_expect_failure,current_density_bad,tests/cases/own_current_density_bad.expected,\
	  $(OWN_CURRENT_DENSITY) --currents tests/cases/own_current_density_bad --nets VDD)

# CLOCK TREE
# The core clock's targets from the specification, at the slow corner.
CLOCK_ODB ?= $(FINAL_ODB)
OWN_CLOCK_TREE = TECH_MK=build/flow/tech/tech.mk LAYER_RC=build/flow/tech/layer_rc_slow.tcl \
  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules CORNER_SCALE=$(LAYER_RC_CORNER_SCALE) \
  CLOCK=clk INSERTION_CORNER=slow INSERTION_LIMIT=2.7 SKEW_LIMIT=0.6 scripts/own_clock_tree.sh

own-clock-tree:
	$(OWN_CLOCK_TREE) $(CLOCK_ODB) $(OWN_BUILD)/clock_tree

# The placed database has no tree yet.
own-clock-tree-bad:
	$(call own_expect_failure,clock_tree_bad,tests/cases/own_clock_tree_bad.expected,\
	  CLOCK_MODES=func CLOCK_CORNERS=slow $(OWN_CLOCK_TREE) $(PLACED) $(OWN_BUILD)/clock_tree_bad)

# FLOW RESULTS
# The first result times the final database twice with the functional constraints at
# the slow corner, once with the layer table's values on its routed wires and once
# with the sign-off extraction. The second holds the global-route estimate against
# the extraction.
OWN_TECH ?= build/flow/tech
GLOBAL_ROUTED_ODB ?= $(OWN_RESULTS)/5_1_grt.odb
FINAL_DEF ?= $(OWN_RESULTS)/6_final.def
OWN_DUMP = $(OWN_BUILD)/flow_results
OWN_RCX_RULES = $(OWN_KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
OWN_FLOW_RESULTS = python3 scripts/own_flow_results.py --layer-rc flow/tech/layer_rc.tsv \
  --margin $$(sed -n "s/^export GRT_SETUP_MARGIN = //p" flow/flow.mk)
# Two nets whose segments the table SPEF's log lists value by value.
OWN_TABLE_CHECK_NETS ?= _00000_ net15677

$(OWN_DUMP)/global_route/endpoints.tsv: $(GLOBAL_ROUTED_ODB)
	mkdir -p $(@D)
	ODB=$< SDC=$(FUNC_SDC) TECH_DIR=$(OWN_TECH) OUT=$(@D) $(OWN_OPENROAD) flow/parasitics_dump.tcl

$(OWN_DUMP)/extracted/endpoints.tsv: $(FINAL_ODB) $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
	mkdir -p $(@D)
	ODB=$< SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SDC=$(FUNC_SDC) TECH_DIR=$(OWN_TECH) \
	  OUT=$(@D) $(OWN_OPENROAD) flow/parasitics_dump.tcl

$(OWN_DUMP)/table/table.spef: $(FINAL_ODB) flow/tech/layer_rc.tsv flow/table_parasitics.tcl
	mkdir -p $(@D)
	ODB=$< LAYER_RC=flow/tech/layer_rc.tsv RCX_RULES=$(OWN_RCX_RULES) SPEF=$@ \
	  CHECK_NETS="$(OWN_TABLE_CHECK_NETS)" $(OWN_OPENROAD) flow/table_parasitics.tcl > $(@D)/table_parasitics.log
	grep -q "^table values on" $(@D)/table_parasitics.log

$(OWN_DUMP)/table/endpoints.tsv: $(OWN_DUMP)/table/table.spef
	ODB=$(FINAL_ODB) SPEF=$< SDC=$(FUNC_SDC) TECH_DIR=$(OWN_TECH) OUT=$(@D) \
	  $(OWN_OPENROAD) flow/parasitics_dump.tcl

own-flow-results: $(OWN_DUMP)/global_route/endpoints.tsv $(OWN_DUMP)/extracted/endpoints.tsv \
  $(OWN_DUMP)/table/endpoints.tsv
	$(OWN_FLOW_RESULTS) --global-route $(OWN_DUMP)/global_route --extracted $(OWN_DUMP)/extracted \
	  --table $(OWN_DUMP)/table --def $(FINAL_DEF)

own-flow-results-bad:
	$(call own_expect_failure,flow_results_bad,tests/cases/own_flow_results_bad.expected,\
	  $(OWN_FLOW_RESULTS) --global-route tests/cases/own_flow_results_bad/global_route \
	  --extracted tests/cases/own_flow_results_bad/extracted --table tests/cases/own_flow_results_bad/table \
	  --def tests/cases/own_flow_results_bad/routed.def)

# STAGE MARGINS
# Setup slack of each stage's own estimate against sign-off, from which the margins
# in flow/flow.mk are derived (placement with ideal clocks, the clock tree on placement
# parasitics, global routing on its routes), and hold slack at the fast corner from
# global routing to sign-off.
margins: $(OWN_DUMP)/global_route/endpoints.tsv $(OWN_DUMP)/extracted/endpoints.tsv
	mkdir -p $(OWN_DUMP)/placed $(OWN_DUMP)/clocked
	ODB=$(OWN_RESULTS)/3_place.odb STAGE=placed SDC=$(FUNC_SDC) TECH_DIR=$(OWN_TECH) OUT=$(OWN_DUMP)/placed \
	  $(OWN_OPENROAD) flow/parasitics_dump.tcl
	ODB=$(OWN_RESULTS)/4_cts.odb STAGE=clocked SDC=$(FUNC_SDC) TECH_DIR=$(OWN_TECH) OUT=$(OWN_DUMP)/clocked \
	  $(OWN_OPENROAD) flow/parasitics_dump.tcl
	mkdir -p $(OWN_DUMP)/global_route_fast $(OWN_DUMP)/extracted_fast
	CORNER=fast ODB=$(GLOBAL_ROUTED_ODB) SDC=$(FUNC_SDC) TECH_DIR=$(OWN_TECH) OUT=$(OWN_DUMP)/global_route_fast \
	  $(OWN_OPENROAD) flow/parasitics_dump.tcl
	CORNER=fast ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef SDC=$(FUNC_SDC) \
	  TECH_DIR=$(OWN_TECH) OUT=$(OWN_DUMP)/extracted_fast $(OWN_OPENROAD) flow/parasitics_dump.tcl
	python3 flow/stage_moves.py --signoff $(OWN_DUMP)/extracted --stage placement=$(OWN_DUMP)/placed \
	  --stage clock_tree=$(OWN_DUMP)/clocked --stage global_route=$(OWN_DUMP)/global_route \
	  --hold-signoff $(OWN_DUMP)/extracted_fast --hold-stage global_route=$(OWN_DUMP)/global_route_fast \
	  --hold-margin $$(sed -n "s/^export HOLD_SLACK_MARGIN = //p" flow/flow.mk)

# PATH MOVES
# The worst hundred setup paths at sign-off timed pin by pin with the extraction and
# again through the same pins with the layer table's values on the routed wires. The
# slack move of each is split into its clock arrivals and the nets of its data path.
path-moves: $(OWN_DUMP)/extracted/endpoints.tsv $(OWN_DUMP)/table/endpoints.tsv
	mkdir -p $(OWN_DUMP)/stages_extracted $(OWN_DUMP)/stages_table
	ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SDC=$(FUNC_SDC) TECH_DIR=$(OWN_TECH) \
	  OUT=$(OWN_DUMP)/stages_extracted $(OWN_OPENROAD) flow/path_stages.tcl
	ODB=$(FINAL_ODB) SPEF=$(OWN_DUMP)/table/table.spef PATHS=$(OWN_DUMP)/stages_extracted/stages.tsv SDC=$(FUNC_SDC) \
	  TECH_DIR=$(OWN_TECH) OUT=$(OWN_DUMP)/stages_table $(OWN_OPENROAD) flow/path_stages.tcl
	python3 flow/path_moves.py --table $(OWN_DUMP)/stages_table/stages.tsv \
	  --extracted $(OWN_DUMP)/stages_extracted/stages.tsv --table-clocks $(OWN_DUMP)/table/clock_sinks.tsv \
	  --extracted-clocks $(OWN_DUMP)/extracted/clock_sinks.tsv --def $(FINAL_DEF) --out $(OWN_DUMP)/net_moves.tsv

# LAYER TABLE
# Refits flow/tech/layer_rc.tsv to a routed run's sign-off extraction. Run by hand
# after a routed run, with LAYER_RC_RUN naming it; the flow then rebuilds from synthesis.
LAYER_RC_RUN ?= unnamed
LAYER_RC_TIMING_SCALE ?= 1.0
LAYER_RC_TIMING_RUN ?=
# The sign-off extraction's capacitance factor at each corner, the fitted slow corner first.
LAYER_RC_CORNER_SCALE = slow=1.12,typ=1.0,fast=0.88
layer-rc: $(OWN_DUMP)/extracted/endpoints.tsv
	python3 flow/tech/fit_layer_rc.py --def $(FINAL_DEF) --spef $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  --nets $(OWN_DUMP)/extracted/nets.tsv --via-ohms Via1=20,Via2=20,Via3=20,Via4=20 \
	  --tech-lef $(OWN_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef --base flow/tech/layer_rc.tsv \
	  --run $(LAYER_RC_RUN) --timing-scale $(LAYER_RC_TIMING_SCALE) --timing-run "$(LAYER_RC_TIMING_RUN)" \
	  --corner-scale $(LAYER_RC_CORNER_SCALE) > $(OWN_BUILD)/layer_rc.tsv
	mv $(OWN_BUILD)/layer_rc.tsv flow/tech/layer_rc.tsv
