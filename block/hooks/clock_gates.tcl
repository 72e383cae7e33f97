source [file dirname [info script]]/stack.tcl
set block [ord::get_db_block]

# LANE CLOCK GATES
# Each lane's clock gate goes to the west end of the channel that its macros'
# pins face, beside the corridor that the clock comes up. Left to the placer, a
# gate sits near its enable logic, which can be across a macro row from the lane's
# registers, and a clock routed around a row arrives about 1 ns late. The gates
# are moved when the tree is built. Fixed before global placement, they drew the
# lane's control registers to the channel's end, and lane 3's clock arrived 0.6 ns
# before the latest sink at sign-off (route-10). The enable wire that the move
# leaves is buffered by the repair after global routing.
set regions [stack::regions]
set channel_of {0 channel_a 1 channel_a 2 channel_b 3 lane_3}
foreach macro [stack::macros] {
  lassign $macro inst lane kind
  if {$kind ne "sum"} continue
  set gate [$block findInst u_lane$lane.u_clock_gate.u_cell]
  if {$gate eq "NULL"} {
    error "lane $lane has no clock gate u_lane$lane.u_clock_gate.u_cell"
  }
  lassign [dict get $regions [dict get $channel_of $lane]] bottom top
  set x [expr {[stack::microns [[$inst getBBox] xMin]] + 2 * $stack::halo_x}]
  set y [expr {($bottom + $top) / 2 + ($lane % 2 ? -1 : 1) * 2 * $stack::row_height}]

  # On the row below that point, on a site.
  set location {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[stack::dbu $y] < [$box yMin] || [stack::dbu $y] >= [$box yMax]} continue
    if {[stack::dbu $x] < [$box xMin] || [stack::dbu $x] >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set column [expr {([stack::dbu $x] - [$box xMin]) / $site}]
    set location [list [expr {[$box xMin] + $column * $site}] [$box yMin] [$row getOrient]]
  }
  if {$location eq {}} {
    error [format "no row holds the clock gate of lane %d at (%.1f, %.1f)" $lane $x $y]
  }
  lassign $location x_dbu y_dbu orient
  $gate setOrient $orient
  $gate setLocation $x_dbu $y_dbu
  $gate setPlacementStatus FIRM
  puts [format "clock gate of lane %d at (%.2f, %.2f) %s" $lane [stack::microns $x_dbu] [stack::microns $y_dbu] $orient]
}
