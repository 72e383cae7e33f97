set block [ord::get_db_block]

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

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
    if {[sink_count $leaf] >= 8} continue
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
# The lanes' clock gates are fed by a trunk of our own, from the clock port up
# the west corridor past lane 3's pin edge to channel B and on to channel A, with a buffer every 450 um
# at most. The tree builder feeds them from the middle of the macro stack, and
# its wires to the channels detour around the macro rows.
source flow/hooks/stack.tcl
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

# Tree buffers that fed only the lanes' gates are left without loads, and go.
proc unloaded_tree_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [sink_count $net] == 0} { lappend found $inst }
  }
  return $found
}

set unloaded [unloaded_tree_buffers $block]
while {[llength $unloaded]} {
  foreach inst $unloaded {
    puts "removed [$inst getName], which clocks nothing now"
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
  set unloaded [unloaded_tree_buffers $block]
}

estimate_parasitics -placement

# BUFFER UNDER EACH CLOCK GATE
# A gate drives one tree buffer and never flops, to keep its slew low.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    [[$iterm getInst] getMaster] getName
  }]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [lindex $loads 0]]} {
    error "clock gate [$inst getName] drives $loads, not one buffer"
  }
}

# FANOUT
# The tree builder can leave a root buffer with more than eight loads (32 on the
# configuration registers' gate). Its loads are split by position into groups
# of eight, each behind a buffer of its own.
set fanout_master [[ord::get_db] findMaster sg13g2_buf_8]
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set name clock_fanout_buffer_[incr fanout_buffers]
    set buffer [odb::dbInst_create $block $fanout_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  puts "split the [llength $loads] loads of [$net getName] into $groups groups"
}
detailed_placement

# GLOBAL ROUTES
# Clock arrivals are judged on global routes from here on, since the wires
# between the channels and the south region detour around the macro rows.
lassign [split $::env(CLOCK_ROUTING_LAYERS) -] ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
source flow/hooks/fastroute.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# FAR SINKS
# A register placed far from the rest of its leaf, such as a lane's read_valid flop
# beside the readout's row buffer, gets its clock over a long wire with a slow edge.
# Each clock pin whose slew at the slow corner exceeds the limit below gets a buffer
# of its own beside it, ahead of the skew step, which then balances it.
set_propagated_clock [all_clocks]
set far_sink_slew 0.18
set far_master [[ord::get_db] findMaster sg13g2_buf_8]
set far_sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[get_property $pin slew_max] > $far_sink_slew} { lappend far_sinks [sta::sta_to_db_pin $pin] }
}
if {[llength $far_sinks]} {
  global_route -start_incremental
  set far_buffers 0
  foreach iterm $far_sinks {
    set name clock_far_buffer_[incr far_buffers]
    set buffer [odb::dbInst_create $block $far_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "[[$iterm getInst] getName] gets a clock buffer of its own"
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# SKEW
# The tree builder pads the free registers and the shallow gated trees with
# chains of delay buffers, which overshoot. Delay buffers are taken off the
# latest sinks' paths while those sinks arrive after the insertion target, and
# a buffer is put ahead of each leaf whose sinks still arrive earlier than the
# skew window below the latest sink. Arrivals are the slow corner's late ones.
set_propagated_clock [all_clocks]
set insertion_target 2.7
set skew_window 0.4

proc clk_arrivals {} {
  set found {}
  foreach pin [all_registers -clock_pins -clock clk] {
    lappend found [list [get_property $pin arrival_max_rise] $pin]
  }
  return [lsort -real -index 0 $found]
}

proc delay_buffer_on_path {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

for {set round 0} {$round < 12} {incr round} {
  set arrivals [clk_arrivals]
  lassign [lindex $arrivals end] latest pin
  if {$latest <= $insertion_target} break
  set buffer [delay_buffer_on_path $pin]
  if {$buffer eq ""} break
  puts [format "latest sink %s at %.3f ns, removing %s" [get_full_name $pin] $latest [$buffer getName]]
  global_route -start_incremental
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set skew_master [[ord::get_db] findMaster sg13g2_buf_2]
set skew_buffers 0
for {set round 0} {$round < 8} {incr round} {
  set arrivals [clk_arrivals]
  set floor [expr {[lindex $arrivals end 0] - $skew_window}]
  set early {}
  foreach row $arrivals {
    lassign $row arrival pin
    if {$arrival >= $floor} break
    set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    dict set early [$leaf getInst] 1
  }
  if {![dict size $early]} break
  puts [format "round %d: %d leaves before %.3f ns" $round [dict size $early] $floor]
  global_route -start_incremental
  dict for {leaf unused} $early {
    set input [$leaf findITerm A]
    if {$input eq "NULL"} continue
    set name clock_skew_buffer_[incr skew_buffers]
    set buffer [odb::dbInst_create $block $skew_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set arrivals [clk_arrivals]
puts [format "clk sinks from %.3f to %.3f ns, late at the slow corner" [lindex $arrivals 0 0] [lindex $arrivals end 0]]

# TREE FIGURES
set reports $::env(REPORTS_DIR)
report_clock_latency -scenes slow -digits 3 > $reports/cts_latency.rpt
report_clock_skew -setup -scenes slow -digits 3 > $reports/cts_skew.rpt
report_cts -out_file $reports/cts_tree.rpt

# CONSTRAINTS AGAIN
# Port delays count from the mean arrival at the registers, which is known only
# now, so the constraints are read again with the tree marked as built. The
# global-routing stage repairs timing against them, on routed parasitics. Repair
# here, after the incremental routes of the skew step, stops with EST-0104.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# SUMMARY
set margin $::env(CTS_SETUP_MARGIN)
set under_margin [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
set summary [open $reports/cts_summary.txt w]
puts $summary [format "worst setup slack    %8.3f ns" [sta::worst_slack -max]]
puts $summary [format "total negative slack %8.3f ns" [sta::total_negative_slack -max]]
puts $summary [format "endpoints under the %.2f ns margin %d" $margin [llength $under_margin]]
puts $summary [format "worst hold slack     %8.3f ns (before hold repair)" [sta::worst_slack -min]]
close $summary
puts [exec cat $reports/cts_summary.txt]

source flow/hooks/check_place.tcl
