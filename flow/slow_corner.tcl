read_db $::env(ODB)
set tech_make [open $::env(TECH_DIR)/tech.mk]
regexp -line {^TECH_SLOW_LIBS = (.*)$} [read $tech_make] -> slow_libs
close $tech_make
foreach lib $slow_libs {
  read_liberty $lib
}
source $::env(TECH_DIR)/layer_rc_slow.tcl
