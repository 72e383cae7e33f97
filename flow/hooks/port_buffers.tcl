source flow/hooks/netlist.tcl

# PORT BUFFERS
# Global placement puts each port's buffer beside the logic behind the port, in
# route-22 up to 1.38 mm from the pin. The chip then drove, or was loaded by, that
# wire, and the port's timing model carried it. Every port buffer goes onto its pin,
# and the wire inside becomes the repair's and the long-net step's to size.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  set buffer [netlist::port_buffer $bterm]
  if {$buffer eq ""} continue
  netlist::place_at_pin $buffer $bterm
  incr moved
}
puts "port buffers placed on their pins: $moved"
