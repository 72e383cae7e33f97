read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]

# NETLISTS
# Fill cells have no signal pin and no device, so neither netlist lists them.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
  if {![llength $signals]} { lappend physical [$master getName] }
}
puts "left out of the netlists: $physical"
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(POWERED_NETLIST)

# ABSTRACT
# write_abstract_lef -bloat_occupied_layers covers only the box of the block's shapes. The
# obstructions are widened to the whole die, so that the top routes nothing across the block
# on a layer that it uses. The block's outline is a whole number of rows and sites.
write_abstract_lef -bloat_occupied_layers $::env(LEF).raw
set file [open $::env(LEF).raw]
set text [read $file]
close $file
file delete $::env(LEF).raw

set site [[lindex [$block getRows] 0] getSite]
foreach {size step} [list [$die dx] [$site getWidth] [$die dy] [$site getHeight]] {
  if {$size % $step} { error "the die is not a whole number of [$site getName] sites" }
}
set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $micron}] [expr {double([$die yMin]) / $micron}] \
  [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]
set out [open $::env(LEF) w]
set obstruction 0
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*OBS\M} $line]} { set obstruction 1 }
  if {[regexp {^\s*END\s*$} $line]} { set obstruction 0 }
  if {$obstruction && [regexp {^(\s*)RECT\M} $line -> indent]} {
    set line $indent$outline
  }
  puts $out $line
  if {[regexp {^\s*SIZE\M} $line]} {
    puts $out "  SITE [$site getName] ;"
  }
}
close $out

# PINS OF THE LAYOUT
set out [open $::env(PINS) w]
puts $out "pin\tuse\tlayer\tx0\ty0\tx1\ty1"
puts $out [join [list DIE OUTLINE - {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($micron)} }]] \t]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($micron)} }]
      puts $out [join [list [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] {*}$corners] \t]
    }
  }
}
close $out
