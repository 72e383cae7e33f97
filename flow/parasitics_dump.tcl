source flow/slow_corner.tcl

# Extracted parasitics when a SPEF is given, else the estimate of the stage. Before
# the tree is built, clocks are ideal, as the flow times them there.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "routed"}]
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {$stage in {placed clocked}} {
  estimate_parasitics -placement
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
foreach path [find_timing_paths -path_delay max -slack_max 6.0 -group_path_count 1000000 -endpoint_path_count 1] {
  puts $out [format "%s\t%.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
puts "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
