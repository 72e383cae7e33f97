read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc role {master} {
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return buffer }
  if {[regexp {^sg13g2_s?lgcp} $master]} { return gate }
  if {[string match sg13g2_antenna* $master]} { return diode }
  return sink
}

proc output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# Names are printed as the timer prints them, without escapes.
proc name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# CLOCK NETWORKS
# Each item is a clock net, the clock that it carries (port or gate), the port
# and the level of its driver below that clock.
set seen [dict create]
foreach port $::env(CLOCKS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock port $port has no net" }
  set queue [list [list [$bterm getNet] $port $port 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net clock root level
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set kind [role $master]
      set out [output $inst]
      set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($micron) / $micron}]
      if {$kind eq "diode"} continue
      if {$kind eq "sink"} {
        set pin [expr {$out eq "NULL" ? "" : [[$out getMTerm] getName]}]
        puts [join [list SINK [name $inst] $master $clock $root $pin] \t]
        continue
      }
      # A cell with no output net is a dummy load of the tree builder.
      if {$out eq "NULL"} {
        puts [join [list CELL [name $inst] $master $clock $root [expr {$level + 1}] 1 $area ""] \t]
        continue
      }
      set leaf 1
      foreach load [[$out getNet] getITerms] {
        if {[$load isInputSignal] && [role [[[$load getInst] getMaster] getName]] in {buffer gate}} { set leaf 0 }
      }
      puts [join [list CELL [name $inst] $master $clock $root [expr {$level + 1}] $leaf $area [[$out getMTerm] getName]] \t]
      if {$kind eq "gate"} {
        lappend queue [list [$out getNet] [name $inst] $root 0]
      } else {
        lappend queue [list [$out getNet] $clock $root [expr {$level + 1}]]
      }
    }
  }
}
puts DONE
