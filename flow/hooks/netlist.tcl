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
