# Port slacks of the block's timing model in a top of its own against flat timing of the
# block: setup at the slow corner, hold at the fast one, by port group.
lassign $argv tolerance table slow flat_slow model_slow fast flat_fast model_fast
set groups {spec spec_* meta meta_* readout readout_* apb apb_* other *}

proc slacks {path column} {
  set file [open $path]
  gets $file
  set found {}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set found [lindex $fields 0] [lindex $fields $column]
  }
  close $file
  return $found
}

set rows {}
set faults {}
foreach {check corner column flat_file model_file} [list setup $slow 2 $flat_slow $model_slow hold $fast 3 $flat_fast $model_fast] {
  set flat [slacks $flat_file $column]
  set model [slacks $model_file $column]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
    error "$flat_file and $model_file have different ports"
  }
  set left [dict keys $flat]
  foreach {group pattern} $groups {
    set members [lsearch -all -inline -glob $left $pattern]
    set left [lsearch -all -inline -not -glob $left $pattern]
    set flat_worst {}
    set model_worst {}
    set largest 0.0
    set largest_at -
    foreach port $members {
      set flat_slack [dict get $flat $port]
      set model_slack [dict get $model $port]
      if {$flat_slack eq "none" || $model_slack eq "none"} {
        if {$flat_slack ne $model_slack} { lappend faults "$port $check: $flat_slack flat, $model_slack by the model" }
        continue
      }
      lappend flat_worst $flat_slack
      lappend model_worst $model_slack
      set difference [expr {$model_slack - $flat_slack}]
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set largest_at $port
      }
    }
    if {![llength $flat_worst]} continue
    set flat_worst [tcl::mathfunc::min {*}$flat_worst]
    set model_worst [tcl::mathfunc::min {*}$model_worst]
    set difference [expr {$model_worst - $flat_worst}]
    set result [expr {abs($difference) <= $tolerance && abs($largest) <= $tolerance ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} {
      lappend faults "$group $check at $corner: worst slack [format %+.4f $difference] ns from flat, largest port difference [format %+.4f $largest] ns at $largest_at, over $tolerance ns"
    }
    lappend rows [list $group $check $corner [llength $members] [format %.4f $flat_worst] [format %.4f $model_worst] \
      [format %+.4f $difference] [format %+.4f $largest] $largest_at $result]
  }
}

set out [open $table w]
puts $out [join {group check corner ports flat_worst_ns model_worst_ns difference_ns largest_port_difference_ns at_port result} \t]
foreach row $rows { puts $out [join $row \t] }
close $out
foreach row $rows { puts [join $row \t] }
if {[llength $faults]} {
  puts [join $faults \n]
  puts "the timing model misses flat timing by more than $tolerance ns"
  exit 1
}
puts "the timing model meets flat timing within $tolerance ns at every port"
