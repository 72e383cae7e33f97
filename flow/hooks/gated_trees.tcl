namespace eval ::gated_trees {
  variable index 0

  # Clock pins below a net, through tree buffers, and the buffers passed.
  proc below {net} {
    set sinks {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend nets [[$inst findITerm X] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    return [list $sinks $buffers]
  }

  proc pin {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }

  proc position {object} {
    if {[string match *dbITerm* $object]} {
      set inst [$object getInst]
    } else {
      set inst $object
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Splits pins or cells into the fewest groups of at most eight, halving along
  # the longer side of their box so that every group stays compact.
  proc groups {objects} {
    set count [llength $objects]
    if {$count <= 8} { return [list $objects] }
    set rows {}
    foreach object $objects {
      lappend rows [list {*}[position $object] $object]
    }
    set xs [lmap row $rows { lindex $row 0 }]
    set ys [lmap row $rows { lindex $row 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set rows [lsort -integer -index $axis $rows]
    set needed [expr {($count + 7) / 8}]
    set first [expr {8 * (($needed + 1) / 2)}]
    if {$first >= $count} { set first [expr {($count + 1) / 2}] }
    set low [lmap row [lrange $rows 0 [expr {$first - 1}]] { lindex $row 2 }]
    set high [lmap row [lrange $rows $first end] { lindex $row 2 }]
    return [concat [groups $low] [groups $high]]
  }

  proc centre {objects} {
    set sum_x 0
    set sum_y 0
    foreach object $objects {
      lassign [position $object] x y
      incr sum_x $x
      incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $objects]}] [expr {$sum_y / [llength $objects]}]]
  }

  # One buffer ahead of each group of loads, on a net of its own.
  proc drive {loads master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set drivers {}
    foreach group [groups $loads] {
      variable index
      set name ${prefix}_[incr index]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      foreach load $group {
        if {[string match *dbInst* $load]} { set load [$load findITerm A] }
        $load disconnect
        $load connect $net
      }
      [$buffer findITerm X] connect $net
      lassign [centre $group] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend drivers $buffer
    }
    return $drivers
  }

  # True when the box of the objects holds part of a macro, so that a buffer at a
  # group's centre could fall on it and the wires to the group would run around it.
  proc spans_macro {objects} {
    set xs {}
    set ys {}
    foreach object $objects {
      lassign [position $object] x y
      lappend xs $x
      lappend ys $y
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        return 1
      }
    }
    return 0
  }

  proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    return $sinks
  }

  # Moves a clock gate to the middle of the sinks that it drives directly, before
  # the tree is built.
  proc place_with_sinks {gate} {
    set sinks [gate_sinks $gate]
    lassign [centre $sinks] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    return [list $x $y [llength $sinks]]
  }

  # Replaces the tree below a clock gate with leaves over compact groups of at most
  # eight sinks and as few levels above them as the fanout limit allows. The gate
  # drives one buffer.
  proc rebuild {gate prefix} {
    set output [[$gate findITerm GCLK] getNet]
    lassign [below $output] sinks buffers
    foreach buffer $buffers {
      set net [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    foreach sink [$output getITerms] {
      if {![$sink isOutputSignal]} { $sink disconnect }
    }
    set level [drive $sinks sg13g2_buf_4 ${prefix}_leaf]
    set leaves [llength $level]
    while {[llength $level] > 1} {
      set level [drive $level sg13g2_buf_8 ${prefix}_level]
    }
    set root [lindex $level 0]
    [$root findITerm A] connect $output
    return [list [llength $sinks] $leaves [llength $buffers]]
  }

  # Gives each leaf, a buffer that drives only registers and macros, the smallest
  # clock buffer whose sinks see no more than the given slew at the slow corner.
  # A leaf whose own input edge is slower than that, at the end of a long wire,
  # keeps its size, since a small buffer would add to the delay of a slow edge.
  proc size_leaves {masters slew_limit gate_cells} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set inner 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || $master in $gate_cells} { set inner 1 }
      }
      if {$inner} continue
      if {[get_property [pin [$inst findITerm A]] slew_max] > $slew_limit} continue
      set pins {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend pins [pin $iterm] }
      }
      lappend leaves [list $inst $pins]
    }

    set sizes [dict create]
    foreach leaf $leaves {
      lassign $leaf inst pins
      $inst swapMaster [[ord::get_db] findMaster [lindex $masters 0]]
      dict set sizes $inst 0
    }
    set over $leaves
    while {[llength $over]} {
      estimate_parasitics -placement
      set still {}
      foreach leaf $over {
        lassign $leaf inst pins
        set worst 0
        foreach pin $pins {
          set slew [get_property $pin slew_max]
          if {$slew > $worst} { set worst $slew }
        }
        set size [dict get $sizes $inst]
        if {$worst > $slew_limit && $size < [llength $masters] - 1} {
          incr size
          dict set sizes $inst $size
          $inst swapMaster [[ord::get_db] findMaster [lindex $masters $size]]
          lappend still $leaf
        }
      }
      set over $still
    }
    set counts [dict create]
    dict for {inst size} $sizes { dict incr counts [lindex $masters $size] }
    return $counts
  }

  proc median_arrival {gate} {
    set arrivals {}
    lassign [below [[$gate findITerm GCLK] getNet]] sinks
    foreach sink $sinks {
      lappend arrivals [get_property [pin $sink] arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  }

  # Moves a gate's clock input up the buffers that feed it while that brings the
  # middle of its registers' arrivals closer to the target. A shallow gated tree
  # then takes its clock from the point of the tree where it balances, not from
  # behind delay buffers.
  proc retap {gate target} {
    set clock [$gate findITerm CLK]
    set arrival [median_arrival $gate]
    set moves 0
    while {$arrival > $target} {
      set driver [[$clock getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$clock getNet]
      $clock disconnect
      $clock connect [$input getNet]
      estimate_parasitics -placement
      set earlier [median_arrival $gate]
      if {abs($earlier - $target) >= abs($arrival - $target)} {
        $clock disconnect
        $clock connect $net
        estimate_parasitics -placement
        break
      }
      set arrival $earlier
      incr moves
    }
    return [list $arrival $moves]
  }

  # Middle arrival of the registers that no clock gate drives.
  proc free_median {clock gate_cells} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set gated 0
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $gate_cells} {
          set gated 1
          break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
      }
      if {!$gated} { lappend arrivals [get_property $pin arrival_max_rise] }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  }

  # Late arrivals at the slow corner of a clock's register pins, earliest first.
  proc clock_arrivals {clock} {
    set found {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      lappend found [list [get_property $pin arrival_max_rise] $pin]
    }
    return [lsort -real -index 0 $found]
  }

  proc clock_input {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    return $input
  }

  # Earliest and latest register arrival below every tree buffer and gate, and its
  # depth from the root.
  proc subtree_arrivals {clock} {
    set ranges [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
      set arrival [get_property $pin arrival_max_rise]
      set net [[sta::sta_to_db_pin $pin] getNet]
      set path {}
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [clock_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        lappend path $inst
        set net [$input getNet]
      }
      set depth [llength $path]
      foreach inst $path {
        if {[dict exists $ranges $inst]} {
          lassign [dict get $ranges $inst] earliest last level
          dict set ranges $inst [list [expr {min($earliest, $arrival)}] [expr {max($last, $arrival)}] $level]
        } else {
          dict set ranges $inst [list $arrival $arrival $depth]
        }
        incr depth -1
      }
    }
    return $ranges
  }

  # Clock inputs of the highest subtrees whose registers start more than the window
  # before the latest sink and end at least a step inside it. A buffer ahead of
  # each delays the whole subtree once.
  proc early_subtrees {clock window step} {
    set arrivals [clock_arrivals $clock]
    set latest [lindex $arrivals end 0]
    set floor [expr {$latest - $window}]
    set ranges [subtree_arrivals $clock]
    set candidates {}
    dict for {inst range} $ranges {
      lassign $range earliest last level
      if {$earliest >= $floor || $last + $step > $latest} continue
      lappend candidates [list $level $inst]
    }
    set chosen [dict create]
    set inputs {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      set inst [lindex $candidate 1]
      set input [clock_input $inst]
      set above [[$input getNet] getFirstOutput]
      set covered 0
      while {$above ne "NULL"} {
        set parent [$above getInst]
        if {[dict exists $chosen $parent]} {
          set covered 1
          break
        }
        set parent_input [clock_input $parent]
        if {$parent_input eq "NULL" || [$parent_input getNet] eq "NULL"} break
        set above [[$parent_input getNet] getFirstOutput]
      }
      if {$covered} continue
      dict set chosen $inst 1
      lassign [dict get $ranges $inst] earliest last
      puts [format "%s: registers from %.3f to %.3f ns, a buffer ahead" [$inst getName] $earliest $last]
      lappend inputs $input
    }
    return $inputs
  }
}
