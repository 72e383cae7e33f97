# CLOCK TREE
# The lanes' clock gates are placed and the macros' clock pins are set aside before
# the tree is built. Once it stands, the macros join their lanes' leaves and a trunk
# feeds the gates, ahead of the flow's repair. The insertion target is the
# specification's limit. The skew window lies inside its skew limit of 0.6 ns.
export PRE_CTS_TCL = $(BLOCK)/hooks/clock_tree.tcl
export CLOCK_TREE_EDIT_TCL = $(BLOCK)/hooks/clock_trunk.tcl
export CORE_CLOCK = clk
export CLOCK_INSERTION_TARGET = 2.7
export CLOCK_SKEW_WINDOW = 0.4

# The readout, register file, delay correction and metadata gates get a tree of
# their own over their registers. The lanes' registers sit in their channels, where
# the tree builder's H-trees fit them. The bins keep the tree builder's trees too:
# their own trees hung small leaves behind slow edges on wires of up to 300 um and
# left 306 registers over the far-sink limit (route-17), and the bins' gates are
# open in no cycle of the workload, so their larger trees cost no power.
export GATED_TREE_GATES = ^u_(register_file|readout_sequencer|delay_correction|metadata_input)\.
