source flow/slow_corner.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Extracted parasitics when a SPEF is given, else the global-route estimate.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -global_routing
}

# NETS
set scene [sta::cmd_scene]
set out [open $::env(OUT)/nets.tsv w]
puts $out "net\tpins\tpin_pf\twire_pf"
foreach net [get_nets *] {
  set pins [llength [get_pins -quiet -of_objects $net]]
  if {$pins < 2} continue
  puts $out [format "%s\t%d\t%.6g\t%.6g" [get_full_name $net] $pins \
    [$net pin_capacitance $scene max] [$net wire_capacitance $scene max]]
}
close $out

# ENDPOINTS
set out [open $::env(OUT)/endpoints.tsv w]
puts $out "endpoint\tslack_ns"
foreach path [find_timing_paths -path_delay max -slack_max 3.0 -group_path_count 1000000 -endpoint_path_count 1] {
  puts $out [format "%s\t%.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
puts "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
