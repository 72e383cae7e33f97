export PLATFORM = ihp-sg13g2

# SOURCES
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/flow.sdc

# TECHNOLOGY
# Generated from the installed platform and kit by flow/tech/setup.tcl.
include $(TECH_DIR)/tech.mk

# The platform appends its own list, which bars sg13g2_slgcp_1 that the
# clock_gate wrapper instantiates. override keeps ours as the whole list.
override export DONT_USE_CELLS := $(TECH_DONT_USE)
override export FILL_CELLS := $(TECH_FILL_CELLS)
override export TIEHI_CELL_AND_PORT := $(TECH_TIEHI)
override export TIELO_CELL_AND_PORT := $(TECH_TIELO)
export CLOCK_CELLS = $(TECH_CLOCK_CELLS)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(TECH_SLOW_LIBS)
export FAST_LIB_FILES = $(TECH_FAST_LIBS)
export TYP_LIB_FILES = $(TECH_TYP_LIBS)
export LIB_FILES = $(TECH_SLOW_LIBS)
export ADDITIONAL_LEFS = $(TECH_MACRO_LEFS)
export ADDITIONAL_GDS = $(TECH_MACRO_GDS)
export LAYER_PARASITICS_FILE = $(TECH_LAYER_RC)
export LOAD_ADDITIONAL_FILES = 0

# Signals stay on Metal2 to Metal5, pins on the platform's pin layers.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PIN_LAYERS = $(IO_PLACER_V) $(IO_PLACER_H)

export PLATFORM_TCL = flow/hooks/strict_sdc.tcl

# SYNTHESIS
# ABC's area script maps faster logic on this kit than its delay script.
export ABC_AREA = 1

# FLOORPLAN
export MAKE_TRACKS = flow/hooks/tracks.tcl
export FASTROUTE_TCL = flow/hooks/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = flow/hooks/scan.tcl
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT)
# The flow passes the halo to rtl_macro_placer in database units, which the
# tool reads as microns. Every macro is already fixed by then.
export RTLMP_ARGS = -halo_width $(word 1,$(MACRO_KEEPOUT)) -halo_height $(word 2,$(MACRO_KEEPOUT)) \
  -report_directory $(OBJECTS_DIR)/rtlmp
export TAPCELL_TCL = flow/hooks/rows.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Port buffers go onto their pins, and spare cells are added, before repair. A port
# buffer within 40 um of its pin adds at most 7.4 fF of wire at the slow corner
# (flow notes, Port buffers).
export PRE_RESIZE_TCL = flow/hooks/before_repair.tcl
export PORT_BUFFER_DISTANCE = 40

# Spare cells for metal-only changes are placed in clusters. A cluster holds what one
# late change takes (a register field with its decode and read-back, a compare
# condition or a gate on a control), as master:count. The block names its regions
# and the number of clusters.
export SPARE_CELLS = sg13g2_sdfrbpq_1:2 sg13g2_mux2_1:2 sg13g2_nand2_1:4 sg13g2_nor2_1:4 sg13g2_inv_1:4 \
  sg13g2_xor2_1:2 sg13g2_xnor2_1:1 sg13g2_a21o_1:2 sg13g2_buf_2:2
export SPARE_TIE_CELLS = $(TECH_TIELO) $(TECH_TIEHI)
export POST_DETAIL_PLACE_TCL = flow/hooks/check_place.tcl

# SETUP MARGINS
# Slack that each stage must leave, so that an endpoint that meets its margin
# after global routing still meets timing at sign-off.
export PLACE_SETUP_MARGIN = 0.6
export CTS_SETUP_MARGIN = 0.3
export GRT_SETUP_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1

# The repair keeps 20% below the Liberty slew and capacitance limits, because the
# layer table predicts a net's extracted capacitance only to about 15%.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# CLOCK TREE, ROUTING AND FINISHING
# Kept apart, so that a change there reruns the flow from the placed design only.
include flow/back_end.mk
