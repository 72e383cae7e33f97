# Port slacks of the signed-off constraints against those of the standalone ones.
lassign $argv reference candidate tolerance

proc slacks {path} {
  set file [open $path]
  gets $file
  set found {}
  while {[gets $file line] >= 0} {
    lassign [split $line \t] port direction setup hold
    dict set found $port [list $setup $hold]
  }
  close $file
  return $found
}
set expected [slacks $reference]
set found [slacks $candidate]
if {[lsort [dict keys $expected]] ne [lsort [dict keys $found]]} {
  puts "the two tables have different ports"
  exit 1
}
set worst 0.0
set worst_at -
set faults {}
dict for {port pair} $expected {
  foreach check {setup hold} value $pair other [dict get $found $port] {
    if {$value eq "none" || $other eq "none"} {
      if {$value ne $other} { lappend faults "$port $check: $value against $other" }
      continue
    }
    set difference [expr {abs($other - $value)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_at "$port $check"
    }
    if {$difference > $tolerance} { lappend faults "$port $check: $value against $other ns" }
  }
}
puts "[dict size $expected] ports, largest difference [format %.4f $worst] ns ($worst_at)"
if {[llength $faults]} {
  puts [join $faults \n]
  puts "$candidate: [llength $faults] port slacks differ from $reference by more than $tolerance ns"
  exit 1
}
