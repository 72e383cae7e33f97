source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source flow/hooks/netlist.tcl
source flow/hooks/gated_trees.tcl
source flow/eco_timing.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

extract_corners
report_figures before

# EDITS
# Every edit is made inside one incremental global route, so that only the nets that
# change are routed again. The cells that are already placed stay where they are.
# Each net's pins are noted first, to find the nets that the edits change.
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [netlist::net_pins $net]
  }
}
remove_fillers
set kept [dict create]
foreach inst [$block getInsts] {
  dict set kept $inst [[$inst getMaster] getName]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CLOCK
# Subtrees that the extraction shows early are delayed once ahead of their top, as
# the tree step does on global routes. A buffer whose subtree then ends later than
# the guard below the latest sink is taken out again, since its routed wires will
# add to what it shows here: in the first trial on route-17 the bins' far-sink
# subtrees overshot the latest sink by 0.04 ns once routed.
set clock $::env(CORE_CLOCK)
set latest [lindex [gated_trees::clock_arrivals $clock] end 0]
set limit [expr {$latest - $::env(ECO_CLOCK_GUARD)}]
set index 0
set kept_buffers 0
for {set round 0} {$round < $::env(ECO_CLOCK_ROUNDS)} {incr round} {
  set inputs [gated_trees::early_subtrees $clock $::env(ECO_SKEW_WINDOW) 0.15]
  if {![llength $inputs]} break
  set added {}
  foreach input $inputs {
    set name eco_clock_buffer_[incr index]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set stub [odb::dbNet_create $block ${name}_net]
    $stub setSigType CLOCK
    [$cell findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $stub
    [$cell findITerm X] connect $stub
    $cell setLocation {*}[[$input getInst] getLocation]
    $cell setPlacementStatus PLACED
    lappend added [list $cell $input]
  }
  set ranges [gated_trees::subtree_arrivals $clock]
  set undone 0
  foreach entry $added {
    lassign $entry cell input
    lassign [dict get $ranges $cell] earliest last
    if {$last <= $limit} {
      incr kept_buffers
      continue
    }
    puts [format "%s taken out: its registers would end at %.3f ns" [$cell getName] $last]
    set stub [[$cell findITerm X] getNet]
    set net [[$cell findITerm A] getNet]
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $stub
    incr undone
  }
  if {$undone == [llength $added]} break
}
puts "eco: $kept_buffers clock buffers"

# DESIGN RULES
# A detailed route can take a long net well past its global-route estimate: in
# route-25 a buf_1 (place13656) drove 400 fF of a 300 fF limit, and its loads saw
# 2.549 ns of slew. Design rules are repaired on the extraction with the flow's margins.
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# TIMING
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# PLACEMENT
# Only new and resized cells are legalized: every other cell is locked meanwhile.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $kept $inst] && [dict get $kept $inst] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] new or resized cells"

# ROUTING
# Only the nets whose pins changed, and those of new, resized or moved cells, lose
# their wires and are routed again. The detailed router keeps every other wire. If it
# stops on reading a stored wire, as it did on route-17 (DRT-1010, runs/eco-2.rst),
# every signal and clock wire is taken up and the design is routed again from its
# global routes.
set nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [netlist::net_pins $net]} {
    dict set nets $net 1
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets $net 1
    }
  }
}
foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental
set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[catch {detailed_route {*}$route_args} message]} {
  puts "eco: the detailed router stopped ($message), so every wire is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb
