source flow/one_corner.tcl

# The worst setup paths at the slow corner, pin by pin, with the net that each pin
# sits on. Given the stages of another timing (PATHS), the same paths are timed
# again through the same output pins, so that two parasitics can be compared stage
# by stage.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set scene [sta::cmd_scene]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 100}]

proc find_object {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} {
    return $pin
  }
  return [get_ports [string map {[ \\[ ] \\]} $name]]
}

# STAGES
# A path is read before the next search, which frees it, and pin properties after
# its points are listed.
proc path_row {path} {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set points {}
  foreach point [get_property $path points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  return [list $endpoint $slack $points]
}

# PATHS TO TIME
set rows {}
if {[info exists ::env(PATHS)] && $::env(PATHS) ne ""} {
  set handle [open $::env(PATHS)]
  gets $handle
  set routes [dict create]
  set order {}
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] endpoint index pin direction
    if {![dict exists $routes $endpoint]} {
      lappend order $endpoint
      dict set routes $endpoint {}
    }
    dict lappend routes $endpoint [list $pin $direction]
  }
  close $handle
  foreach endpoint $order {
    set points [dict get $routes $endpoint]
    set through {}
    foreach point [lrange $points 1 end-1] {
      lassign $point pin direction
      if {$direction eq "output"} {
        lappend through -through [find_object $pin]
      }
    }
    set start [find_object [lindex $points 0 0]]
    if {[lindex $points 0 1] eq "output"} {
      set start [get_cells -of_objects $start]
    }
    set found [find_timing_paths -path_delay max -from $start {*}$through \
      -to [find_object $endpoint] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] != 1} {
      error "no path to $endpoint through the given pins"
    }
    lappend rows [path_row $found]
  }
} else {
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [path_row $path]
  }
}

if {![info exists ::env(PATHS)] || $::env(PATHS) eq ""} {
  set rows [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]
}

set out [open $::env(OUT)/stages.tsv w]
puts $out "endpoint\tindex\tpin\tdirection\tcell\tnet\tarrival_ns\tslack_ns\tnet_ff"
foreach row $rows {
  lassign $row endpoint slack points
  set index 0
  foreach point $points {
    lassign $point pin arrival
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    set cell port
    set net [get_nets -quiet -of_objects $pin]
    if {[get_property $pin is_port]} {
      set net [get_nets -quiet $name]
    } else {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    set net_name -
    set net_ff 0
    if {$net ne ""} {
      set net_name [get_full_name $net]
      set net_ff [expr {1e15 * ([$net pin_capacitance $scene max] + [$net wire_capacitance $scene max])}]
    }
    puts $out [format "%s\t%d\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.2f" $endpoint $index $name $direction $cell \
      $net_name $arrival $slack $net_ff]
    incr index
  }
}
close $out
puts "paths written: [llength $rows]"
