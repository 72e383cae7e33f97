# CLOCK TREE
# The tree is set up and built by our own hooks, and timing is repaired there,
# after the constraints are read again against the built tree.
export PRE_CTS_TCL = flow/hooks/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/hooks/clock_repair.tcl
export FLOW_SDC = flow/flow.sdc
export CLOCK_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/hooks/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/hooks/sram_inputs.tcl

# FINISHING
export SKIP_REPORT_METRICS = 1
