source [file dirname [info script]]/scan_plan.tcl
source flow/hooks/netlist.tcl

# SCAN CHAINS
# Stitched once the cells have their global positions, so that each chain runs
# through one band of the die. Each flop's scan input takes the previous flop's Q.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]

# Puts a buffer between a scan port and the chain, next to the port's pin.
proc port_buffer {block master port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "port $port_name does not exist" }
  set name [string map {[ _ ] ""} ${port_name}_buffer]
  set buffer [odb::dbInst_create $block $master $name]
  netlist::place_at_pin $buffer $bterm
  return $buffer
}

foreach {chain flops} [scan_plan::chains $block] {
  set input_buffer [port_buffer $block $buffer_master "scan_in\[$chain\]"]
  [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set source [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$input_buffer findITerm X] connect $source

  foreach flop $flops {
    set scan_input [$flop findITerm SCD]
    if {[$scan_input getNet] ne "NULL"} { error "[$flop getName]/SCD is already connected" }
    $scan_input connect $source
    set source [[$flop findITerm Q] getNet]
  }

  # The RTL ties the scan outputs low until the chains exist.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set output_buffer [port_buffer $block $buffer_master "scan_out\[$chain\]"]
  [$output_buffer findITerm A] connect $source
  [$output_buffer findITerm X] connect $tied

  puts [format "scan chain %d: %4d flops from %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
