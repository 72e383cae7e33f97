foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} { error "$::env(LEF) has no macro $::env(DESIGN)" }
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}

# LAYOUT
set file [open $::env(PINS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name use layer x0 y0 x1 y1
  if {$name eq "DIE"} {
    set width [expr {round(($x1 - $x0) * $micron)}]
    set height [expr {round(($y1 - $y0) * $micron)}]
    continue
  }
  lappend expected($name) [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $micron)} }]]
  set use_of($name) $use
}
close $file

# SIZE AND SITE
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend faults "size [$master getWidth] by [$master getHeight], the layout's $width by $height"
}
if {[$master getSite] eq "NULL" || [[$master getSite] getName] ne $::env(SITE)} {
  lappend faults "the macro has no site $::env(SITE)"
}

# PINS
# Each pin has exactly the layout's shapes, a signal pin on the signal layers at the edge
# that the specification gives its port group, a supply pin on the supply layer alone.
foreach term [$master getMTerms] {
  set name [$term getName]
  if {![info exists expected($name)]} {
    lappend faults "pin $name is not in the layout"
    continue
  }
  set shapes {}
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $shapes] ne [lsort $expected($name)]} {
    lappend faults "pin $name has shapes $shapes, the layout $expected($name)"
  }
  if {[$term getSigType] ne $use_of($name)} {
    lappend faults "pin $name is [$term getSigType], the layout's is $use_of($name)"
  }
  unset expected($name)
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$use_of($name) in {POWER GROUND}} {
      if {$layer ne $::env(SUPPLY_LAYER)} { lappend faults "supply pin $name on $layer" }
      continue
    }
    if {$layer ni $::env(SIGNAL_LAYERS)} { lappend faults "signal pin $name on $layer" }
    set edges {}
    if {$x0 == 0} { lappend edges west }
    if {$x1 == $width} { lappend edges east }
    if {$y0 == 0} { lappend edges south }
    if {$y1 == $height} { lappend edges north }
    if {![llength $edges]} { lappend faults "signal pin $name is at no edge" }
    foreach {pattern side} $::env(PIN_SIDES) {
      if {[string match $pattern $name]} {
        dict incr sides "$pattern $side"
        if {$side ni $edges} { lappend faults "pin $name is on the $edges edge, not $side" }
      }
    }
  }
}
foreach name [array names expected] {
  lappend faults "the layout's pin $name is not in the LEF"
}
dict for {group count} $sides { puts "pins $group: $count" }

# OBSTRUCTIONS
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $layer
  } else {
    lappend faults "an obstruction on $layer does not cover the block"
  }
}
if {[lsort -unique $covered] ne [lsort $::env(OBSTRUCTED_LAYERS)]} {
  lappend faults "obstructions on [lsort -unique $covered], not on $::env(OBSTRUCTED_LAYERS)"
}
set file [open $::env(LEF)]
set text [read $file]
close $file
foreach layer $::env(FREE_LAYERS) {
  if {[regexp "LAYER $layer\\M" $text]} { lappend faults "the LEF names $layer" }
}
puts "obstructions over the whole block on: [lsort -unique $covered]"

if {[llength $faults]} {
  puts [join $faults \n]
  error "[llength $faults] faults in $::env(LEF)"
}
puts "$::env(LEF): [llength [$master getMTerms]] pins as in the layout, size, site and obstructions as expected"
