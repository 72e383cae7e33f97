source flow/hooks/netlist.tcl
set block [ord::get_db_block]

# BLOCK EDITS
# The block's own changes to the built tree, such as trunks and macro clock pins,
# come ahead of the repair.
if {[info exists ::env(CLOCK_TREE_EDIT_TCL)] && $::env(CLOCK_TREE_EDIT_TCL) ne ""} {
  source $::env(CLOCK_TREE_EDIT_TCL)
}

# GATED TREES
# The tree builder gives a gate's registers an H-tree over the box that they span,
# which for registers spread along a data path is four levels of sg13g2_buf_16 for
# 60 registers. The gates that GATED_TREE_GATES matches get a tree of their own
# instead: leaves over compact groups of eight, and buffers above them only as the
# fanout limit needs. Registers whose box holds part of a macro keep the tree
# builder's tree, which routes its levels around the macro rows.
source flow/hooks/gated_trees.tcl
set rebuilt {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ni $::env(CLOCK_GATE_CELLS)} continue
  if {![regexp $::env(GATED_TREE_GATES) [$gate getName]]} continue
  lassign [gated_trees::below [[$gate findITerm GCLK] getNet]] sinks
  if {[gated_trees::spans_macro $sinks]} {
    puts "[$gate getName]: tree builder's tree kept, its registers span a macro"
    continue
  }
  lappend rebuilt $gate
  lassign [gated_trees::rebuild $gate gated_tree_[llength $rebuilt]] sinks leaves removed
  puts "[$gate getName]: $sinks sinks on $leaves leaves, $removed tree buffers removed"
}
detailed_placement

# LEAF SIZES
# Each leaf gets the smallest clock buffer that keeps its sinks' slew within the
# limit at the slow corner on placement estimates. A leaf at the end of a long
# wire, whose input edge is already slower than the limit, keeps its size: in
# route-16 a far leaf of lane 1 sized down behind 0.68 ns of input slew added
# 0.39 ns and set the insertion delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_sizes [gated_trees::size_leaves $::env(CLOCK_LEAF_BUFFERS) $::env(CLOCK_LEAF_SLEW) $::env(CLOCK_GATE_CELLS)]
puts "leaf buffers: $leaf_sizes"
detailed_placement
estimate_parasitics -placement

# GATE TAPS
# The tree builder balanced its own gated trees with chains of delay buffers
# ahead of the gates. A rebuilt tree is shallower, so its gate takes its clock
# further up that chain, as far as brings its registers' middle arrival nearest
# that of the registers that no gate drives.
set free_arrival [gated_trees::free_median $::env(CORE_CLOCK) $::env(CLOCK_GATE_CELLS)]
foreach gate $rebuilt {
  lassign [gated_trees::retap $gate $free_arrival] arrival moves
  puts [format "%s: registers' middle arrival %.3f ns against %.3f ns, %d buffers up" \
    [$gate getName] $arrival $free_arrival $moves]
}

# UNLOADED TREE BUFFERS
# Tree buffers that the edits above leave without loads are removed.
proc unloaded_tree_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [netlist::sink_count $net] == 0} { lappend found $inst }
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
# The tree builder can leave a root buffer with more than eight loads, such as
# 32 registers behind one clock gate. Its loads are split by position into groups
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
# Clock arrivals are judged on global routes from here on, since wires that
# detour around macro rows are far longer than placement estimates them.
lassign [split $::env(CLOCK_ROUTING_LAYERS) -] ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
source flow/hooks/fastroute.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# FAR SINKS
# A register placed far from the rest of its leaf, such as a flop beside a row
# buffer of another unit, gets its clock over a long wire with a slow edge. Each
# clock pin whose slew at the slow corner exceeds the limit below gets a buffer of
# its own beside it, ahead of the skew step, which then balances it.
set core_clock $::env(CORE_CLOCK)
set_propagated_clock [all_clocks]
set far_sink_slew 0.18
set far_sinks {}
foreach pin [all_registers -clock_pins -clock $core_clock] {
  if {[get_property $pin slew_max] > $far_sink_slew} { lappend far_sinks [sta::sta_to_db_pin $pin] }
}
if {[llength $far_sinks]} {
  set far_buffers {}
  set index 0
  foreach iterm $far_sinks {
    lappend far_buffers [list $iterm sg13g2_buf_8 clock_far_buffer_[incr index]]
    puts "[[$iterm getInst] getName] gets a clock buffer of its own"
  }
  netlist::insert_cells $far_buffers CLOCK
}

# SKEW
# The tree builder pads the free registers and the shallow gated trees with
# chains of delay buffers, which overshoot. Delay buffers are taken off the
# latest sinks' paths while those sinks arrive after the insertion target, and
# a buffer is put ahead of each leaf whose sinks still arrive earlier than the
# skew window below the latest sink. Arrivals are the slow corner's late ones.
set_propagated_clock [all_clocks]
set insertion_target $::env(CLOCK_INSERTION_TARGET)
set skew_window $::env(CLOCK_SKEW_WINDOW)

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

# Each round takes off the nearest padding buffer above every sink that arrives
# after the target, so that every late branch moves at once.
for {set round 0} {$round < 12} {incr round} {
  set late {}
  foreach row [lreverse [gated_trees::clock_arrivals $core_clock]] {
    lassign $row arrival pin
    if {$arrival <= $insertion_target} break
    set buffer [delay_buffer_on_path $pin]
    if {$buffer eq "" || [dict exists $late $buffer]} continue
    dict set late $buffer [list $arrival [get_full_name $pin]]
  }
  if {![dict size $late]} break
  global_route -start_incremental
  dict for {buffer figures} $late {
    lassign $figures arrival name
    puts [format "sink %s at %.3f ns, removing %s" $name $arrival [$buffer getName]]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# A subtree that arrives early as a whole, such as the lane that the trunk reaches
# first or a branch of registers beside the root, is delayed once ahead of its top
# rather than at each of its leaves. Each round puts a buffer ahead of the highest
# gate or tree buffer whose registers start before the window and end a buffer's
# delay inside the latest sink.
set subtree_buffers 0
for {set round 0} {$round < 8} {incr round} {
  set additions {}
  foreach input [gated_trees::early_subtrees $core_clock $skew_window 0.15] {
    lappend additions [list $input sg13g2_buf_2 clock_subtree_buffer_[incr subtree_buffers]]
  }
  if {![llength $additions]} break
  netlist::insert_cells $additions CLOCK
}

# A leaf with a sink below it, directly or through a clock gate, within a buffer's
# delay of the latest one is not delayed: in route-19 such a leaf was, and the
# latest sink rose by 0.1 ns in each of eight rounds (2.59 to 3.43 ns). Its early
# sinks get the buffer at their own clock pins instead. The tree builder can hang a
# single register on an inner buffer of a lane's tree, which put it 0.22 ns ahead
# of the rest of the lane and the tree's spread at 0.67 ns (trial x2 of
# runs/moves-20.rst).
set skew_buffers 0
for {set round 0} {$round < 8} {incr round} {
  set arrivals [gated_trees::clock_arrivals $core_clock]
  set latest [lindex $arrivals end 0]
  set floor [expr {$latest - $skew_window}]
  set ranges [gated_trees::subtree_arrivals $core_clock]
  set early {}
  set early_pins {}
  foreach row $arrivals {
    lassign $row arrival pin
    if {$arrival >= $floor} break
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    lassign [dict get $ranges $leaf] earliest last
    if {$last + 0.15 > $latest} {
      lappend early_pins $iterm
    } else {
      dict set early $leaf 1
    }
  }
  if {![dict size $early] && ![llength $early_pins]} break
  puts [format "round %d: %d leaves and %d clock pins before %.3f ns" $round [dict size $early] \
    [llength $early_pins] $floor]
  set additions {}
  dict for {leaf unused} $early {
    set input [$leaf findITerm A]
    if {$input eq "NULL"} continue
    lappend additions [list $input sg13g2_buf_2 clock_skew_buffer_[incr skew_buffers]]
  }
  foreach iterm $early_pins {
    lappend additions [list $iterm sg13g2_buf_2 clock_skew_buffer_[incr skew_buffers]]
  }
  netlist::insert_cells $additions CLOCK
}
set arrivals [gated_trees::clock_arrivals $core_clock]
puts [format "%s sinks from %.3f to %.3f ns, late at the slow corner" $core_clock \
  [lindex $arrivals 0 0] [lindex $arrivals end 0]]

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
