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

# Every gate but the lanes' gets a tree of its own over its registers. The lanes'
# registers sit in their channels, where the tree builder's H-trees fit them.
export GATED_TREE_GATES = ^u_(bin_statistics|register_file|readout_sequencer|delay_correction|metadata_input)\.
