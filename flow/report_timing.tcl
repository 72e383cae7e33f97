source flow/hooks/strict_sdc.tcl

# DESIGN AT THE SLOW CORNER
source flow/one_corner.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

# SUMMARY
file mkdir $::env(OUT)
set margin $::env(SETUP_MARGIN)
set under_margin [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set summary [open $::env(OUT)/summary.txt w]
puts $summary [format "worst setup slack   %8.3f ns" [sta::worst_slack -max]]
puts $summary [format "total negative slack %7.3f ns" [sta::total_negative_slack -max]]
puts $summary [format "failing endpoints   %8d" [llength $failing]]
puts $summary [format "endpoints under the %.2f ns margin %d" $margin [llength $under_margin]]
puts $summary [format "worst hold slack    %8.3f ns (ideal clocks, before hold repair)" [sta::worst_slack -min]]
close $summary
puts [exec cat $::env(OUT)/summary.txt]

# PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $::env(OUT)/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/electrical.rpt
