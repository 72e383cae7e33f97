# Timing model with the setup of spec_tvalid 0.1 ns longer than written.
lassign $argv source target
set in [open $source]
set out [open $target w]
set pin {}
set type {}
while {[gets $in line] >= 0} {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_type : (\S+);} $line -> type
  if {$pin eq "spec_tvalid" && $type eq "setup_rising" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set line $head[format %.5f [expr {$value + 0.1}]]$tail
  }
  puts $out $line
}
close $in
close $out
