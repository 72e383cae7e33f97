source [file join [file dirname [info script]] timing.tcl]

# MODEL IN A TOP OF ITS OWN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(MODEL)
write_wrapper $::env(NETLIST) $::env(DESIGN) $::env(WRAPPER)
read_verilog $::env(WRAPPER)
link_design $::env(DESIGN)_top
read_port_constraints $::env(SDC)
enable_checks

# TIMING
report_checks -path_delay min_max -format end
write_port_slacks $::env(SLACKS)
