if {![info exists ::env(SPARE_CLUSTERS)] || $::env(SPARE_CLUSTERS) == 0} return
source flow/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE KINDS
set kinds {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] master count
  if {[[ord::get_db] findMaster $master] eq "NULL"} { error "spare cell $master is not in the library" }
  lappend kinds $master $count
}
lassign $::env(SPARE_TIE_CELLS) low_master low_port high_master high_port

# REGIONS
# Each region is named by the prefixes of its registers' hierarchical names.
set regions {}
foreach entry $::env(SPARE_REGIONS) {
  lassign [split $entry :] region prefixes
  lappend regions $region
  foreach prefix [split $prefixes ,] { dict set region_of $prefix $region }
}
if {$::env(SPARE_CLUSTERS) < [llength $regions]} {
  error "SPARE_CLUSTERS ($::env(SPARE_CLUSTERS)) gives fewer clusters than the [llength $regions] regions"
}

# REGION MAP
# Combinational cells have flat names, so they take the region of their tile. A tile
# of 40 um takes the region that holds most of its registers, and a tile without
# registers that of the nearest tile with some.
set tile [expr {40 * $dbu}]
set core [$block getCoreArea]
set columns [expr {([$core dx] + $tile - 1) / $tile}]
set tile_rows [expr {([$core dy] + $tile - 1) / $tile}]
proc tile_of {inst core tile} {
  lassign [$inst getLocation] x y
  return [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
}

set logic {}
set votes [dict create]
foreach inst [$block getInsts] {
  if {![spares::is_logic $inst]} continue
  lappend logic $inst
  if {[$inst findITerm CLK] eq "NULL"} continue
  if {![regexp {^([^.]+)\.} [$inst getName] -> prefix] || ![dict exists $region_of $prefix]} continue
  dict lappend votes [tile_of $inst $core $tile] [dict get $region_of $prefix]
}

set map [dict create]
dict for {key names} $votes {
  set best ""
  set best_count 0
  foreach region $regions {
    set count [llength [lsearch -all -exact $names $region]]
    if {$count > $best_count} {
      set best $region
      set best_count $count
    }
  }
  dict set map $key $best
}
set frontier [dict keys $map]
while {[llength $frontier]} {
  set next {}
  foreach key $frontier {
    lassign $key column row
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set neighbour [list [expr {$column + $dx}] [expr {$row + $dy}]]
      lassign $neighbour i j
      if {$i < 0 || $j < 0 || $i >= $columns || $j >= $tile_rows || [dict exists $map $neighbour]} continue
      dict set map $neighbour [dict get $map $key]
      lappend next $neighbour
    }
  }
  set frontier $next
}

# CELLS BY REGION
# A register keeps the region of its own name.
foreach region $regions { set members($region) {} }
foreach inst $logic {
  set region [dict get $map [tile_of $inst $core $tile]]
  if {[regexp {^([^.]+)\.} [$inst getName] -> prefix] && [dict exists $region_of $prefix]} {
    set region [dict get $region_of $prefix]
  }
  lappend members($region) $inst
}

# CLUSTERS BY REGION
# Every region gets one cluster, and each further cluster goes to the region with
# the most cells per cluster.
foreach region $regions { set clusters($region) 1 }
for {set placed [llength $regions]} {$placed < $::env(SPARE_CLUSTERS)} {incr placed} {
  set best ""
  foreach region $regions {
    set share [expr {double([llength $members($region)]) / $clusters($region)}]
    if {$best eq "" || $share > $best_share} {
      set best $region
      set best_share $share
    }
  }
  incr clusters($best)
}

# CLUSTER POINTS
# k-means on the region's cell positions, started from cells evenly spaced along
# the longer side of the region. Each centre then moves onto the nearest cell of
# its region, so that a cluster never starts on a macro or between two groups.
proc cluster_points {cells count} {
  set points {}
  foreach inst $cells {
    lappend points [list {*}[spares::centre $inst] $inst]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 0 1]
  }

  for {set round 0} {$round < 10} {incr round} {
    for {set k 0} {$k < $count} {incr k} {
      set sum_x($k) 0.0
      set sum_y($k) 0.0
      set size($k) 0
    }
    foreach point $points {
      lassign $point x y
      set nearest 0
      set best {}
      set k 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $k
        }
        incr k
      }
      set sum_x($nearest) [expr {$sum_x($nearest) + $x}]
      set sum_y($nearest) [expr {$sum_y($nearest) + $y}]
      incr size($nearest)
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      if {$size($k) == 0} {
        lappend moved [lindex $centres $k]
      } else {
        lappend moved [list [expr {$sum_x($k) / $size($k)}] [expr {$sum_y($k) / $size($k)}]]
      }
    }
    set centres $moved
  }

  set found {}
  foreach centre $centres {
    lassign $centre cx cy
    set best {}
    foreach point $points {
      lassign $point x y inst
      set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $inst
      }
    }
    lappend found [$nearest getLocation]
  }
  return $found
}

# SPARE CELLS
# Outputs stay open. Active-low inputs (RESET_B) are tied high and every other
# input low, at most eight pins on each tie cell because of the Liberty fanout limit.
# The flops' clock pins are tied too, so the tree never sees them.
proc tie_pins {block cluster pins master port level} {
  set created {}
  set index 0
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${cluster}_[regsub {^sg13g2_} $master ""]_$index]
    set net [odb::dbNet_create $block spare_${cluster}_${level}_$index]
    [$tie findITerm $port] connect $net
    foreach iterm [lrange $pins $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    incr index
    lappend created $tie
  }
  return $created
}

set cluster 0
set area 0.0
set cell_count 0
foreach region $regions {
  set points [cluster_points $members($region) $clusters($region)]
  foreach point $points {
    lassign $point x y
    set cells {}
    set low {}
    set high {}
    foreach {master count} $kinds {
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
          spare_${cluster}_[regsub {^sg13g2_} $master ""]_$n]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[regexp {_[BN]$} [[$iterm getMTerm] getName]]} {
            lappend high $iterm
          } else {
            lappend low $iterm
          }
        }
      }
    }
    lappend cells {*}[tie_pins $block $cluster $low $low_master $low_port low]
    lappend cells {*}[tie_pins $block $cluster $high $high_master $high_port high]
    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set box [$inst getBBox]
      set area [expr {$area + [spares::microns [$box getDX]] * [spares::microns [$box getDY]]}]
    }
    incr cell_count [llength $cells]
    puts [format "spare cluster %d in %s at (%.1f, %.1f), %d cells" $cluster $region \
      [spares::microns $x] [spares::microns $y] [llength $cells]]
    incr cluster
  }
  puts [format "spares in %s: %d clusters among %d cells" $region $clusters($region) [llength $members($region)]]
}

# DONT TOUCH
# Set last, because global_connect skips a dont_touch cell (ODB-0383) and odb refuses
# to connect a pin of one (ODB-0369). Flops get none, since the tree builder stops
# on a dont_touch flop (ODB-0370).
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[spares::is_tie_net $net]} { $net setDoNotTouch 1 }
}
puts [format "spares: %d clusters, %d cells, %.0f um2" $cluster $cell_count $area]
