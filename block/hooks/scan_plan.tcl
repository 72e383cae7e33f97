# SCAN PLAN
# Chains 0 to 6 hold the clk domain, balanced in length, and chain 7 holds the pclk domain.
namespace eval scan_plan {
  variable domains {clk {0 1 2 3 4 5 6} pclk {7}}
  variable band_height 40.0   ;# microns, height of one serpentine pass

  # Scan flops clocked from a port, through clock gates, buffers and inverters.
  proc domain_flops {block port} {
    set flops {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "CLK"} {
          lappend flops $inst
        } elseif {[regexp {^sg13g2_(slgcp|buf|inv)_} $master] && $pin in {CLK A}} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return $flops
  }

  # A chain must not end on the first stage of a synchronizer, whose output is
  # metastable, nor on a flop whose Q already drives a port.
  proc can_end_chain {flop} {
    if {[regexp {sync[a-z_]*\.stage1(\[|\$|$)} [$flop getName]]} { return 0 }
    return [expr {[llength [[[$flop findITerm Q] getNet] getBTerms]] == 0}]
  }

  # Serpentine order: bands from south to north, west to east and back.
  proc order {flops} {
    variable band_height
    set per_micron [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set band [expr {int($y / ($band_height * $per_micron))}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
    return $ordered
  }

  # Chain number to its ordered flops.
  proc chains {block} {
    variable domains
    set chains [dict create]
    set assigned 0
    foreach {clock numbers} $domains {
      set flops [order [domain_flops $block $clock]]
      set count [llength $numbers]
      set total [llength $flops]
      set start 0
      foreach number $numbers {
        set end [expr {($total * ([lsearch $numbers $number] + 1)) / $count}]
        set chain [lrange $flops $start [expr {$end - 1}]]
        set index [expr {[llength $chain] - 1}]
        while {$index >= 0 && ![can_end_chain [lindex $chain $index]]} {
          incr index -1
        }
        if {$index < 0} { error "chain $number has no flop that can end it" }
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        dict set chains $number $chain
        set start $end
      }
      incr assigned $total
    }

    set all 0
    foreach inst [$block getInsts] {
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr all }
    }
    if {$assigned != $all} {
      error "$assigned of $all scan flops are clocked from clk or pclk"
    }
    return $chains
  }
}
