# One corner of the kit, the slow one unless CORNER names another.
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "slow"}]
read_db $::env(ODB)
set tech_make [open $::env(TECH_DIR)/tech.mk]
set variable TECH_[string toupper $corner]_LIBS
if {![regexp -line "^$variable = (.*)\$" [read $tech_make] -> libs]} {
  error "$::env(TECH_DIR)/tech.mk has no $variable"
}
close $tech_make
foreach lib $libs {
  read_liberty $lib
}
source $::env(TECH_DIR)/layer_rc_$corner.tcl
