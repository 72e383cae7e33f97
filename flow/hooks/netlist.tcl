namespace eval ::netlist {
  # Moves a cell onto a port's pin, inside the core.
  proc place_at_pin {inst bterm} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # The one buffer on a port's net, or nothing where the net has other cells too.
  proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::env(CLOCK_PORTS)} {
      return {}
    }
    set cells {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend cells [$iterm getInst]
      }
    }
    if {[llength $cells] != 1} {
      return {}
    }
    set inst [lindex $cells 0]
    if {![get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
      return {}
    }
    return $inst
  }

  # Distance in microns from the middle of a port's pin to the nearest edge of a cell.
  proc pin_distance {inst bterm} {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set box [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    return [expr {($dx + $dy) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  }

  # Delay cells between an input port and its registers: on the port's net, behind
  # the port's buffer, or behind another such delay cell. Nearest the port first.
  proc port_delay_cells {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set nets [list $net]
      set buffered 0
      while {[llength $nets]} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match $::env(HOLD_DELAY_CELLS) $master]} {
              lappend found $inst
            } elseif {!$buffered && [string match sg13g2_buf_* $master]} {
              set buffered 1
            } else {
              continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend next $output }
          }
        }
        set nets $next
      }
    }
    return $found
  }

  # Moves each port delay cell to the middle of the cells that it drives, farthest
  # first, and legalizes them inside an incremental global route.
  proc move_port_delay_cells {} {
    set cells [port_delay_cells]
    global_route -start_incremental
    foreach inst [lreverse $cells] {
      set x 0
      set y 0
      set count 0
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        incr count
      }
      if {!$count} continue
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    return [llength $cells]
  }

  # Every pin on a net, as instance/pin and port names, sorted.
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }

  # Input pins on a net.
  proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
  }

  # Puts a cell between each pin and its net. An entry is {pin master name}. The cell
  # drives an input pin from its old net, or takes an output pin onto its own net and
  # drives the old one. The new net is ${name}_net. The cell goes to the origin of the
  # pin's standard cell, or onto the pin itself for a macro.
  #
  # The cells are made inside an incremental global route, so that only the nets they
  # change are routed again. Once odb has added cells there, repair_design stops with
  # EST-0104, so a hook repairs design rules before this and never after it.
  proc insert_cells {entries {net_type ""}} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach entry $entries {
      lassign $entry pin master_name name
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
      set stub [odb::dbNet_create $block ${name}_net]
      if {$net_type ne ""} { $stub setSigType $net_type }
      set net [$pin getNet]
      if {[$pin isInputSignal]} {
        [$cell findITerm A] connect $net
        $pin disconnect
        $pin connect $stub
        [$cell findITerm X] connect $stub
      } else {
        $pin disconnect
        $pin connect $stub
        [$cell findITerm A] connect $stub
        [$cell findITerm X] connect $net
      }
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock]} {
        lassign [$pin getAvgXY] found x y
      } else {
        lassign [$inst getLocation] x y
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}
