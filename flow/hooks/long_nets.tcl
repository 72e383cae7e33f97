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

  proc apply {changes} {
    set index 0
    foreach change $changes {
      lassign $change net inst master wire_cap moved action
      lassign $action kind cell
      if {$kind eq "size"} {
        replace_cell $inst $cell
      } else {
        set location [[[ord::get_db_block] findInst $inst] getLocation]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $cell -net $net -buffer_name long_net_buffer_[incr index] \
          -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
      }
    }
  }
}

# LONG NETS
# The layer table misses a long wire's capacitance by up to 35% (95th percentile of
# the nets over 300 um in route-20), because the wire's neighbours set it. A driver
# on a path near critical must be strong enough that this error moves the path by
# no more than LONG_NET_DELAY. It is sized up within its function, or given a buffer
# where its function has no size strong enough. The limits are derived in the flow notes.
estimate_parasitics -global_routing
set wire [long_nets::table_wire $::env(LONG_NET_LAYER_RC)]
set changes [long_nets::find $::env(LONG_NET_ERROR) [expr {$::env(LONG_NET_DELAY) * 1e-9}] \
  $::env(LONG_NET_SLACK) $wire $::env(LONG_NET_BUFFERS)]
set sized 0
foreach change $changes {
  lassign $change net inst master wire_cap moved action
  puts [format "long net %s: %s (%s) on %.1f fF could move %.3f ns, %s" $net $inst $master \
    [expr {$wire_cap * 1e15}] [expr {$moved * 1e9}] [join $action " "]]
  if {[lindex $action 0] eq "size"} { incr sized }
}
global_route -start_incremental
long_nets::apply $changes
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "long nets: $sized drivers sized, [expr {[llength $changes] - $sized}] buffered"
report_worst_slack -max
