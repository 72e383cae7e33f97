source flow/spares.tcl

# SPLIT
# A spare buffer nearest to the driver takes the loads farther from it than the
# median load, with the antenna diodes among them, so the driver's own net becomes
# short and the long wire moves behind the spare. Only wires change, so the fix is
# routed with every other wire held. A proc keeps the change script's names apart
# from those of the script that sources it.
proc drive_split {block pin index} {
  lassign [split $pin /] inst_name pin_name
  set driver [$block findInst $inst_name]
  if {$driver eq "NULL"} { error "drive fix: no instance $inst_name" }
  set net [[$driver findITerm $pin_name] getNet]
  lassign [spares::centre $driver] driver_x driver_y
  set loads {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [spares::centre [$iterm getInst]] x y
    set distance [expr {hypot($x - $driver_x, $y - $driver_y)}]
    lappend loads [list $distance $iterm]
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $distance
    }
  }
  if {![llength $gates]} { error "drive fix: $pin drives no input" }
  set gates [lsort -real $gates]
  set median [lindex $gates [expr {[llength $gates] / 2}]]
  set spare [spares::nearest sg13g2_buf_2 $driver_x $driver_y]
  set input [spares::free $spare A]
  if {$input eq ""} { set input [$spare findITerm A] }
  $input connect $net
  set split [odb::dbNet_create $block drive_fix_net_$index]
  set moved 0
  foreach load $loads {
    lassign $load distance iterm
    if {$distance < $median} continue
    $iterm disconnect
    $iterm connect $split
    incr moved
  }
  [$spare findITerm X] connect $split
  puts "drive fix: [$spare getName] takes $moved of [llength $loads] pins of $pin ([$net getName])"
}

set drive_handle [open $::env(DRIVE_FIX_LIST)]
set drive_pins [split [string trim [read $drive_handle]] \n]
close $drive_handle
set drive_index 0
foreach drive_pin $drive_pins {
  drive_split $block $drive_pin $drive_index
  incr drive_index
}
