namespace eval ::long_nets {
  # Wire resistance and capacitance per micron of the layer table's signal wire,
  # in ohms and farads.
  proc table_wire {path} {
    set handle [open $path]
    set found {}
    while {[gets $handle line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "wire" && [lindex $fields 1] eq "signal"} {
        set found [list [expr {[lindex $fields 2] * 1e3}] [expr {[lindex $fields 3] * 1e-12}]]
      }
    }
    close $handle
    if {$found eq ""} {
      error "$path has no signal wire row"
    }
    return $found
  }

  # The cell of that name in the slow corner's library.
  proc slow_cell {name} {
    foreach lib_cell [get_lib_cells -quiet */$name] {
      if {[string match *slow* [get_name [get_property $lib_cell library]]]} {
        return $lib_cell
      }
    }
    error "no slow library cell $name"
  }

  proc drive_resistance {lib_cell} {
    set resistance 0
    foreach port [get_lib_pins -of_objects $lib_cell] {
      if {[get_property $port direction] eq "output"} {
        set resistance [expr {max($resistance, [get_property $port drive_resistance] * 1e3)}]
      }
    }
    return $resistance
  }

  # Cells of one function, weakest first: the kit names them FUNCTION_DRIVE.
  proc family {master_name} {
    if {![regexp {^(.*)_([0-9]+)$} $master_name -> function drive]} {
      return {}
    }
    set cells {}
    foreach lib_cell [get_lib_cells -quiet */${function}_*] {
      if {![string match *slow* [get_name [get_property $lib_cell library]]]} continue
      if {![regexp "^${function}_(\[0-9\]+)\$" [get_name $lib_cell] -> size]} continue
      if {[get_property $lib_cell dont_use]} continue
      lappend cells [list $size [get_name $lib_cell] [drive_resistance $lib_cell]]
    }
    return [lsort -integer -index 0 $cells]
  }

  # Delay error of a net whose wire capacitance the estimate misses by the given
  # fraction: the driver's resistance and half the wire's own charge the error.
  proc delay_error {resistance wire_cap error wire} {
    lassign $wire ohms_per_um farads_per_um
    set length [expr {$wire_cap / $farads_per_um}]
    return [expr {$error * $wire_cap * ($resistance + 0.5 * $ohms_per_um * $length)}]
  }

  # Drivers whose net's estimate error would move their paths by more than the limit,
  # among nets with setup slack under the window. Each entry is {net driver cell
  # wire_cap delay_error action}, where the action is the cell to size to, or a
  # buffer to put after a driver that has no size strong enough.
  proc find {error limit window wire buffers} {
    set scene [sta::find_scene slow]
    set changes {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL"} continue
      set wire_cap [$sta_net wire_capacitance $scene max]
      set pin [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$slack > $window} continue
      set lib_cell [slow_cell [$master getName]]
      set moved [delay_error [drive_resistance $lib_cell] $wire_cap $error $wire]
      if {$moved <= $limit} continue
      set action {}
      foreach candidate [family [$master getName]] {
        lassign $candidate size name resistance
        if {[delay_error $resistance $wire_cap $error $wire] <= $limit} {
          set action [list size $name]
          break
        }
      }
      if {$action eq ""} {
        foreach buffer $buffers {
          if {[delay_error [drive_resistance [slow_cell $buffer]] $wire_cap $error $wire] <= $limit} {
            set action [list buffer $buffer]
            break
          }
        }
      }
      if {$action eq ""} {
        set action [list buffer [lindex $buffers end]]
      }
      lappend changes [list [$net getName] [$inst getName] [$master getName] $wire_cap $moved $action]
    }
    return $changes
  }

  # Buffers go in ahead of sizes. After estimate_parasitics, odb reports every edit to
  # the estimator until the first buffer insertion ends, and a size made before that
  # stops the insertion with EST-0104 (trial spares-1, whose first net took a size).
  proc apply {changes label} {
    set index 0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach wanted {buffer size} {
      foreach change $changes {
        lassign $change net inst master wire_cap moved action
        lassign $action kind cell
        if {$kind ne $wanted} continue
        if {$kind eq "size"} {
          replace_cell $inst $cell
        } else {
          lassign [[[ord::get_db_block] findInst $inst] getLocation] x y
          insert_buffer -buffer_cell $cell -net $net -buffer_name long_net_${label}_buffer_[incr index] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
      }
    }
  }

  # Finds and mends the drivers that fail the rule, inside one incremental global
  # route. The label names the pass in the log.
  proc step {label} {
    estimate_parasitics -global_routing
    set wire [table_wire $::env(LONG_NET_LAYER_RC)]
    set changes [find $::env(LONG_NET_ERROR) [expr {$::env(LONG_NET_DELAY) * 1e-9}] \
      $::env(LONG_NET_SLACK) $wire $::env(LONG_NET_BUFFERS)]
    set sized 0
    foreach change $changes {
      lassign $change net inst master wire_cap moved action
      puts [format "long net %s: %s (%s) on %.1f fF could move %.3f ns, %s" $net $inst $master \
        [expr {$wire_cap * 1e15}] [expr {$moved * 1e9}] [join $action " "]]
      if {[lindex $action 0] eq "size"} { incr sized }
    }
    global_route -start_incremental
    apply $changes $label
    detailed_placement
    global_route -end_incremental

    # Without any buffer the sizes stay reported, and the next repair would stop with
    # EST-0104. A placement estimate clears them, and the routed one replaces it.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    puts "long nets, $label: $sized drivers sized, [expr {[llength $changes] - $sized}] buffered"
  }
}
