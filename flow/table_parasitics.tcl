# Writes a SPEF of the routed database in which every wire carries the layer table's
# values: each routed segment its layer's resistance and capacitance per micron of
# centre line, each via its cut resistance, as an RC tree with grounded capacitance.
# OpenRCX builds the tree (one resistor for each shape), and its values are then
# replaced. extract_parasitics -lef_rc would serve, but it stops with a segmentation
# fault in OpenROAD 26Q2.
read_db $::env(ODB)
set tech [ord::get_db_tech]

# LAYER TABLE
# Slow corner, the corner of the sign-off SPEF that the flow results compare this one with.
set wire_rc [dict create]
set cut_ohms [dict create]
set handle [open $::env(LAYER_RC)]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  if {[lindex $fields 0] eq "kind"} {
    set slow_column [lsearch -exact $fields capacitance_slow]
    if {$slow_column < 0} {
      error "$::env(LAYER_RC) has no column capacitance_slow"
    }
    continue
  }
  lassign $fields kind name resistance
  set capacitance [lindex $fields $slow_column]
  switch -- $kind {
    layer { dict set wire_rc $name [list [expr {$resistance * 1000.0}] $capacitance] }
    via { dict set cut_ohms $name [expr {$resistance * 1000.0}] }
  }
}
close $handle

# TREE
dict for {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 table
extract_parasitics -ext_model_file $::env(RCX_RULES) -max_res 0 -no_merge_via_res

# TABLE VALUES
# The table's capacitance is all to ground, so every coupling capacitance is cleared.
foreach coupling [[ord::get_db_block] getCCSegs] {
  $coupling setCapacitance 0.0 0
}

set check_nets [expr {[info exists ::env(CHECK_NETS)] ? $::env(CHECK_NETS) : {}}]
set wires 0
set vias 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set show [expr {[$net getName] in $check_nets}]
  foreach rseg [$net getRSegs] {
    set shape [$wire getShape [$rseg getShapeId]]
    if {[$shape isSegment]} {
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $wire_rc $layer]} {
        error "no table row for $layer on net [$net getName]"
      }
      lassign [dict get $wire_rc $layer] ohms_per_um pf_per_um
      set long_side [expr {max([$shape getDX], [$shape getDY])}]
      set short_side [expr {min([$shape getDX], [$shape getDY])}]
      # The drawn shape runs half a width past each end point.
      set length [ord::dbu_to_microns [expr {$long_side - $short_side}]]
      set ohms [expr {$ohms_per_um * $length}]
      set femtofarads [expr {$pf_per_um * $length * 1000.0}]
      if {$show} {
        puts [format "check %s %s %.3f um: %.4f ohm, %.5f fF (OpenRCX %.4f ohm, %.5f fF)" [$net getName] $layer \
          $length $ohms $femtofarads [$rseg getResistance 0] [$rseg getCapacitance 0 1.0]]
      }
      $rseg setResistance $ohms 0
      $rseg setCapacitance $femtofarads 0
      incr wires
    } else {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "via without a technology via on net [$net getName]"
      }
      set cuts {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          lappend cuts [$layer getName]
        }
      }
      set cut [lindex $cuts 0]
      if {![dict exists $cut_ohms $cut]} {
        error "no table row for cut layer $cut on net [$net getName]"
      }
      set ohms [expr {[dict get $cut_ohms $cut] / [llength $cuts]}]
      if {$show} {
        puts [format "check %s %s %d cut: %.4f ohm (OpenRCX %.4f ohm)" [$net getName] [$via getName] \
          [llength $cuts] $ohms [$rseg getResistance 0]]
      }
      $rseg setResistance $ohms 0
      $rseg setCapacitance 0.0 0
      incr vias
    }
  }
}
puts "table values on $wires wire segments and $vias vias"
write_spef $::env(SPEF)
