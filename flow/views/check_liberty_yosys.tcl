source [file join [file dirname [info script]] timing.tcl]

# The model's cell as a black box with exactly the netlist's ports.
yosys read_liberty -lib $::env(LIBERTY)
yosys select -assert-mod-count 1 =$::env(DESIGN)
lassign [module_ports $::env(NETLIST) $::env(DESIGN)] ports declarations
foreach port $ports {
  yosys select -assert-count 1 =$::env(DESIGN)/$port
}
yosys select -assert-count [llength $ports] =$::env(DESIGN)/w:*
puts "$::env(LIBERTY): Yosys reads cell $::env(DESIGN) with [llength $ports] ports"
