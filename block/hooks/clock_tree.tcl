source [file dirname [info script]]/stack.tcl
set block [ord::get_db_block]

# LANE REGISTERS
# A lane register that the placer put in another lane's channel, such as lane 1's
# clear flags beside the readout in channel B (route-17), takes its clock over a
# wire around two macro rows and set the insertion delay. Such registers are moved
# to the middle of their own lane's channel, above or below where they were, and
# the repair after global routing buffers the wires that the move leaves. Registers
# in the south region stay: lane 2's control registers sit there with the logic
# that they feed, and moved to channel B they lost 1.07 ns of setup (run cts-8).
set regions [stack::regions]
set channel_of {0 channel_a 1 channel_a 2 channel_b 3 lane_3}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_lane([0-3])\.} [$inst getName] -> lane]} continue
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
  lassign [$inst getLocation] x y
  set y [stack::microns $y]
  set own [dict get $channel_of $lane]
  lassign [dict get $regions $own] bottom top
  if {$y >= $bottom && $y <= $top} continue
  set elsewhere 0
  dict for {name span} $regions {
    if {$name ni {channel_a channel_b} || $name eq $own} continue
    lassign $span low high
    if {$y >= $low && $y <= $high} { set elsewhere 1 }
  }
  if {!$elsewhere} continue
  $inst setLocation $x [stack::dbu [expr {($bottom + $top) / 2}]]
  incr moved
  puts [format "%s moved from y %.1f into %s" [$inst getName] $y $own]
}
puts "$moved lane registers moved into their own channel"

# LANE CLOCK GATES
# Each lane's clock gate goes to the west end of the channel that its macros'
# pins face, beside the corridor that the clock comes up. The placer puts them
# near their enable logic, which can be across a macro row from the lane's
# registers, and a clock routed around a row arrives about 1 ns late. The enable
# wire that the move leaves is buffered by the repair after global routing. Fixed
# on a site instead, before or after placement, the gates gave a tree 0.2 to 0.4 ns
# later on global routes (route-10 to route-13).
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

# OTHER CLOCK GATES
# Every other gate goes to the middle of its registers, which the placer spreads
# along the data paths, so that its tree starts among them. A gate whose registers
# lie on both sides of a macro row, such as the readout's row buffer, stays where
# the placer put it, since the middle can be on the row.
source flow/hooks/gated_trees.tcl
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[string match u_lane* [$gate getName]]} continue
  if {[gated_trees::spans_macro [gated_trees::gate_sinks $gate]]} {
    puts "clock gate [$gate getName] left in place, its registers span a macro"
    continue
  }
  lassign [gated_trees::place_with_sinks $gate] x y sinks
  puts [format "clock gate %s at (%.1f, %.1f) among its %d registers" [$gate getName] \
    [stack::microns $x] [stack::microns $y] $sinks]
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

