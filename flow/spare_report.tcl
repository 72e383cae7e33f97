source flow/spares.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# SPARES BY KIND
set spares [dict create]
set tie_cells [dict create]
set tie_nets 0
set tie_loads 0
set touchable 0
set held_flops 0
set used 0
set untied 0
foreach net [$block getNets] {
  if {![spares::is_tie_net $net]} continue
  incr tie_nets
  if {![$net isDoNotTouch]} { incr touchable }
  set loads [expr {[llength [$net getITerms]] - 1}]
  set tie_loads [expr {max($tie_loads, $loads)}]
  dict set tie_cells [[$net getFirstOutput] getInst] 1
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  dict lappend spares [[$inst getMaster] getName] $inst
  if {![dict exists $tie_cells $inst] && ![spares::is_free $inst]} { incr used }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![spares::is_tie_net $net]} { incr untied }
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    if {[$inst isDoNotTouch]} { incr held_flops }
  } elseif {![$inst isDoNotTouch]} {
    incr touchable
  }
}

# LOGIC CELLS
set cells {}
foreach inst [$block getInsts] {
  if {[spares::is_logic $inst]} { lappend cells [list {*}[spares::centre $inst] [$inst getName]] }
}

# DISTANCE
# Manhattan distance between cell centres, from every logic cell to the nearest
# spare of each kind.
puts [format "%-18s %6s %10s %10s %10s  %s" kind count "area um2" "90% um" "largest um" "at cell"]
set total_count 0
set total_area 0.0
foreach master [lsort [dict keys $spares]] {
  set points {}
  set area 0.0
  foreach inst [dict get $spares $master] {
    lappend points [spares::centre $inst]
    set box [$inst getBBox]
    set area [expr {$area + [spares::microns [$box getDX]] * [spares::microns [$box getDY]]}]
  }
  set largest 0.0
  set farthest ""
  set distances {}
  foreach cell $cells {
    lassign $cell x y name
    set nearest Inf
    foreach point $points {
      lassign $point spare_x spare_y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    lappend distances $nearest
    if {$nearest > $largest} {
      set largest $nearest
      set farthest [format "%s (%.1f, %.1f)" $name $x $y]
    }
  }
  set count [llength $points]
  set most [lindex [lsort -real $distances] [expr {int(0.9 * [llength $distances])}]]
  puts [format "%-18s %6d %10.1f %10.1f %10.1f  %s" $master $count $area $most $largest $farthest]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
puts [format "%-18s %6d %10.1f" total $total_count $total_area]

# STATE
puts "logic cells: [llength $cells]"
puts "spare tie nets: $tie_nets, at most $tie_loads pins on one"
puts "spare cells and tie nets without dont_touch, flops aside: $touchable"
puts "spare flops with dont_touch: $held_flops"
puts "spares in use: $used"
puts "spare inputs off their tie nets: $untied"
