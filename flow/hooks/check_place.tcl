source flow/hooks/netlist.tcl
set block [ord::get_db_block]

# PLACEMENT
# check_placement stops the stage with DPL-0033 on any violation.
check_placement -verbose

# SUPPLY CONNECTIVITY
# Cells added by repair get their supplies here, then every supply pin must be on a net.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CONSTRAINTS
# The same checks as check_setup, which only warns. A pin held constant, such as the
# tied clock pin of a spare flop, is left out, since it can never take a clock.
set problems 0
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects {}
  foreach object [lrange $finding 1 end] {
    set pin [sta::find_pin $object]
    if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} continue
    lappend objects $object
  }
  if {[llength $finding] > 1 && ![llength $objects]} continue
  puts "check_setup: [lindex $finding 0]"
  foreach object [lrange $objects 0 19] { puts "  $object" }
  incr problems
}
if {$problems} {
  error "check_setup finds $problems kinds of unconstrained or unclocked paths"
}

# PORT BUFFERS
# Each port's buffer stands within PORT_BUFFER_DISTANCE of its pin (flow notes,
# Port buffers).
set farthest 0.0
foreach bterm [$block getBTerms] {
  set buffer [netlist::port_buffer $bterm]
  if {$buffer eq ""} continue
  set distance [netlist::pin_distance $buffer $bterm]
  if {$distance > $::env(PORT_BUFFER_DISTANCE)} {
    error [format "port buffer %s stands %.1f um from the pin of %s" [$buffer getName] $distance [$bterm getName]]
  }
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "port buffers: the farthest stands %.1f um from its pin" $farthest]

# CLOCK NETS
# Only the kit's buffers, inverters and the scan clock gate may sit between a clock port and its registers.
proc clock_path_cells {net visited} {
  upvar $visited seen
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {_s?df} [$master getName]]} continue
    if {[info exists seen([$inst getName])]} continue
    set seen([$inst getName]) 1
    lappend found [list [$inst getName] [$master getName]]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_path_cells [$output getNet] seen]
      }
    }
  }
  return $found
}

foreach port $::env(CLOCK_PORTS) {
  array unset seen
  set cells [clock_path_cells [[$block findBTerm $port] getNet] seen]
  foreach cell $cells {
    lassign $cell name master
    if {$master ni $::env(CLOCK_CELLS)} {
      error "$name ($master) on the $port tree is not a clock cell"
    }
  }
  puts "clock $port: [llength $cells] cells between the port and its registers"
}
