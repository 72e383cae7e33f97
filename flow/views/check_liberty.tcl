source [file join [file dirname [info script]] timing.tcl]

# The model's cell must have exactly the netlist's ports, with its clocks as clock pins.
read_liberty $::env(LIBERTY)
set cells [get_lib_cells */$::env(DESIGN)]
if {[llength $cells] != 1} { error "$::env(LIBERTY) has no cell $::env(DESIGN)" }
set library [get_name [get_property $cells library]]
lassign [module_ports $::env(NETLIST) $::env(DESIGN)] ports declarations
set faults {}
foreach port $ports {
  if {![llength [get_lib_pins -quiet $library/$::env(DESIGN)/$port]]} { lappend faults "no pin $port" }
}
set pins [lsort -unique [lmap pin [get_lib_pins $library/$::env(DESIGN)/*] { regsub {\[\d+\]$} [get_name $pin] "" }]]
foreach pin $pins {
  if {$pin ni $ports && $pin ni {VDD VSS}} { lappend faults "pin $pin is not a port of the netlist" }
}
foreach clock $::env(CLOCKS) {
  if {![get_property [get_lib_pins $library/$::env(DESIGN)/$clock] is_clock]} { lappend faults "$clock is no clock pin" }
}
if {[llength $faults]} {
  error "$::env(LIBERTY): [join $faults {, }]"
}
puts "$::env(LIBERTY): library $library, cell $::env(DESIGN) with the netlist's [llength $ports] ports"
