source flow/hooks/netlist.tcl

# PORT BUFFERS
# Global placement puts each port's buffer beside the logic behind the port, in
# route-20 up to 1.3 mm from the pin. The port's own wire was then long and driven by
# a small buffer, or by the chip, which made the port's timing depend on the layout
# and on the table's error on that wire. Every port buffer goes back onto its pin, and
# the wire inside becomes the repair's to size and buffer.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::env(CLOCK_PORTS)} continue
  set cells {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] != 1} continue
  set inst [lindex $cells 0]
  if {![get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} continue
  netlist::place_at_pin $inst $bterm
  incr moved
}
puts "port buffers placed on their pins: $moved"
