# BLOCK
include $(BLOCK)/block.mk

export DESIGN_NAME
export DESIGN_NICKNAME = $(DESIGN_NAME)
export BLOCK_SDC
export ABC_CLOCK_PERIOD_IN_PS

# PORTS
export CLOCK_PORTS = clk pclk
export SCAN_ENABLE_PORT = scan_en

# FLOORPLAN
# Core 3,375 sites by 685 rows, at 1.6:1 height to width. The core origin sits
# on the row grid and the 0.48 um by 0.42 um track grid, so cell pins land on tracks.
export DIE_AREA = 0 0 1640.16 2611.98
export CORE_AREA = 10.08 11.34 1630.08 2600.64
export FOOTPRINT_TCL = $(BLOCK)/hooks/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK)/hooks/macros.tcl
export MACRO_KEEPOUT = 10.08 7.56
export PDN_TCL = $(BLOCK)/hooks/pdn.tcl
export POST_PDN_TCL = $(BLOCK)/hooks/check_macros.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(BLOCK)/hooks/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK)/hooks/scan_chains.tcl
export SCAN_PORT_BUFFER = sg13g2_buf_2

# Spare clusters are shared out over these regions by their cells. A region is named
# by the prefixes of its registers' names.
export SPARE_CLUSTERS = 30
export SPARE_REGIONS = lane_0:u_lane0 lane_1:u_lane1 lane_2:u_lane2 lane_3:u_lane3 \
  matcher:u_shot_matcher,u_delay_correction,u_accumulator_control readout:u_readout_sequencer \
  registers:u_register_file apb:u_apb_interface bins:u_bin_statistics inputs:u_spectrum_input,u_metadata_input

# FLOW
include flow/flow.mk

# CLOCK TREE AND ROUTING
# Kept apart, so that a change there reruns the flow from the placed design only.
include $(BLOCK)/back_end.mk
