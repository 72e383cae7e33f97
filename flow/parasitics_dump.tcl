source flow/one_corner.tcl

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
# HOLD
# Endpoints within 0.5 ns of failing hold, from which the hold margin is derived.
set out [open $::env(OUT)/hold.tsv w]
puts $out "endpoint\tslack_ns"
foreach path [find_timing_paths -path_delay min -slack_max 0.5 -group_path_count 1000000 -endpoint_path_count 1] {
  puts $out [format "%s\t%.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out

# CLOCK SINKS
# Late arrival at every register and macro clock pin, with the gate and the buffer
# that drive it, so that estimates can be compared net by net.
proc clock_source {net gate_cells} {
  set gate free
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $gate_cells} {
      set gate [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $gate
}

if {$stage ne "placed"} {
  set gate_cells [expr {[info exists ::env(CLOCK_GATE_CELLS)] ? $::env(CLOCK_GATE_CELLS) : "sg13g2_slgcp_1"}]
  set out [open $::env(OUT)/clock_sinks.tsv w]
  puts $out "pin\tclock\tgate\tleaf\tarrival_ns\tslew_ns"
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock_pins -clock $clock] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set leaf [[[$net getFirstOutput] getInst] getName]
      puts $out [format "%s\t%s\t%s\t%s\t%.4f\t%.4f" [get_full_name $pin] [get_name $clock] \
        [clock_source $net $gate_cells] $leaf [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
  }
  close $out
}

# WORST PATHS
# The worst paths' slack split into the clock arrivals at the launching and the
# capturing register and the data path from the launching clock pin.
proc clock_pin_arrival {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { return 0.0 }
  set inst [$iterm getInst]
  foreach name {CLK A_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [get_property [sta::find_pin [$inst getName]/$name] arrival_max_rise]
    }
  }
  return 0.0
}

# Pin arrivals are read after the paths, since reading them can free the paths.
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack] {
  lappend rows [list [get_property $path endpoint] [get_property $path startpoint] [get_property $path slack] \
    [get_property [lindex [get_property $path points] end] arrival]]
}
set out [open $::env(OUT)/paths.tsv w]
puts $out "endpoint\tstartpoint\tslack_ns\tlaunch_ns\tdata_ns\tcapture_ns"
foreach row $rows {
  lassign $row end start slack arrival
  set launch [clock_pin_arrival $start]
  puts $out [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [get_full_name $end] [get_full_name $start] \
    $slack $launch [expr {$arrival - $launch}] [clock_pin_arrival $end]]
}
close $out

puts "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
