# SRAM INPUT SLEW
# The repair leaves some SRAM data pins over the macros' slew limit of 0.595 ns at
# the slow corner. Their drivers are small gates near the pin (nor2 with a slow
# rising output), and the repair neither sizes them up nor buffers a net that short.
# Each such pin gets a buffer of its own beside it.
set block [ord::get_db_block]
set slew_target [expr {0.5952 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
estimate_parasitics -global_routing

set slow_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] <= $slew_target} continue
    puts [format "%s at %.3f ns gets a buffer" [get_full_name $pin] [get_property $pin slew_max]]
    lassign [$iterm getAvgXY] found x y
    lappend slow_pins [list $iterm $x $y]
  }
}

if {[llength $slow_pins]} {
  global_route -start_incremental
  set index 0
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  foreach row $slow_pins {
    lassign $row iterm x y
    set name sram_input_buffer_[incr index]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "[llength $slow_pins] SRAM inputs over [format %.3f $slew_target] ns buffered"
report_check_types -max_slew -max_capacitance -violators
