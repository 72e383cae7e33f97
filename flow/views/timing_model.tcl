source [file join [file dirname [info script]] timing.tcl]

# CORNER
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
enable_checks

# MODEL
# write_timing_model sets every derate aside, so its arcs are those of the block without OCV.
# The top derates the clock-to-output arcs like those of any cell, but no derate there reaches
# the setup and hold of an input, which are a data delay less a clock delay.
write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(DESIGN) $::env(PLAIN_MODEL)

# CHECKS WITH OCV
# Setup and hold of each input against each clock edge, from this timing with its derates: the
# data delay from the port less the clock's latency, plus the check's own margin, the worst over
# the endpoints. A path bounded by set_max_delay -ignore_clock_latency counts no latency, as at
# the top, where the same bound applies to the model's pin.
set file [open $::env(SDC)]
set bounds [regexp -all -inline -line {^set_(?:max|min)_delay .*$} [read $file]]
close $file
set ignored [llength [lsearch -all $bounds *-ignore_clock_latency*]]
if {$ignored && $ignored != [llength $bounds]} {
  error "some path delay bounds ignore the clock latency and some don't"
}
set margins {}
set counts {}
foreach port [all_inputs -no_clocks] {
  if {[get_property $port direction] ne "input"} continue
  foreach data_edge {rise fall} {
    foreach {delay check} {max setup min hold} {
      foreach end [find_timing_paths -${data_edge}_from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set clock_edge [$end target_clk_edge]
        if {$clock_edge eq "NULL"} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set counted [expr {!([$end is_path_delay] && $ignored)}]
        set latency [expr {$counted ? [$end target_clk_delay] : 0.0}]
        set margin [sta::time_sta_ui [expr {$check eq "setup" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]]
        set key [list [get_full_name $port] [get_name [$clock_edge clock]] [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}] $check $data_edge]
        if {[dict exists $counts $key] && [dict get $counts $key] != $counted} {
          error "[join $key] has paths that count the clock latency and paths that don't"
        }
        dict set counts $key $counted
        if {![dict exists $margins $key] || [dict get $margins $key] < $margin} {
          dict set margins $key $margin
        }
      }
    }
  }
}
set out [open $::env(CHECKS) w]
puts $out "port\tclock\tclock_edge\tcheck\tdata_edge\tmargin_ns\tlatency"
dict for {key margin} $margins {
  puts $out [join [list {*}$key [format %.6f $margin] [expr {[dict get $counts $key] ? "counted" : "ignored"}]] \t]
}
close $out
puts "[dict size $margins] checks measured"
