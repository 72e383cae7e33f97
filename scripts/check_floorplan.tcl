read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set per_micron [$block getDbUnitsPerMicron]

# A faulty copy of the design, to show that each check can fail.
if {[info exists ::env(FAULTS)]} {
  source $::env(FAULTS)
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc note {message} {
  puts "     $message"
}

proc microns {dbu} {
  return [expr {double($dbu) / $::per_micron}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# FLOW SETTINGS
set config_files [list flow/flow.mk $::env(BLOCK)/config.mk]
set config ""
foreach path $config_files {
  set handle [open $path]
  append config [read $handle]
  close $handle
}
proc setting {name} {
  if {![regexp -line "^export $name = (.*)\$" $::config -> value]} {
    fail "neither [join $::config_files { nor }] sets $name"
    return ""
  }
  return [string trim $value]
}
lassign [setting MACRO_KEEPOUT] halo_x halo_y
set halo_x [expr {round($halo_x * $per_micron)}]
set halo_y [expr {round($halo_y * $per_micron)}]

# OUTLINE
# Height over width of about 1.6, for the die and for the core.
set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
foreach {name box} [list die $die core $core] {
  lassign $box x0 y0 x1 y1
  set ratio [expr {double($y1 - $y0) / ($x1 - $x0)}]
  note [format "%s %.2f um x %.2f um, height over width %.3f" $name [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] $ratio]
  if {abs($ratio - 1.6) > 0.03} { fail "$name outline is $ratio:1, not 1.6:1" }
}

# UTILIZATION
# Standard-cell and macro area over core area. The outline was set for 53% at the
# first floorplan. Placement adds ties and buffers, and above 60% the lane channels
# lose the room that the SRAM hold cells need.
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
note [format "utilization %.1f%%: cells %.4f mm2, macros %.4f mm2, core %.4f mm2" \
  $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}]]
if {$utilization < 50.0 || $utilization > 60.0} {
  fail [format "utilization %.1f%% lies outside 50%% to 60%%" $utilization]
}

# MACRO STACK
# Lane 0 in the north to lane 3 in the south, the 1024x32 macro west of the 1024x64
# macro in each row, pins facing channel A (lanes 0 and 1), channel B (lane 2) and
# the south region (lane 3).
set orientation {0 R0 1 MX 2 R0 3 R0}
set masters {sum RM_IHPSG13_1P_1024x32_c2_bm_bist square RM_IHPSG13_1P_1024x64_c2_bm_bist}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {^u_lane([0-3])\.u_(sum|square)\.u_ram$} $name -> lane kind]} {
    fail "macro $name is not a lane SRAM"
    continue
  }
  set box [box_list [$inst getBBox]]
  set place($lane,$kind) $box
  if {[[$inst getMaster] getName] ne [dict get $masters $kind]} {
    fail "$name is a [[$inst getMaster] getName]"
  }
  if {[$inst getOrient] ne [dict get $orientation $lane]} {
    fail "$name has orientation [$inst getOrient], not [dict get $orientation $lane]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "$name lies outside the core"
  }
  if {$x0 % $grid || $y0 % $grid} { fail "$name is off the manufacturing grid" }
}
if {[llength $macros] != 8} { fail "[llength $macros] macros, expected eight" }

for {set lane 0} {$lane < 4} {incr lane} {
  if {![info exists place($lane,sum)] || ![info exists place($lane,square)]} {
    fail "lane $lane lacks a macro"
    continue
  }
  lassign $place($lane,sum) sum_x0 sum_y0 sum_x1
  lassign $place($lane,square) square_x0 square_y0 square_x1 top($lane)
  if {$sum_y0 != $square_y0} { fail "the macros of lane $lane are not in one row" }
  if {$sum_x1 > $square_x0} { fail "the 1024x32 macro of lane $lane is not west of its 1024x64 macro" }
  set bottom($lane) $sum_y0
  set west($lane) $sum_x0
  set east($lane) $square_x1
}

if {[array size bottom] == 4} {
  for {set lane 1} {$lane < 4} {incr lane} {
    if {$top($lane) > $bottom([expr {$lane - 1}])} { fail "lane $lane is not south of lane [expr {$lane - 1}]" }
  }
  foreach {channel north south} {A 0 1 B 2 3} {
    set height [microns [expr {$bottom($north) - $top($south)}]]
    note [format "channel %s %.1f um high" $channel $height]
    if {$height < 140.0 || $height > 160.0} { fail "channel $channel is $height um high, not about 150 um" }
  }
  set back_gap [expr {$bottom(1) - $top(2)}]
  if {$back_gap < 0 || $back_gap > 2 * $halo_y} { fail "lanes 1 and 2 do not stand back to back" }
  set west_corridor [microns [expr {$west(0) - $core_x0}]]
  set east_corridor [microns [expr {$core_x1 - $east(0)}]]
  note [format "corridors %.1f um west, %.1f um east" $west_corridor $east_corridor]
  if {abs($west_corridor - $east_corridor) > 1.0} { fail "the macro stack is not centered" }
  if {$top(0) < $core_y1 - 2 * $halo_y} { fail "the macro stack does not reach the north edge of the core" }
  set stack [list $west(0) $bottom(3) $east(0) $top(0)]
}

# KEEP-OUTS
# A hard blockage and no row within the halo of every macro, and no cell placed there.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blockages [box_list [$blockage getBBox]] }
}
set halos {}
foreach inst $macros {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set halo [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  lappend halos [list [$inst getName] $halo]
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 <= [lindex $halo 0] && $by0 <= [lindex $halo 1] && $bx1 >= [lindex $halo 2] && $by1 >= [lindex $halo 3]} {
      set covered 1
    }
  }
  if {!$covered} { fail "no placement blockage covers the halo of [$inst getName]" }
}
set crossing_rows 0
foreach row [$block getRows] {
  set box [box_list [$row getBBox]]
  foreach halo $halos {
    if {[overlaps $box [lindex $halo 1]]} {
      if {[incr crossing_rows] <= 5} { fail "row [$row getName] runs into the halo of [lindex $halo 0]" }
    }
  }
}
set intruders 0
foreach inst $cells {
  set box [box_list [$inst getBBox]]
  foreach halo $halos {
    if {[overlaps $box [lindex $halo 1]]} {
      if {[incr intruders] <= 5} { fail "[$inst getName] lies in the halo of [lindex $halo 0]" }
    }
  }
}
note "[llength $halos] macro halos of [microns $halo_x] um x [microns $halo_y] um, $crossing_rows rows and $intruders cells inside"

# PINS
# Edge and span of each interface. Spans count from the die's southwest corner.
lassign $die die_x0 die_y0 die_x1 die_y1
set corner_span [expr {500 * $per_micron}]
set pin_rules {
  spec_*     west middle
  meta_*     west south
  readout_*  east south
  apb_*      south corner
  clk        south corner
  pclk       south corner
  rst_n      south corner
  presetn    south corner
  test_mode  south test
  scan_en    south test
  scan_in*   south test
  scan_out*  south test
}
set last_corner_x $die_x0
set first_test_x $die_x1
set signal_levels {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend signal_levels [[$tech findLayer $layer] getRoutingLevel]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail "supply pin $name on [[$box getTechLayer] getName]" }
    }
    continue
  }
  if {[llength $boxes] != 1} {
    fail "port $name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  if {[[$box getTechLayer] getRoutingLevel] ni $signal_levels} {
    fail "port $name is on [[$box getTechLayer] getName]"
  }
  lassign [box_list $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x0 == $die_x0} {
    set edge west
  } elseif {$x1 == $die_x1} {
    set edge east
  } elseif {$y0 == $die_y0} {
    set edge south
  } elseif {$y1 == $die_y1} {
    set edge north
  } else {
    set edge inside
  }
  set rule ""
  foreach {pattern side span} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $side $span]
      break
    }
  }
  if {$rule eq ""} {
    fail "port $name belongs to no interface"
    continue
  }
  lassign $rule side span
  if {$edge ne $side} {
    fail "port $name is on the $edge edge, not the $side edge"
    continue
  }
  switch $span {
    middle {
      if {[info exists stack] && ($y < $bottom(2) || $y > $top(1))} {
        fail "port $name is not beside the corridor between channels A and B"
      }
    }
    south {
      if {[info exists stack] && $y > $bottom(3)} { fail "port $name is not beside the south region" }
    }
    corner {
      if {$x - $die_x0 > $corner_span} { fail "port $name is more than 500 um from the southwest corner" }
      set last_corner_x [expr {max($last_corner_x, $x)}]
    }
    test {
      set first_test_x [expr {min($first_test_x, $x)}]
    }
  }
  incr sides($edge)
}
if {$first_test_x <= $last_corner_x} { fail "test ports are not east of the APB, clock and reset ports" }
note "ports: [array get sides]"

# SCAN
# Every flop is a scan flop on one of eight chains. Chains 0 to 6 hold the clk
# domain, balanced in length, and chain 7 the pclk domain. No chain ends on the
# first stage of a synchronizer. Spare flops are left out: their inputs are tied
# until a change takes them.
proc passes_data {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Input pins and output ports that a net reaches through buffers.
proc net_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[passes_data $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc clock_domain {port} {
  set found {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [$inst getName]
      } elseif {[regexp {^sg13g2_(slgcp|buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_(df|dl|sdl)} $master]} {
    if {[incr plain_flops] <= 5} { fail "[$inst getName] is a $master, not a scan flop" }
  }
}
note "[llength $scan_flops] scan flops, $plain_flops other flops or latches"

set enabled {}
foreach load [net_loads [[$block findBTerm scan_en] getNet]] {
  if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SCE"} {
    dict set enabled [[$load getInst] getName] 1
  }
}
set unenabled 0
foreach inst $scan_flops {
  if {![dict exists $enabled [$inst getName]]} {
    if {[incr unenabled] <= 5} { fail "[$inst getName]/SCE is not driven by scan_en" }
  }
}

foreach clock {clk pclk} {
  foreach name [clock_domain $clock] { set domain($name) $clock }
}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected_clock [expr {$chain < 7 ? "clk" : "pclk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "port scan_in\[$chain\] does not exist"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while 1 {
    set loads [net_loads $net]
    set next {}
    set ends 0
    foreach load $loads {
      if {[string match *BTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} { incr ends }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] == 0 && $ends == 1 && $length > 0} break
    if {[llength $next] != 1} {
      fail "chain $chain branches or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      set length -1
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      fail "[$flop getName] is on chains [dict get $on_chain [$flop getName]] and $chain"
      set length -1
      break
    }
    dict set on_chain [$flop getName] $chain
    set clock [expr {[info exists domain([$flop getName])] ? $domain([$flop getName]) : "none"}]
    if {$clock ne $expected_clock} {
      fail "[$flop getName] on chain $chain is clocked by $clock, not $expected_clock"
    }
    incr length
    set last $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {$length > 0} {
    if {[regexp {sync[a-z_]*\.stage1(\[|\$|$)} [$last getName]]} {
      fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
    }
    note "chain $chain: $length flops on $expected_clock"
    if {$chain < 7} { lappend lengths $length }
  }
}
if {[dict size $on_chain] != [llength $scan_flops]} {
  fail "[dict size $on_chain] of [llength $scan_flops] scan flops are on a chain"
}
if {[llength $lengths] == 7} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > max(1, $longest / 100)} {
    fail "clk chains are not balanced ($shortest to $longest flops)"
  }
}

# ROUTING LAYERS
# Signals on Metal1 to Metal5, the grid on Metal1, Metal5 and TopMetal1, and nothing on TopMetal2.
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
foreach {name level} [list minimum [$block getMinRoutingLayer] maximum [$block getMaxRoutingLayer]] {
  if {$level < 1 || $level > $top_signal} {
    fail "the $name signal layer is [[$tech findRoutingLayer $level] getName]"
  }
}
if {[setting MAX_ROUTING_LAYER] ne "Metal5"} { fail "the flow routes signals up to [setting MAX_ROUTING_LAYER]" }
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
      if {$layer eq ""} continue
      dict incr supply_layers $layer
      if {$layer ni {Metal1 Metal5 TopMetal1}} { fail "supply wire of [$net getName] on $layer" }
      if {$layer eq "Metal5" && [$shape getWireShapeType] eq "STRIPE" && [info exists stack]} {
        lassign $stack sx0 sy0 sx1 sy1
        if {[$shape yMin] < $sy0 - $halo_y || [$shape yMax] > $sy1 + $halo_y} {
          fail "Metal5 supply wire of [$net getName] outside the macro stack"
        }
      }
    }
  }
}
note "supply wires by layer: $supply_layers"
set decoder [odb::dbWireDecoder]
set wired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
note "$wired nets with signal wiring"

# RESULT
if {$failures} {
  puts "check-floorplan: $failures failures"
  exit 1
}
puts "check-floorplan: floorplan, pins, scan and layers as planned"
