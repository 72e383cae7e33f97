read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
source flow/hooks/fastroute.tcl
source flow/hooks/netlist.tcl

# BASE
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [netlist::net_pins $net]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CHANGE
# Every connection is made inside one incremental global route, so that the changed
# nets get new guides for the detailed router and every other guide stays.
global_route -start_incremental
source $::env(ECO_CHANGE)

# A metal-only change keeps every cell, with its master, place and orientation.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} { error "eco change added cell $name" }
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco change moved or resized cell $name"
  }
  dict unset cells $name
}
if {[dict size $cells]} { error "eco change removed cells: [dict keys $cells]" }

set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins $name] && [dict get $pins $name] eq [netlist::net_pins $net]} continue
  if {[$net isSpecial]} { error "eco change reconnected supply net $name" }
  lappend changed $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco change: [llength $changed] nets changed"

write_db $::env(ECO_CHANGED_DB)
set handle [open $::env(ECO_CHANGED_NETS) w]
puts $handle [join $changed \n]
close $handle
