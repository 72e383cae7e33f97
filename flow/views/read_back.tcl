source [file join [file dirname [info script]] timing.tcl]

# VIEWS
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
enable_checks

# ANNOTATION
# A driver whose net has no load has no wire, and so no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  set net [expr {[llength $driver] ? [get_nets -of_objects $driver] : [get_nets $name]}]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} { lappend loaded $name }
}
if {[llength $loaded]} {
  error "[llength $loaded] driven nets have no parasitics, for example [lindex $loaded 0]"
}
puts "every net with a load has parasitics; [lindex [split [string trim $annotation] \n] 0]"

# TIMING
report_checks -path_delay min_max -format end
report_worst_slack -max
report_worst_slack -min
write_port_slacks $::env(SLACKS)
