source [file dirname [info script]]/stack.tcl
source flow/hooks/netlist.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each macro joins a leaf net of its lane's tree that has room under the fanout
# limit of 8. A leaf that clocks the macro's own capture registers is taken when
# its buffer is within 150 um of the clock pin, else the nearest leaf of the lane.
set capture_reach 150000
foreach name $::sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm A_CLK]
  regexp {u_lane([0-3])\.u_(sum|square)\.} $name -> lane kind
  lassign [$pin getAvgXY] found pin_x pin_y

  set leaves {}
  foreach register [$block getInsts] {
    set register_name [$register getName]
    if {![string match "u_lane$lane.*" $register_name]} continue
    set clock [$register findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set leaf [$clock getNet]
    if {![string match "*u_lane$lane.gated_clock" [$leaf getName]]} continue
    if {[netlist::sink_count $leaf] >= 8} continue
    set capture [string match "u_lane$lane.capture_$kind*" $register_name]
    if {[dict exists $leaves $leaf] && !$capture} continue
    lassign [[$leaf getFirstOutput] getAvgXY] found x y
    dict set leaves $leaf [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $capture]
  }

  set best ""
  foreach pass {capture lane} {
    set best_distance 1e12
    dict for {leaf figures} $leaves {
      lassign $figures distance capture
      if {$pass eq "capture" && (!$capture || $distance > $capture_reach)} continue
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "no leaf net of lane $lane has room for $name"
  }
  $pin connect $best
  puts [format "clock of %s on %s (%s leaf), %.1f um from its driver" $name [$best getName] \
    $pass [expr {$best_distance / 1000.0}]]
}

# LANE CLOCK TRUNK
# The lanes' clock gates are fed by a trunk of our own, from the clock port up the
# west corridor past lane 3's pin edge to channel B and on to channel A, with a
# buffer every 450 um at most. The tree builder feeds them from the middle of the
# macro stack, and its wires to the channels detour around the macro rows.
set regions [stack::regions]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
lassign [stack::core] core_x0 core_y0
set trunk_x [expr {($core_x0 + [stack::sum_x [dict get [stack::rows] 0]]) / 2}]
set trunk_net [[$block findBTerm clk] getNet]
set y $core_y0
set index 0
foreach {channel lanes} {lane_3 3 channel_b 2 channel_a {0 1}} {
  lassign [dict get $regions $channel] bottom top
  set tap_y [expr {($bottom + $top) / 2}]
  set steps [expr {int(ceil(($tap_y - $y) / 450.0))}]
  set step [expr {($tap_y - $y) / $steps}]
  for {set i 1} {$i <= $steps} {incr i} {
    set y [expr {$y + $step}]
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_[incr index]]
    set net [odb::dbNet_create $block clock_trunk_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [stack::dbu $trunk_x] [stack::dbu $y]
    $buffer setPlacementStatus PLACED
    set trunk_net $net
  }
  foreach lane $lanes {
    set clock [[$block findInst u_lane$lane.u_clock_gate.u_cell] findITerm CLK]
    $clock disconnect
    $clock connect $trunk_net
  }
  puts [format "clock trunk reaches %s at %.1f um after %d buffers" $channel $tap_y $index]
}

