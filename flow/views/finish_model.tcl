source [file join [file dirname [info script]] timing.tcl]

# PORT DRIVERS
# The models were written with each input's driving cell on the port's net as extracted, which
# a Liberty pin can't show. A top computes its own driver's delay into the pin's whole
# capacitance and adds it to every arc, so that delay, measured here on the plain model, is
# taken out of the arcs.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(PLAIN_MODEL)
write_wrapper $::env(NETLIST) $::env(DESIGN) $::env(WRAPPER)
read_verilog $::env(WRAPPER)
link_design $::env(DESIGN)_top
read_port_constraints $::env(SDC)
unset_timing_derate
report_worst_slack -max

proc latest {vertex edge} {
  set latest {}
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    lappend latest [[$paths next] arrival]
  }
  $paths finish
  if {[llength $latest]} { return [tcl::mathfunc::max {*}$latest] }
}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  set port_name [get_full_name $port]
  set port_vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  set pin_vertex [lindex [[get_pins u_block/$port_name] vertices] 0]
  foreach edge {rise fall} {
    set start [latest $port_vertex $edge]
    set end [latest $pin_vertex $edge]
    if {$start ne "" && $end ne ""} {
      set drive($port_name,$edge) [sta::time_sta_ui [expr {$end - $start}]]
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port_name [get_full_name $source]
    puts "driver of $port_name: rise [format %.4f $drive($port_name,rise)] ns, fall [format %.4f $drive($port_name,fall)] ns"
  }
}

# CHECKS
set file [open $::env(CHECKS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] port_name clock_name clock_edge check data_edge margin latency
  set measured($port_name,$clock_name,$clock_edge,$check,$data_edge) $margin
  set latency_of($port_name,$clock_name,$clock_edge,$check,$data_edge) $latency
}
close $file
set file [open $::env(SDC)]
set constraints [read $file]
close $file
if {![regexp -line {^set_timing_derate -early (\S+)$} $constraints -> early]
    || ![regexp -line {^set_timing_derate -late (\S+)$} $constraints -> late]} {
  error "no early and late derate in $::env(SDC)"
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { set clock_of([get_full_name $source]) [get_name $clock] }
}

# MODEL
# Each setup and hold value is the one measured with OCV. A setup value then grows by the early
# delay of the clock pin's driver and shrinks by the late delay of the data pin's, and a hold
# value moves the other way. Clock-to-output and clock-tree delays lose their clock pin's driver
# delay, and the top derates them. A check bounded without the clock latency takes no clock
# driver delay, and one that the constraints leave untimed keeps its value.
proc shifted {line shift} {
  regexp {^(\s*values\(")(.*)("\);)$} $line -> head numbers tail
  set numbers [lmap number [split $numbers ,] { format %.5f [expr {[string trim $number] + $shift}] }]
  return $head[join $numbers ,]$tail
}
set in [open $::env(PLAIN_MODEL)]
set out [open $::env(LIBERTY) w]
set untimed {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} { set related $pin_name }
  if {[regexp {^\s*timing\(\)} $line]} { set related $pin_name }
  regexp {related_pin : "([^"]+)";} $line -> related
  regexp {timing_type : (\S+);} $line -> type
  regexp {^\s*(\w+)\((scalar|template_\d+)\)} $line -> table
  if {[regexp {^\s*values\(} $line]} {
    if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge]} {
      set clock_edge [expr {$clock_edge eq "rising" ? "rise" : "fall"}]
      set data_edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
      set key $pin_name,$clock_of($related),$clock_edge,$check,$data_edge
      set clock_drive $drive($related,$clock_edge)
      if {[info exists measured($key)]} {
        regexp {^(\s*values\(")} $line -> head
        set line "$head$measured($key)\");"
        if {$latency_of($key) eq "ignored"} { set clock_drive 0.0 }
      } else {
        lappend untimed $key
      }
      set data_drive $drive($pin_name,$data_edge)
      if {$check eq "setup"} {
        set line [shifted $line [expr {$early * $clock_drive - $late * $data_drive}]]
      } else {
        set line [shifted $line [expr {$early * $data_drive - $late * $clock_drive}]]
      }
    } elseif {[regexp {^(rising|falling)_edge$} $type -> clock_edge]} {
      if {$table in {cell_rise cell_fall}} {
        set line [shifted $line [expr {-$drive($related,[expr {$clock_edge eq "rising" ? "rise" : "fall"}])}]]
      }
    } elseif {[regexp {^(min|max)_clock_tree_path$} $type]} {
      set line [shifted $line [expr {-$drive($pin_name,[expr {$table eq "cell_rise" ? "rise" : "fall"}])}]]
    } else {
      error "no rule for a $type arc of $pin_name"
    }
  }

  # SUPPLIES
  if {[regexp {^(\s*)nom_voltage\s*:\s*(\S+);} $line -> indent voltage]} {
    append line "\n${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0.0);"
  }
  if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{} $line -> indent supply]} {
    while {[gets $in line] >= 0 && ![regexp {^\s*\}} $line]} {}
    set type [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}]
    set line "${indent}pg_pin($supply) {\n${indent}  voltage_name : $supply;\n${indent}  pg_type : $type;\n${indent}}"
  }
  puts $out $line
}
close $in
close $out
puts "[llength $untimed] checks untimed under the constraints keep their value: $untimed"
