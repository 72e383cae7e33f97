# Worst setup and hold slack through each data port, in ns, or "none" where no path is timed.
proc write_port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clock_ports} continue
    set row [list $name $direction]
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set slacks [lmap path [find_timing_paths $ends $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        get_property $path slack
      }]
      lappend row [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    }
    lappend rows $row
  }
  set out [open $file w]
  puts $out "port\tdirection\tsetup_ns\thold_ns"
  foreach row [lsort -dictionary -index 0 $rows] { puts $out [join $row \t] }
  close $out
}

# Recovery, removal and clock-gating checks, as at sign-off.
proc enable_checks {} {
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# The port names and declarations of a module in a netlist written by OpenROAD.
proc module_ports {netlist design} {
  set file [open $netlist]
  set header {}
  while {[gets $file line] >= 0 && ![regexp {^\s*(wire|endmodule)\M} $line]} {
    append header $line \n
  }
  close $file
  if {![regexp "module $design \\((\[^;\]*)\\);\n(.*)" $header -> ports declarations]} {
    error "no module $design in $netlist"
  }
  set declarations [lmap line [split $declarations \n] {
    if {![regexp {^\s*(input|output|inout)\M} $line]} continue
    set line
  }]
  return [list [lmap port [split $ports ,] { string trim $port }] $declarations]
}

# A top named DESIGN_top with the block's own ports, each joined to the block cell's pin of the same name.
proc write_wrapper {netlist design wrapper} {
  lassign [module_ports $netlist $design] ports declarations
  set out [open $wrapper w]
  puts $out "module ${design}_top ([join $ports {, }]);"
  puts $out [join $declarations \n]
  puts $out " $design u_block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
  puts $out "endmodule"
  close $out
}

# The block's constraints at its ports. Those that name its inner pins and cells stay inside the model.
proc read_port_constraints {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set left 0
  foreach command [split [regsub -all {\\\n\s*} $text " "] \n] {
    if {[regexp {^\s*(#|$)} $command]} continue
    if {[regexp {get_pins|get_cells|get_nets|^current_design} $command]} {
      incr left
      continue
    }
    uplevel #0 $command
  }
  puts "$left constraints on the block's inside left out"
}
