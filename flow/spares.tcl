namespace eval ::spares {
  proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  # Standard cells with an input, which leaves out ties, fill and antenna cells,
  # and are not spares.
  proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} { return 0 }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { return 1 }
    }
    return 0
  }

  proc is_tie_net {net} {
    return [regexp {^spare_[0-9]+_(low|high)_[0-9]+$} [$net getName]]
  }

  # A spare is free while none of its outputs is on a net.
  proc is_free {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
  }

  # The free spare of a master nearest to a point in microns, by Manhattan distance.
  proc nearest {master x y} {
    set found NULL
    set best 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match spare_* [$inst getName]]} continue
      if {[[$inst getMaster] getName] ne $master || ![is_free $inst]} continue
      lassign [centre $inst] cell_x cell_y
      set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      if {$found eq "NULL" || $distance < $best} {
        set found $inst
        set best $distance
      }
    }
    if {$found eq "NULL"} { error "no free spare $master is left" }
    return $found
  }

  # Takes an input pin of a spare off its tie net, so that it can be connected.
  # odb refuses to connect or disconnect a pin of a dont_touch cell (ODB-0369,
  # ODB-0370) or net (ODB-0372), so the cell loses dont_touch here for good and
  # its tie net only while the pin is taken off.
  proc free {inst pin} {
    if {![string match spare_* [$inst getName]]} { error "[$inst getName] is not a spare" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![is_tie_net $net]} {
      error "[$inst getName]/$pin is on [$net getName], not on a spare tie net"
    }
    $inst setDoNotTouch 0
    if {$net eq "NULL"} return
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
    return $iterm
  }

  # The leaf net of a clock nearest to a point, among those with fewer than eight
  # loads, which the kit's fanout limit of 8 leaves room on. The clock is followed
  # from its port through buffers and inverters only, because a leaf behind a clock
  # gate stops with the gate's enable.
  proc nearest_leaf {port x y} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set found NULL
    set best 0
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set sinks {}
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isBlock] && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        } else {
          lappend sinks $inst
        }
      }
      if {[llength $sinks] == 0 || $loads >= 8} continue
      foreach inst $sinks {
        lassign [centre $inst] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$found eq "NULL" || $distance < $best} {
          set found $net
          set best $distance
        }
      }
    }
    if {$found eq "NULL"} { error "clock $port has no leaf with room for a sink" }
    return $found
  }
}
