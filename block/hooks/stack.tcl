# MACRO STACK
# From north to south: lane 0, channel A, lanes 1 and 2 back to back, channel B, lane 3.
# Each lane is one row, its 1024x32 macro west of its 1024x64 macro. The macros' pins
# are on their south edge in R0, so lane 1 is mirrored (MX) to face channel A. Lane 3
# faces the south region, since channel B cannot hold two lanes beside the readout's
# row buffer.
namespace eval stack {
  variable sum_master RM_IHPSG13_1P_1024x32_c2_bm_bist
  variable square_master RM_IHPSG13_1P_1024x64_c2_bm_bist
  variable orientation {0 R0 1 MX 2 R0 3 R0}
  variable channel_height 150.0   ;# room for capture, forwarding and hold cells of two lanes
  variable back_gap 3.78          ;# lanes 1 and 2, non-pin edges facing
  variable row_gap 9.6            ;# between the two macros of a lane
  variable halo_x [lindex $::env(MACRO_KEEPOUT) 0]   ;# corridor sides and between the two macros
  variable halo_y [lindex $::env(MACRO_KEEPOUT) 1]   ;# pin edges and the core's north edge
  variable site_width 0.48
  variable row_height 3.78

  proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }

  proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
  }

  proc core {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }

  proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "macro master $name is not loaded" }
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
  }

  # Lower-left corner of each lane's row, on the site and row grid.
  proc rows {} {
    variable sum_master
    variable square_master
    variable channel_height
    variable back_gap
    variable row_gap
    variable site_width
    variable row_height
    variable halo_y
    lassign [core] core_x0 core_y0 core_x1 core_y1
    lassign [master_size $sum_master] sum_width height
    lassign [master_size $square_master] square_width square_height
    if {$square_height != $height} { error "the two SRAM macros differ in height" }

    set row_width [expr {$sum_width + $row_gap + $square_width}]
    set x [expr {($core_x0 + $core_x1 - $row_width) / 2}]
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]

    set y(0) [expr {$core_y1 - $halo_y - $height}]
    set y(1) [expr {$y(0) - $channel_height - $height}]
    set y(2) [expr {$y(1) - $back_gap - $height}]
    set y(3) [expr {$y(2) - $channel_height - $height}]
    set found {}
    foreach lane {0 1 2 3} {
      set snapped [expr {$core_y0 + floor(($y($lane) - $core_y0) / $row_height) * $row_height}]
      dict set found $lane [list $x $snapped]
    }
    return $found
  }

  proc sum_x {row} {
    return [lindex $row 0]
  }

  # 416.64 um plus the gap is a whole number of sites, so this stays on the grid.
  proc square_x {row} {
    variable sum_master
    variable row_gap
    lassign [master_size $sum_master] sum_width
    return [expr {[lindex $row 0] + $sum_width + $row_gap}]
  }

  # Vertical spans in microns: channels A and B, the corridor beside lanes 1 and 2, the south
  # region below lane 3, and the band of the south region along lane 3's pin edge.
  proc regions {} {
    lassign [master_size $stack::sum_master] width height
    set rows [rows]
    lassign [core] core_x0 core_y0 core_x1 core_y1
    set top [dict create]
    foreach lane {0 1 2 3} { set bottom($lane) [lindex [dict get $rows $lane] 1] }
    dict set top channel_a [list [expr {$bottom(1) + $height}] $bottom(0)]
    dict set top channel_b [list [expr {$bottom(3) + $height}] $bottom(2)]
    dict set top middle [list $bottom(2) [expr {$bottom(1) + $height}]]
    dict set top south [list $core_y0 $bottom(3)]
    dict set top lane_3 [list [expr {$bottom(3) - $stack::channel_height}] $bottom(3)]
    return $top
  }

  # Each macro as {instance lane kind}, found by master and lane index.
  proc macros {} {
    variable sum_master
    variable square_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![[$inst getMaster] isBlock]} continue
      if {$master eq $sum_master} {
        set kind sum
      } elseif {$master eq $square_master} {
        set kind square
      } else {
        error "unexpected macro [$inst getName] ($master)"
      }
      if {![regexp {u_lane([0-3])\.} [$inst getName] -> lane]} {
        error "macro [$inst getName] carries no lane index"
      }
      if {[info exists seen($lane,$kind)]} { error "lane $lane has two $kind macros" }
      set seen($lane,$kind) 1
      lappend found [list $inst $lane $kind]
    }
    if {[llength $found] != 8} { error "found [llength $found] SRAM macros, expected eight" }
    return $found
  }
}
