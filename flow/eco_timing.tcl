# CONSTRAINTS
# Port delays count from the mean clock arrival, so the constraints are read with
# the tree built. They carry the on-chip variation of the sign-off corners.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# EXTRACTION
# The routed wires are extracted with the kit's rules and cut resistances, and each
# corner's capacitance is scaled from the typical extraction as the layer table's
# corners are. The SPEFs are written to the objects folder.
set tech [ord::get_db_tech]
set handle [open $::env(ECO_LAYER_RC)]
foreach line [split [read $handle] \n] {
  lassign [split $line \t] kind name kilohms
  if {$kind eq "via"} { [$tech findLayer $name] setResistance [expr {$kilohms * 1000.0}] }
}
close $handle
define_process_corner -ext_model_index 0 typical

proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  set applied 1.0
  foreach {corner scale} $::env(ECO_CORNER_SCALE) {
    set factor [expr {$scale / $applied}]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    set applied $scale
    set spef $::env(OBJECTS_DIR)/eco_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

proc worst_slack {delay corner} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc report_figures {label} {
  set arrivals [gated_trees::clock_arrivals $::env(CORE_CLOCK)]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  puts [format "eco %s: %s sinks from %.3f to %.3f ns (skew %.3f ns) at the slow corner" $label \
    $::env(CORE_CLOCK) $earliest $latest [expr {$latest - $earliest}]]
  foreach corner {slow fast} {
    puts [format "eco %s: %s setup %.3f ns, hold %.3f ns" $label $corner \
      [worst_slack max $corner] [worst_slack min $corner]]
  }
}

