# Usage: tclsh flow/tech/setup.tcl OUT_DIR MACRO...
# Writes OUT_DIR/tech.mk, OUT_DIR/layer_rc.tcl and OUT_DIR/layer_rc_CORNER.tcl from the
# installed platform and kit.

proc fail {message} {
  puts stderr "tech setup: $message"
  exit 1
}

proc read_table {path {columns_name ""}} {
  if {$columns_name ne ""} { upvar 1 $columns_name columns }
  set rows {}
  set handle [open $path]
  set header 1
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {$header} {
      set columns [split $line "\t"]
      set header 0
      continue
    }
    lappend rows [split $line "\t"]
  }
  close $handle
  return $rows
}

proc cell_names {path pattern} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match name} [regexp -all -inline -- $pattern $text] { lappend names $name }
  return [lsort -unique $names]
}

lassign $argv out_dir
set macros [lrange $argv 1 end]
set tech_dir [file dirname [info script]]
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# CORNERS
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
foreach {role corner} $corners {
  set path $platform_dir/lib/sg13g2_stdcell_$corner.lib
  if {![file exists $path]} { fail "missing $path" }
  set libs($role) [list $path]
}

# KIT CELLS
set liberty_cells {}
foreach {role corner} $corners {
  set names [cell_names [lindex $libs($role) 0] {\n *cell *\( *"?([A-Za-z0-9_]+)}]
  if {$liberty_cells eq ""} {
    set liberty_cells $names
  } elseif {$names ne $liberty_cells} {
    fail "the $role Liberty has other cells than the slow one"
  }
}
set lef_cells [cell_names $platform_dir/lef/sg13g2_stdcell.lef {\nMACRO +([A-Za-z0-9_]+)}]
if {[llength $liberty_cells] < 50} { fail "found only [llength $liberty_cells] cells in the Liberty files" }

proc require_cell {cell} {
  if {$cell ni $::liberty_cells || $cell ni $::lef_cells} { fail "$cell is not in the kit's Liberty and LEF" }
}

# DONT USE
set dont_use {}
foreach row [read_table $tech_dir/dont_use.tsv] {
  lassign $row pattern reason
  if {[string trim $reason] eq ""} { fail "$pattern has no reason in dont_use.tsv" }
  set matched [lsearch -all -inline -glob $liberty_cells $pattern]
  if {$matched eq ""} { fail "$pattern in dont_use.tsv matches no cell of the kit" }
  lappend dont_use {*}$matched
}

# CELL ROLES
foreach row [read_table $tech_dir/cells.tsv] {
  lassign $row role cell
  require_cell [lindex $cell 0]
  if {[lindex $cell 0] in $dont_use} { fail "[lindex $cell 0] has role $role but is on the don't-use list" }
  lappend roles($role) $cell
}
foreach role {clock_buffer clock_inverter clock_gate tie_high tie_low fill} {
  if {![info exists roles($role)]} { fail "cells.tsv names no $role cell" }
}
foreach cell $roles(fill) {
  if {[string match *decap* $cell]} { fail "$cell is a decap cell, which breaks M1.b as fill" }
}

# MACROS
# Views come from the kit's SRAM folder first. The platform's copy of the
# 1024x64 Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip
# that stops repair_design (RSZ-0169); the kit's own file has 0.064 pF.
proc macro_view {name pattern} {
  foreach folder [list $::sram_dir $::platform_dir] {
    set found [glob -nocomplain $folder/[string map [list NAME $name] $pattern]]
    if {$found ne ""} { return [lindex [lsort $found] 0] }
  }
  fail "no view $pattern for macro $name"
}
set macro_lefs {}
set macro_gds {}
foreach name $macros {
  lappend macro_lefs [macro_view $name lef/NAME.lef]
  lappend macro_gds [macro_view $name gds/NAME.gds]
  foreach {role corner} $macro_corners {
    lappend macro_libs($role) [macro_view $name lib/NAME_$corner.lib]
  }
}

# LAYER RC
# layer_rc.tcl sets each corner of CORNERS in flow/flow.mk by name, as ORFS defines
# them. A session that times one corner and defines none sources layer_rc_CORNER.tcl
# instead, because set_layer_rc -corner stops on a corner that the session lacks.
set handle [open [file dirname $tech_dir]/flow.mk]
if {![regexp -line {^export CORNERS = (.+)$} [read $handle] -> flow_corners]} { fail "flow/flow.mk sets no CORNERS" }
close $handle
set rc_rows [read_table $tech_dir/layer_rc.tsv rc_columns]
set rc_corners {}
foreach column [lrange $rc_columns 3 end] {
  if {![regexp {^capacitance_(\w+)$} $column -> corner]} { fail "layer_rc.tsv has a column $column" }
  lappend rc_corners $corner
}
foreach corner $flow_corners {
  if {$corner ni $rc_corners} { fail "layer_rc.tsv has no capacitance for the flow's corner $corner" }
}

proc rc_commands {rows column corner_option} {
  set commands {}
  foreach row $rows {
    lassign $row kind name resistance
    set capacitance [lindex $row $column]
    switch $kind {
      layer { lappend commands "set_layer_rc $corner_option-layer $name -resistance $resistance -capacitance $capacitance" }
      via { lappend commands "set_layer_rc $corner_option-via $name -resistance $resistance" }
      wire { lappend commands "set_wire_rc $corner_option-$name -resistance $resistance -capacitance $capacitance" }
      default { fail "unknown kind $kind in layer_rc.tsv" }
    }
  }
  return [join $commands \n]
}

file mkdir $out_dir
set flow_handle [open $out_dir/layer_rc.tcl w]
set column 3
foreach corner $rc_corners {
  if {$corner in $flow_corners} {
    puts $flow_handle [rc_commands $rc_rows $column "-corner $corner "]
  }
  set handle [open $out_dir/layer_rc_$corner.tcl w]
  puts $handle [rc_commands $rc_rows $column ""]
  close $handle
  incr column
}
close $flow_handle

# MAKE VARIABLES
set handle [open $out_dir/tech.mk w]
puts $handle "TECH_DONT_USE = [lsort -unique $dont_use]"
puts $handle "TECH_FILL_CELLS = $roles(fill)"
puts $handle "TECH_TIEHI = [lindex $roles(tie_high) 0]"
puts $handle "TECH_TIELO = [lindex $roles(tie_low) 0]"
puts $handle "TECH_CLOCK_BUFFERS = $roles(clock_buffer)"
puts $handle "TECH_CLOCK_CELLS = $roles(clock_buffer) $roles(clock_inverter) $roles(clock_gate)"
puts $handle "TECH_MACRO_LEFS = $macro_lefs"
puts $handle "TECH_MACRO_GDS = $macro_gds"
foreach {role corner} $corners {
  set upper [string toupper $role]
  puts $handle "TECH_${upper}_LIBS = $libs($role) $macro_libs($role)"
}
puts $handle "TECH_MACRO_TYP_LIBS = $macro_libs(typ)"
puts $handle "TECH_LAYER_RC = $out_dir/layer_rc.tcl"
close $handle
puts "tech setup: [llength [lsort -unique $dont_use]] cells kept out, [llength $macros] macros, written to $out_dir"
