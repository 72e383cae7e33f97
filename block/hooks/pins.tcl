source [file dirname [info script]]/stack.tcl

# The ports of one interface, buses in bit order.
proc interface_ports {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
        lappend found [list $name [lsearch -exact $patterns $pattern] $base [expr {$bit eq "" ? 0 : $bit}]]
        break
      }
    }
  }
  if {$found eq ""} { error "no port matches $patterns" }
  set names {}
  foreach entry [lsort -integer -index 1 [lsort -index 2 [lsort -integer -index 3 $found]]] {
    lappend names [lindex $entry 0]
  }
  return $names
}

# Spreads the ports evenly over one edge between two coordinates, in order
# (west and east from south to north, south from west to east).
proc place_interface {names edge low high} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  if {$edge eq "south"} {
    set layer [lindex $::env(PIN_LAYERS) 0]
    set pitch 0.48
  } else {
    set layer [lindex $::env(PIN_LAYERS) 1]
    set pitch 0.42
  }
  set index 0
  foreach name $names {
    set along [expr {round(($low + ($index + 0.5) * $step) / $pitch) * $pitch}]
    switch $edge {
      west { set location [list [stack::microns [$die xMin]] $along] }
      east { set location [list [stack::microns [$die xMax]] $along] }
      south { set location [list $along [stack::microns [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set ::placed_ports($name) $edge
    incr index
  }
}

# REGIONS
set regions [stack::regions]
lassign [stack::core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $regions middle] middle_low middle_high
lassign [dict get $regions south] south_low south_high
set margin 20.0

# WEST EDGE
# Spectrum pins face the corridor between the two channels, metadata pins the south region.
place_interface [interface_ports {meta_valid meta_ready meta_data*}] west [expr {$south_low + $margin}] [expr {$south_high - $margin}]
place_interface [interface_ports {spec_tvalid spec_tready spec_tlast spec_tuser* spec_tdata*}] west $middle_low $middle_high

# EAST EDGE
place_interface [interface_ports {readout_tvalid readout_tready readout_tlast readout_tdata*}] east [expr {$south_low + $margin}] [expr {$south_high - $margin}]

# SOUTH EDGE
# Clocks, resets and APB sit within 500 um of the southwest corner, where the clock root is.
set clock_corner [interface_ports {clk rst_n pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr* apb_pwdata* apb_prdata*}]
place_interface $clock_corner south [expr {$core_x0 + 10.0}] [expr {$core_x0 + 480.0}]
place_interface [interface_ports {test_mode scan_en scan_in* scan_out*}] south [expr {$core_x0 + 560.0}] [expr {$core_x0 + 760.0}]

# Every port must have been placed by one of the groups above.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![info exists ::placed_ports([$bterm getName])]} {
    error "port [$bterm getName] belongs to no pin group"
  }
}
