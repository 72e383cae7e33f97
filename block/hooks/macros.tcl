source [file dirname [info script]]/stack.tcl

# MACRO PLACEMENT
set rows [stack::rows]
foreach macro [stack::macros] {
  lassign $macro inst lane kind
  set row [dict get $rows $lane]
  set x [expr {$kind eq "sum" ? [stack::sum_x $row] : [stack::square_x $row]}]
  set y [lindex $row 1]
  $inst setOrient [dict get $stack::orientation $lane]
  $inst setLocation [stack::dbu $x] [stack::dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-28s lane %d %-6s %s at (%.2f, %.2f)" [$inst getName] $lane $kind [$inst getOrient] $x $y]
}

# KEEP-OUTS
# Hard blockages as wide as the row cut, so that global placement leaves the halo empty too.
foreach macro [stack::macros] {
  set box [[lindex $macro 0] getBBox]
  set halo_x [stack::dbu $stack::halo_x]
  set halo_y [stack::dbu $stack::halo_y]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}
