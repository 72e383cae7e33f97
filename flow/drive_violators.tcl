source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
source flow/eco_timing.tcl

# CAPACITANCE VIOLATORS
# The ECO stage repairs design rules before its final route, on nets whose new wires it
# cannot know yet. Each output pin still over its capacitance limit on the scaled
# extraction of the routed database is listed for the drive fix.
extract_corners
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set report [sta::redirect_string_end]
puts $report
set pins {}
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
    lappend pins $pin
  }
}
set pins [lsort -unique $pins]
set handle [open $::env(DRIVE_FIX_LIST) w]
puts -nonewline $handle [join $pins \n]
close $handle
puts "drive fix: [llength $pins] output pins over their capacitance limit"
