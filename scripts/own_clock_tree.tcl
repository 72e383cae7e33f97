# CLOCK TRANSITION LIMITS
# Each set_max_transition -clock_path of the SDC is recorded as it is read.
set clock_slew_limits [dict create]
rename set_max_transition set_max_transition_unrecorded
proc set_max_transition {args} {
  global clock_slew_limits
  set_max_transition_unrecorded {*}$args
  if {"-clock_path" ni $args} return
  set values [lsearch -all -inline -not -regexp $args {^-}]
  set limit [lindex $values 0]
  foreach clock [get_clocks [lindex $values 1]] {
    set name [get_name $clock]
    if {![dict exists $clock_slew_limits $name] || $limit < [dict get $clock_slew_limits $name]} {
      dict set clock_slew_limits $name $limit
    }
  }
}

# DESIGN
set mode $::env(MODE)
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The rules hold one nominal model, so each corner's capacitance is scaled after
  # extraction by the factor that the sign-off corners and the layer table use.
  set factor ""
  foreach entry [split $::env(CORNER_SCALE) ,] {
    lassign [split $entry =] name value
    if {$name eq $corner} { set factor $value }
  }
  if {![string is double -strict $factor]} { error "CORNER_SCALE gives no factor for corner $corner" }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef [file join [file dirname $::env(LOG)] $mode.$corner.spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted with the platform's rules, capacitance scaled by $factor"
} else {
  source $::env(LAYER_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The pin queries below crash on a timing graph that is not built yet.
report_worst_slack -max

# CLOCK NETWORK
# Buffers, inverters and clock gates pass the clock on. Any other cell that
# the clock reaches is a sink, except antenna diodes, which load the net only.
proc network {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock port $port has no net" }
  set nets [list [$bterm getNet]]
  set seen [dict create]
  set buffers 0
  set gates 0
  set macros 0
  set pins {}
  set sinks {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![$iterm isInputSignal]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        incr buffers
      } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
        incr gates
      }
      if {[regexp {^sg13g2_antenna} $master]} continue
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[[$inst getMaster] isBlock]} { incr macros }
      }
    }
  }
  return [list $buffers $gates [lsort -unique $pins] $sinks $macros [llength [[$bterm getNet] getITerms]]]
}

proc pin_object {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} { error "the timer does not know pin $name" }
  return $pin
}

# JUDGE
set failures 0
proc miss {message} {
  global failures mode corner
  puts "MISS $mode $corner: $message"
  incr failures
}

foreach clock [lsort [get_clocks *]] {
  set name [get_name $clock]
  set ports [get_property $clock sources]
  if {[llength $ports] != 1} { error "clock $name has [llength $ports] sources" }
  lassign [network [get_full_name [lindex $ports 0]]] buffers gates pins sinks macros port_loads
  puts [format "%s %s %s: %d sinks (%d macro clock pins), %d buffers and inverters, %d clock gates, %d pins; parasitics %s" \
    $mode $corner $name [llength $sinks] $macros $buffers $gates [llength $pins] $parasitics]

  if {$name eq $::env(CLOCK)} {
    if {$buffers == 0} {
      miss "$name has no clock tree: its port drives $port_loads pins directly"
    }
    if {$corner eq $::env(INSERTION_CORNER)} {
      # Insertion and skew are taken from the late arrivals, which carry the SDC's
      # derate. The spread down to the earliest early arrival is printed as well.
      set latest ""
      set earliest ""
      set early ""
      foreach sink $sinks {
        set arrival [get_property [pin_object $sink] arrival_max_rise]
        set early_arrival [get_property [pin_object $sink] arrival_min_rise]
        if {![string is double -strict $arrival] || ![string is double -strict $early_arrival]} {
          error "no arrival at $sink"
        }
        if {$early eq "" || $early_arrival < $early} { set early $early_arrival }
        if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $sink] }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $sink] }
      }
      set insertion [lindex $latest 0]
      set skew [expr {$insertion - [lindex $earliest 0]}]
      puts [format "%s %s %s: insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns (%.3f ns down to the earliest early arrival)" \
        $mode $corner $name $insertion [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1] $skew [expr {$insertion - $early}]]
      if {$insertion > $::env(INSERTION_LIMIT)} {
        miss [format "%s insertion delay %.3f ns over %.3f ns" $name $insertion $::env(INSERTION_LIMIT)]
      }
      if {$skew > $::env(SKEW_LIMIT)} {
        miss [format "%s skew %.3f ns over %.3f ns" $name $skew $::env(SKEW_LIMIT)]
      }
    }
  }

  if {![dict exists $clock_slew_limits $name]} {
    puts "$mode $corner $name: the SDC sets no clock-path transition limit"
    continue
  }
  set limit [dict get $clock_slew_limits $name]
  set worst ""
  set over 0
  foreach pin $pins {
    set object [pin_object $pin]
    set slew [expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}]
    if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew $pin] }
    if {$slew > $limit} {
      incr over
      if {$over <= 10} { miss [format "%s slew %.3f ns at %s over %.3f ns" $name $slew $pin $limit] }
    }
  }
  puts [format "%s %s %s: worst clock-pin slew %.3f ns at %s, limit %.3f ns, %d pins over" \
    $mode $corner $name [lindex $worst 0] [lindex $worst 1] $limit $over]
  if {$over > 10} { miss "$name slew over $limit ns at $over pins" }
}

if {$failures} {
  puts "own-clock-tree: FAIL in $mode at $corner: $failures misses"
  exit 1
}
puts "own-clock-tree: PASS in $mode at $corner"
