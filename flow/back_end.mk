# CLOCK TREE
# The block's hook prepares the tree and the flow's hook repairs it once built,
# then reads the constraints again against it. Timing is repaired at global routing.

# Leaf clusters hold at most eight sinks within 60 um, because the kit's Liberty
# limits every net to a fanout of 8, clock nets included. Wires between tree levels
# are buffered every 300 um. Leaves and inner levels use sg13g2_buf_8, whose input
# loads its driver half as much as sg13g2_buf_16 does. The tree builder's dummy loads
# are inverters outside the clock cell list, so it places none. Clock nets keep the
# default width and spacing: the layer table and the global-route estimate know no
# other rule, and in route-17 the 70 nets with the tree builder's wider spacing
# extracted at 0.65 of the table's capacitance, which put the sinks behind them up
# to 0.2 ns earlier than the tree was balanced for.
export CTS_ARGS = -buf_list {$(TECH_CLOCK_BUFFERS)} -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_8 -distance_between_buffers 300 -sink_clustering_enable \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -dont_use_dummy_load -repair_clock_nets \
  -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1

# Gated trees that the block names are rebuilt over compact groups of sinks. Every
# leaf then takes the smallest of these buffers that keeps its sinks within 0.15 ns
# of slew at the slow corner on placement estimates, which leaves room for the
# detours of routed clock wires under the 150 ps limit at the typical corner.
export CLOCK_GATE_CELLS = sg13g2_slgcp_1
export CLOCK_LEAF_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_LEAF_SLEW = 0.15
export GATED_TREE_GATES ?= ^$$
export POST_CTS_TCL = flow/hooks/clock_repair.tcl
export FLOW_SDC = flow/flow.sdc
export CLOCK_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/hooks/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/hooks/macro_pins.tcl

# Drivers on nets with less setup slack than LONG_NET_SLACK are sized so that the
# layer table's error on their wire moves a path by at most LONG_NET_DELAY. The
# values are derived in the flow notes (Long nets).
export LONG_NET_LAYER_RC = flow/tech/layer_rc.tsv
export LONG_NET_ERROR = 0.35
export LONG_NET_DELAY = 0.02
export LONG_NET_SLACK = 2.06
export LONG_NET_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# The cells that hold repair inserts. Those behind an input port are moved next to
# the registers that they delay.
export HOLD_DELAY_CELLS = sg13g2_dlygate*

# FINISHING
export SKIP_REPORT_METRICS = 1

# ECO
# A last stage on the routed database times it with the extraction, which no
# estimate before it matches, delays the clock subtrees that still arrive early,
# repairs what setup and hold misses remain and routes the changes. The extraction
# uses the kit's rules with the layer table's cut resistances, and its capacitance
# is scaled per corner as the sign-off's is. The stage routes every net again, and on
# route-17 that moved hold slack by up to 0.05 ns and a delayed subtree's arrival by
# up to 0.08 ns more than this session saw, which the hold margin and the clock
# guard cover.
export ECO_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export ECO_LAYER_RC = flow/tech/layer_rc.tsv
export ECO_CORNER_SCALE = slow 1.12 fast 0.88
export ECO_SKEW_WINDOW = 0.45
export ECO_CLOCK_ROUNDS = 4
export ECO_CLOCK_GUARD = 0.1
export ECO_SETUP_MARGIN = 0.0
export ECO_HOLD_MARGIN = 0.08
