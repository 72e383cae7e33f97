# BLOCK
DESIGN_NAME = spectrum_accumulator
MACROS = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
ABC_CLOCK_PERIOD_IN_PS = 9708
BLOCK_SDC = $(BLOCK)/block.sdc
FUNC_SDC = constraints/func.sdc

# HOOKS BY STAGE
# Every file of the block that a stage's hooks source, so that the content stamps
# rerun the stage when one of them changes.
BLOCK_FLOORPLAN_HOOKS = $(addprefix $(BLOCK)/hooks/,stack.tcl pins.tcl macros.tcl pdn.tcl check_macros.tcl)
BLOCK_PLACE_HOOKS = $(addprefix $(BLOCK)/hooks/,stack.tcl pins.tcl scan_plan.tcl scan_chains.tcl)
BLOCK_CTS_HOOKS = $(addprefix $(BLOCK)/hooks/,stack.tcl clock_tree.tcl clock_trunk.tcl)
BLOCK_ROUTE_HOOKS =
