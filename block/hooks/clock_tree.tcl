source [file dirname [info script]]/stack.tcl
set block [ord::get_db_block]

# LANE CLOCK GATES
source [file dirname [info script]]/clock_gates.tcl
detailed_placement

# SRAM CLOCK PINS
# The tree builder puts every macro on a tree of its own, apart from the
# registers that capture its read data. The macros' clock pins are taken off
# their nets here and joined to the leaf nets of their capture registers once
# the tree is built.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend ::sram_clocks [$inst getName]
  [$inst findITerm A_CLK] disconnect
}

