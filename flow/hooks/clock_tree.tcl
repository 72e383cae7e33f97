source flow/hooks/stack.tcl
set block [ord::get_db_block]
set clock_buffers [lsearch -all -inline -glob $::env(CLOCK_CELLS) sg13g2_buf_*]

# LANE CLOCK GATES
# Each lane's clock gate goes to the west end of the channel that its macros'
# pins face, beside the corridor that the clock comes up. The placer puts them
# near their enable logic, which can be across a macro row from the lane's
# registers, and a clock routed around a row arrives about 1 ns late.
set regions [stack::regions]
set channel_of {0 channel_a 1 channel_a 2 channel_b 3 lane_3}
foreach macro [stack::macros] {
  lassign $macro inst lane kind
  if {$kind ne "sum"} continue
  set gate [$block findInst u_lane$lane.u_clock_gate.u_cell]
  if {$gate eq "NULL"} { error "lane $lane has no clock gate u_lane$lane.u_clock_gate.u_cell" }
  lassign [dict get $regions [dict get $channel_of $lane]] bottom top
  set x [expr {[stack::microns [[$inst getBBox] xMin]] + 2 * $stack::halo_x}]
  set y [expr {($bottom + $top) / 2 + ($lane % 2 ? -1 : 1) * 2 * $stack::row_height}]
  $gate setLocation [stack::dbu $x] [stack::dbu $y]
  $gate setPlacementStatus PLACED
  puts [format "clock gate of lane %d at (%.1f, %.1f)" $lane $x $y]
}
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

# TREE
# The clock enters at the southwest corner. Leaf clusters hold at most eight
# sinks within 60 um, because the kit's Liberty limits every net to a fanout
# of 8, clock nets included. Wires between tree levels are buffered every
# 300 um. Leaves and inner levels use sg13g2_buf_8, whose input loads its
# driver half as much as sg13g2_buf_16 does. The tree builder's dummy loads are
# inverters outside the clock cell list, so it places none.
set ::env(CTS_ARGS) [list \
  -buf_list $clock_buffers \
  -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_8 \
  -distance_between_buffers 300 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load \
  -repair_clock_nets]
