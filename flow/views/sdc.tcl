source [file join [file dirname [info script]] timing.tcl]

# CORNER
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# CONSTRAINTS AS SIGNED OFF
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
enable_checks
# Once the constraints have asked for an arrival, the timer keeps each net's reduced
# model, which their later set_load does not reach. Reading the SPEF again resets it.
read_spef $::env(SPEF)
write_port_slacks $::env(ORIGINAL_SLACKS)

# TIMER'S CONSTRAINTS
set dump $::env(SDC).raw
write_sdc -no_timestamp -digits 6 $dump
set file [open $dump]
set text [string trimright [read $file] \n]
close $file
file delete $dump
if {[regexp -line {^set_clock_latency} $text]} {
  error "the constraints set a clock latency, which the numeric port delays below do not allow for"
}

# REFERENCE ARRIVALS
# Earliest and latest arrival of each clock's rising edge at its reference pins, from the edge.
set references {}
foreach command [split [regsub -all {\\\n\s*} $text " "] \n] {
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\] .* -reference_pin \[get_pins \{([^\}]+)\}\]} $command -> clock pin_name]
      || [info exists arrival($pin_name,$clock,max)]} continue
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_clock] || $path_clock ne $clock} continue
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {[info exists arrival($pin_name,$clock,$side)]} {
        set time [tcl::mathfunc::$side $time $arrival($pin_name,$clock,$side)]
      }
      set arrival($pin_name,$clock,$side) $time
    }
    $paths finish
    if {![info exists arrival($pin_name,$clock,$side)]} {
      error "$clock does not reach the reference pin $pin_name"
    }
  }
  lappend references $clock $pin_name
}

# STANDALONE CONSTRAINTS
set out [open $::env(SDC) w]
puts $out "# Constraints of $::env(DESIGN) in mode $::env(MODE) at corner $::env(CORNER), from $::env(CONSTRAINTS)"
puts $out "# on $::env(ODB) with its extracted parasitics at this corner."
puts $out "#"
puts $out "# The port delays of $::env(CONSTRAINTS) count from the clock's mean arrival at the block's registers,"
puts $out "# taken at the register nearest that mean. Here they count from the clock's edge at its port. The rise"
puts $out "# arrival measured at that register is added to each input delay and taken from each output delay,"
puts $out "# the early arrival for -min delays and the late one for -max delays."
foreach {clock pin_name} $references {
  puts $out "#   $clock: mean arrival at its registers [format %.4f [mean_clock_arrival $clock]] ns; register clock pin $pin_name,"
  puts $out "#   rise at [format %.4f $arrival($pin_name,$clock,min)] ns early and [format %.4f $arrival($pin_name,$clock,max)] ns late"
}
set command {}
foreach line [split $text \n] {
  append command $line \n
  if {[string index $line end] eq "\\"} continue
  set joined [regsub -all {\\\n\s*} [string trimright $command \n] " "]
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $joined \
      -> verb value options pin_name objects]} {
    if {[regexp {\-clock_fall|\-fall|\-rise} $options] || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
      error "unexpected options in: $joined"
    }
    set sides [expr {[regexp {\-max} $options] ? "max" : [regexp {\-min} $options] ? "min" : "min max"}]
    regsub -all { -(min|max)} $options "" options
    set sign [expr {$verb eq "set_input_delay" ? 1 : -1}]
    set command {}
    foreach side $sides {
      set delay [format %.6f [expr {$value + $sign * $arrival($pin_name,$clock,$side)}]]
      append command "$verb $delay $options -$side $objects\n"
    }
  }
  puts -nonewline $out $command
  set command {}
}
close $out

# The written constraints must stand without the sign-off helper.
set file [open $::env(SDC)]
set written [read $file]
close $file
if {[regexp {reference_pin|at_mean_arrival|/opt/signoff} $written match]} {
  error "$::env(SDC) still names $match"
}
