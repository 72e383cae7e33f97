# HAND-OFF VIEWS
# Built from the final database and GDS of $(WORK) into $(VIEWS_OUT), and each read back by
# the tool that chip integration uses. Every timing session loads one corner alone.
VIEWS_OUT ?= build/views
VIEWS_ODB ?= $(FINAL)
VIEWS_SOURCE_GDS ?= $(GDS)
VIEWS_THREADS ?= 4
VIEWS_TOLERANCE ?= 0.020
VIEWS_SDC_TOLERANCE ?= 0.001
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_DESIGN = $(DESIGN_NAME)
VIEWS_MODES ?= func shift
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_SETUP_CORNER = slow_1p08V_125C
VIEWS_HOLD_CORNER = fast_1p32V_m40C
VIEWS_CLOCKS ?= clk pclk
VIEWS_KIT = $(PDK_ROOT)/ihp-sg13g2
VIEWS_KIT_LEFS = $(addprefix $(VIEWS_KIT)/libs.ref/sg13g2_stdcell/lef/,sg13g2_tech.lef sg13g2_stdcell.lef)
VIEWS_RCX_RULES = $(VIEWS_KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_OPENROAD = nice -n 10 openroad -threads $(VIEWS_THREADS) -no_init -no_splash -exit
VIEWS_STA = nice -n 10 sta -no_init -no_splash -exit
VIEWS_LOGS = $(VIEWS_OUT)/logs

# CORNERS
# The kit's OpenRCX rules are nominal only. The slow and fast corners scale every capacitance
# by the spread of the kit's other extraction rule sets, as the sign-off extraction does.
views_libs_slow_1p08V_125C = SLOW
views_libs_typ_1p20V_25C = TYP
views_libs_fast_1p32V_m40C = FAST
views_capacitance_slow_1p08V_125C = 1.12
views_capacitance_typ_1p20V_25C = 1.0
views_capacitance_fast_1p32V_m40C = 0.88
views_tech = $(shell sed -n 's/^TECH_$(1) = //p' $(TECH_DIR)/tech.mk)
views_libs = $(call views_tech,$(views_libs_$(1))_LIBS)

# Runs a tool with its output in a log, and shows the end of the log when the tool fails.
views_run = $(2) > $(1) 2>&1 || { tail -n 25 $(1); echo "failed, see $(1)"; exit 1; }

VIEWS_GDS = $(VIEWS_OUT)/$(VIEWS_DESIGN).gds
VIEWS_LEF = $(VIEWS_OUT)/$(VIEWS_DESIGN).lef
VIEWS_NETLIST = $(VIEWS_OUT)/$(VIEWS_DESIGN).v
VIEWS_POWERED_NETLIST = $(VIEWS_OUT)/$(VIEWS_DESIGN).pg.v
VIEWS_SPEFS = $(VIEWS_CORNERS:%=$(VIEWS_OUT)/$(VIEWS_DESIGN).%.spef)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_OUT)/$(VIEWS_DESIGN).$(mode).%.sdc))
VIEWS_LIBERTY = $(VIEWS_CORNERS:%=$(VIEWS_OUT)/$(VIEWS_DESIGN).%.lib)
VIEWS_READ_BACK = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_LOGS)/$(mode).%.standalone.tsv))
VIEWS_ORIGINAL = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_LOGS)/$(mode).%.original.tsv))
VIEWS_PORT_SLACKS = $(VIEWS_OUT)/port_slacks.tsv

.PHONY: views views-bad
.SECONDARY: $(VIEWS_ORIGINAL)

views: $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_POWERED_NETLIST) $(VIEWS_SPEFS) $(VIEWS_SDCS) \
  $(VIEWS_LIBERTY) $(VIEWS_READ_BACK) $(VIEWS_PORT_SLACKS)
	@echo "views of $(VIEWS_ODB) in $(VIEWS_OUT)"

$(VIEWS_OUT)/.tech: $(VIEWS_ODB)
	@mkdir -p $(VIEWS_LOGS)
	@test -s $(TECH_DIR)/tech.mk || { echo "$(TECH_DIR)/tech.mk is missing"; exit 1; }
	@touch $@

# GDS
$(VIEWS_GDS): $(VIEWS_SOURCE_GDS) $(VIEWS_OUT)/.tech flow/views/check_gds.py
	cp $(VIEWS_SOURCE_GDS) $@
	$(call views_run,$(VIEWS_LOGS)/gds.log,$(VIEWS_PYTHON) flow/views/check_gds.py --gds $@ \
	  --top $(VIEWS_DESIGN) --macro-gds $(call views_tech,MACRO_GDS))
	@tail -n 1 $(VIEWS_LOGS)/gds.log

# ABSTRACT AND NETLISTS
$(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_POWERED_NETLIST) &: $(VIEWS_ODB) $(VIEWS_OUT)/.tech flow/views/abstract.tcl \
    flow/views/check_lef.tcl
	$(call views_run,$(VIEWS_LOGS)/abstract.log,ODB=$(VIEWS_ODB) LEF=$(VIEWS_LEF) NETLIST=$(VIEWS_NETLIST) \
	  POWERED_NETLIST=$(VIEWS_POWERED_NETLIST) PINS=$(VIEWS_LOGS)/pins.tsv $(VIEWS_OPENROAD) flow/views/abstract.tcl)
	$(call views_run,$(VIEWS_LOGS)/lef.log,KIT_LEFS="$(VIEWS_KIT_LEFS)" LEF=$(VIEWS_LEF) PINS=$(VIEWS_LOGS)/pins.tsv \
	  DESIGN=$(VIEWS_DESIGN) SITE=CoreSite SIGNAL_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5" SUPPLY_LAYER=TopMetal1 \
	  OBSTRUCTED_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" FREE_LAYERS=TopMetal2 \
	  PIN_SIDES="spec_* west meta_* west readout_* east apb_* south" \
	  $(VIEWS_OPENROAD) flow/views/check_lef.tcl)
	@tail -n 1 $(VIEWS_LOGS)/lef.log

# PARASITICS
$(VIEWS_OUT)/$(VIEWS_DESIGN).%.spef: $(VIEWS_ODB) $(VIEWS_OUT)/.tech flow/views/extract.tcl
	@test -n "$(views_capacitance_$*)" || { echo "no corner $*"; exit 1; }
	$(call views_run,$(VIEWS_LOGS)/$*.extract.log,ODB=$(VIEWS_ODB) RCX_RULES=$(VIEWS_RCX_RULES) \
	  CAPACITANCE_SCALE=$(views_capacitance_$*) SPEF=$@ $(VIEWS_OPENROAD) flow/views/extract.tcl)

# CONSTRAINTS
# One for each mode and corner (the stem is MODE.CORNER). The port slacks under the
# signed-off constraints are kept for the read-back below.
$(VIEWS_OUT)/$(VIEWS_DESIGN).%.sdc $(VIEWS_LOGS)/%.original.tsv: $(VIEWS_ODB) $(VIEWS_SPEFS) constraints/common.sdc \
    $(addprefix constraints/,$(VIEWS_MODES:=.sdc)) flow/views/sdc.tcl flow/views/timing.tcl
	$(call views_run,$(VIEWS_LOGS)/$*.sdc.log,LIBS="$(call views_libs,$(word 2,$(subst ., ,$*)))" ODB=$(VIEWS_ODB) \
	  SPEF=$(VIEWS_OUT)/$(VIEWS_DESIGN).$(word 2,$(subst ., ,$*)).spef CONSTRAINTS=constraints/$(word 1,$(subst ., ,$*)).sdc \
	  DESIGN=$(VIEWS_DESIGN) MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) \
	  SDC=$(VIEWS_OUT)/$(VIEWS_DESIGN).$*.sdc ORIGINAL_SLACKS=$(VIEWS_LOGS)/$*.original.tsv \
	  $(VIEWS_OPENROAD) flow/views/sdc.tcl)

# READ-BACK OF NETLIST, PARASITICS AND CONSTRAINTS
# OpenSTA on the logical netlist must give every port the slack of the signed-off constraints.
$(VIEWS_LOGS)/%.standalone.tsv: $(VIEWS_OUT)/$(VIEWS_DESIGN).%.sdc $(VIEWS_LOGS)/%.original.tsv $(VIEWS_NETLIST) \
    $(VIEWS_SPEFS) flow/views/read_back.tcl flow/views/timing.tcl flow/views/compare_ports.tcl
	$(call views_run,$(VIEWS_LOGS)/$*.read_back.log,LIBS="$(call views_libs,$(word 2,$(subst ., ,$*)))" \
	  NETLIST=$(VIEWS_NETLIST) DESIGN=$(VIEWS_DESIGN) SPEF=$(VIEWS_OUT)/$(VIEWS_DESIGN).$(word 2,$(subst ., ,$*)).spef \
	  SDC=$(VIEWS_OUT)/$(VIEWS_DESIGN).$*.sdc SLACKS=$@.new $(VIEWS_STA) flow/views/read_back.tcl)
	tclsh flow/views/compare_ports.tcl $(VIEWS_LOGS)/$*.original.tsv $@.new $(VIEWS_SDC_TOLERANCE)
	mv $@.new $@

# TIMING MODELS
# Each corner in a session of its own, in the functional mode. The model is then read back
# by OpenSTA and Yosys.
$(VIEWS_OUT)/$(VIEWS_DESIGN).%.lib: $(VIEWS_ODB) $(VIEWS_OUT)/$(VIEWS_DESIGN).%.spef $(VIEWS_OUT)/$(VIEWS_DESIGN).func.%.sdc \
    $(VIEWS_NETLIST) flow/views/timing_model.tcl flow/views/finish_model.tcl flow/views/timing.tcl \
    flow/views/check_liberty.tcl flow/views/check_liberty_yosys.tcl
	$(call views_run,$(VIEWS_LOGS)/$*.model.log,LIBS="$(call views_libs,$*)" ODB=$(VIEWS_ODB) \
	  SPEF=$(VIEWS_OUT)/$(VIEWS_DESIGN).$*.spef SDC=$(VIEWS_OUT)/$(VIEWS_DESIGN).func.$*.sdc \
	  LIBRARY=$(VIEWS_DESIGN)_$* DESIGN=$(VIEWS_DESIGN) PLAIN_MODEL=$(VIEWS_LOGS)/$*.plain.lib \
	  CHECKS=$(VIEWS_LOGS)/$*.checks.tsv $(VIEWS_OPENROAD) flow/views/timing_model.tcl)
	$(call views_run,$(VIEWS_LOGS)/$*.finish_model.log,LIBS="$(firstword $(call views_libs,$*))" \
	  PLAIN_MODEL=$(VIEWS_LOGS)/$*.plain.lib CHECKS=$(VIEWS_LOGS)/$*.checks.tsv NETLIST=$(VIEWS_NETLIST) \
	  DESIGN=$(VIEWS_DESIGN) WRAPPER=$(VIEWS_LOGS)/$*.finish_top.v SDC=$(VIEWS_OUT)/$(VIEWS_DESIGN).func.$*.sdc \
	  LIBERTY=$@ $(VIEWS_STA) flow/views/finish_model.tcl)
	$(call views_run,$(VIEWS_LOGS)/$*.liberty_sta.log,LIBERTY=$@ NETLIST=$(VIEWS_NETLIST) DESIGN=$(VIEWS_DESIGN) \
	  CLOCKS="$(VIEWS_CLOCKS)" $(VIEWS_STA) flow/views/check_liberty.tcl)
	$(call views_run,$(VIEWS_LOGS)/$*.liberty_yosys.log,LIBERTY=$@ NETLIST=$(VIEWS_NETLIST) DESIGN=$(VIEWS_DESIGN) \
	  yosys -c flow/views/check_liberty_yosys.tcl)
	@tail -n 1 $(VIEWS_LOGS)/$*.liberty_sta.log

# MODEL AGAINST FLAT TIMING
# The model in a top of its own under the standalone constraints' port budgets, against the
# logical netlist with its parasitics under the same constraints.
$(VIEWS_LOGS)/%.model.tsv: $(VIEWS_OUT)/$(VIEWS_DESIGN).%.lib $(VIEWS_OUT)/$(VIEWS_DESIGN).func.%.sdc $(VIEWS_NETLIST) \
    flow/views/wrapper.tcl flow/views/timing.tcl
	$(call views_run,$(VIEWS_LOGS)/$*.wrapper.log,LIBS="$(firstword $(call views_libs,$*))" \
	  MODEL=$(VIEWS_OUT)/$(VIEWS_DESIGN).$*.lib NETLIST=$(VIEWS_NETLIST) DESIGN=$(VIEWS_DESIGN) \
	  WRAPPER=$(VIEWS_LOGS)/$*.model_top.v SDC=$(VIEWS_OUT)/$(VIEWS_DESIGN).func.$*.sdc SLACKS=$@ \
	  $(VIEWS_STA) flow/views/wrapper.tcl)

$(VIEWS_PORT_SLACKS): $(VIEWS_LOGS)/$(VIEWS_SETUP_CORNER).model.tsv $(VIEWS_LOGS)/$(VIEWS_HOLD_CORNER).model.tsv \
    $(VIEWS_LOGS)/func.$(VIEWS_SETUP_CORNER).standalone.tsv $(VIEWS_LOGS)/func.$(VIEWS_HOLD_CORNER).standalone.tsv \
    flow/views/compare_model.tcl
	tclsh flow/views/compare_model.tcl $(VIEWS_TOLERANCE) $@ \
	  $(VIEWS_SETUP_CORNER) $(VIEWS_LOGS)/func.$(VIEWS_SETUP_CORNER).standalone.tsv $(VIEWS_LOGS)/$(VIEWS_SETUP_CORNER).model.tsv \
	  $(VIEWS_HOLD_CORNER) $(VIEWS_LOGS)/func.$(VIEWS_HOLD_CORNER).standalone.tsv $(VIEWS_LOGS)/$(VIEWS_HOLD_CORNER).model.tsv

# The comparison must fail on a model with one setup arc 0.1 ns longer than written.
views-bad: $(VIEWS_OUT)/$(VIEWS_DESIGN).$(VIEWS_SETUP_CORNER).lib $(VIEWS_OUT)/$(VIEWS_DESIGN).func.$(VIEWS_SETUP_CORNER).sdc \
    $(VIEWS_NETLIST) $(VIEWS_LOGS)/$(VIEWS_HOLD_CORNER).model.tsv $(VIEWS_LOGS)/func.$(VIEWS_SETUP_CORNER).standalone.tsv \
    $(VIEWS_LOGS)/func.$(VIEWS_HOLD_CORNER).standalone.tsv tests/cases/views_bad_model.tcl tests/cases/views_bad_model.expected
	mkdir -p $(VIEWS_OUT)/bad
	tclsh tests/cases/views_bad_model.tcl $(VIEWS_OUT)/$(VIEWS_DESIGN).$(VIEWS_SETUP_CORNER).lib $(VIEWS_OUT)/bad/model.lib
	$(call views_run,$(VIEWS_OUT)/bad/wrapper.log,LIBS="$(firstword $(call views_libs,$(VIEWS_SETUP_CORNER)))" \
	  MODEL=$(VIEWS_OUT)/bad/model.lib NETLIST=$(VIEWS_NETLIST) DESIGN=$(VIEWS_DESIGN) WRAPPER=$(VIEWS_OUT)/bad/top.v \
	  SDC=$(VIEWS_OUT)/$(VIEWS_DESIGN).func.$(VIEWS_SETUP_CORNER).sdc SLACKS=$(VIEWS_OUT)/bad/model.tsv \
	  $(VIEWS_STA) flow/views/wrapper.tcl)
	if tclsh flow/views/compare_model.tcl $(VIEWS_TOLERANCE) $(VIEWS_OUT)/bad/port_slacks.tsv \
	    $(VIEWS_SETUP_CORNER) $(VIEWS_LOGS)/func.$(VIEWS_SETUP_CORNER).standalone.tsv $(VIEWS_OUT)/bad/model.tsv \
	    $(VIEWS_HOLD_CORNER) $(VIEWS_LOGS)/func.$(VIEWS_HOLD_CORNER).standalone.tsv $(VIEWS_LOGS)/$(VIEWS_HOLD_CORNER).model.tsv \
	    > $(VIEWS_OUT)/bad/compare.log 2>&1; then \
	  cat $(VIEWS_OUT)/bad/compare.log; echo "views-bad: the comparison passed a model with a shifted arc"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(VIEWS_OUT)/bad/compare.log || \
	    { cat $(VIEWS_OUT)/bad/compare.log; echo "views-bad: the comparison did not report: $$expected"; exit 1; }; \
	done < tests/cases/views_bad_model.expected
	@echo "views-bad: the comparison failed on the shifted arc, as it must"
