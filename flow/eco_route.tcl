set start [clock milliseconds]
read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]
set reports $::env(ECO_ROUTE_REPORTS)
file mkdir $reports

# CHANGED NETS
set changed [dict create]
set handle [open $::env(ECO_ROUTE_NETS)]
foreach name [split [read $handle] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "changed net $name is not in the design" }
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    error "changed net $name is not a signal or clock net"
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getGuides]]} {
    error "changed net $name has no global route: edit inside global_route -start_incremental and -end_incremental"
  }
  dict set changed $name $net
}
close $handle
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# HELD NETS
# The detailed router may rip up and route again the neighbours of a changed net. Every
# other routed net is therefore made special for the route, with a copy of its shapes
# as special wires, which the router only avoids. Its own wire is detached meanwhile,
# because the router destroys every wire that it does not write back.

# The decoder gives no access to a patch's rectangle in Tcl, so the patches are read
# from the wire's own data (opcode 14 and its three operands), in the decoder's order.
proc wire_patches {wire} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  return $patches
}

proc hold_net {net} {
  set wire [$net getWire]
  set patches [wire_patches $wire]
  set special [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set last {}
  set shapes 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {[llength $last] && ($x != [lindex $last 0] || $y != [lindex $last 1])} {
        lassign $last x0 y0 extension0
        set half [expr {$width / 2}]
        if {$y == $y0} {
          if {$x0 < $x} {
            set box [list [expr {$x0 - $extension0}] [expr {$y - $half}] [expr {$x + $extension}] [expr {$y + $half}]]
          } else {
            set box [list [expr {$x - $extension}] [expr {$y - $half}] [expr {$x0 + $extension0}] [expr {$y + $half}]]
          }
        } elseif {$x == $x0} {
          if {$y0 < $y} {
            set box [list [expr {$x - $half}] [expr {$y0 - $extension0}] [expr {$x + $half}] [expr {$y + $extension}]]
          } else {
            set box [list [expr {$x - $half}] [expr {$y - $extension}] [expr {$x + $half}] [expr {$y0 + $extension0}]]
          }
        } else {
          error "non-orthogonal wire on [$net getName]: ($x0 $y0) to ($x $y)"
        }
        odb::dbSBox_create $special $layer {*}$box COREWIRE
        incr shapes
      }
      set last [list $x $y $extension]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      odb::dbSBox_create $special $via [lindex $last 0] [lindex $last 1] COREWIRE
      incr shapes
      if {[$via getBottomLayer] eq $layer} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
      set width [$layer getWidth]
      set last [list [lindex $last 0] [lindex $last 1] [expr {$width / 2}]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set patches [lassign $patches patch]
      lassign $patch left bottom right top
      lassign $last x y
      odb::dbSBox_create $special $layer [expr {$x + $left}] [expr {$y + $bottom}] \
        [expr {$x + $right}] [expr {$y + $top}] COREWIRE
      incr shapes
    }
  }
  $net setSpecial
  return $shapes
}

# The router stops on a guide of a special net (DRT-0218), so the held nets' guides are
# kept aside and put back after the route, for a later incremental global route.
set held {}
set held_shapes 0
set guides [dict create]
set wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[dict exists $changed [$net getName]]} continue
  incr held_shapes [hold_net $net]
  lappend held $net
  set kept {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set guides $net $kept
  $net clearGuides
  dict set wires $net [$net getWire]
  [$net getWire] detach
}

# ACCESS POINTS
# With the access points of the base database in place, the router recomputes those of
# the cells on the changed nets and then stops on a pin of a held net (DRT-0300) or
# crashes while it writes them back. Every access point is cleared, so that the router
# computes them afresh for the pins that it routes, as on a design read from DEF.
set indices 0
foreach inst [$block getInsts] {
  set indices [expr {max($indices, [$inst getPinAccessIdx] + 1)}]
  $inst setPinAccessIdx -1
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    for {set index 0} {$index < $indices} {incr index} { $master clearPinAccess $index }
  }
}
puts [format "eco route: %d nets to route, %d nets held with %d shapes (%.1f s)" \
  [dict size $changed] [llength $held] $held_shapes [expr {([clock milliseconds] - $start) / 1000.0}]]

# ROUTE
set route_start [clock milliseconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
puts [format "eco route: detailed route %.1f s" [expr {([clock milliseconds] - $route_start) / 1000.0}]]

# RELEASE
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  [dict get $wires $net] attach $net
  foreach entry [dict get $guides $net] {
    lassign $entry layer via_layer x0 y0 x1 y1 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

# CHECK
set unrouted {}
foreach net [dict values $changed] {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} { error "eco route left nets unrouted: $unrouted" }
write_db $::env(ECO_ROUTE_OUT)
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco_route_antennas.rpt]
puts [format "eco route: %d routing violations, %d antenna violations, %.1f s in all" \
  $violations $antennas [expr {([clock milliseconds] - $start) / 1000.0}]]

# A violation against a held net, where a new wire meets a held one at a spare's pin,
# names that net in a list, so that the next pass can route it again too.
set release [dict create]
if {$violations} {
  set handle [open $reports/eco_route_drc.rpt]
  foreach line [split [read $handle] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {![dict exists $changed $name] && [$block findNet $name] ne "NULL"} { dict set release $name 1 }
    }
  }
  close $handle
}
set handle [open $reports/eco_route_release.txt w]
puts -nonewline $handle [join [dict keys $release] \n]
close $handle
if {$violations || $antennas} { error "eco route is not clean: see $reports" }
