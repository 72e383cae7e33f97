source [file dirname [info script]]/stack.tcl

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [stack::macros]
foreach macro $macros {
  set inst [lindex $macro 0]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] is not fixed in place"
  }
  foreach other $macros {
    set other_inst [lindex $other 0]
    if {$other_inst == $inst} continue
    set other_box [$other_inst getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other_inst getName] overlap"
    }
  }
}

# SUPPLY CONNECTIVITY
foreach net {VDD VSS} {
  check_power_grid -net $net
}
