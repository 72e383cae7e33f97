set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]

# Lane 1 sum macro turned to face away from channel A
set macro [$block findInst u_lane1.u_sum.u_ram]
set corner [$macro getBBox]
$macro setPlacementStatus PLACED
set x_min [$corner xMin]
set y_min [$corner yMin]
$macro setOrient R0
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + $x_min - [[$macro getBBox] xMin]}] [expr {$y + $y_min - [[$macro getBBox] yMin]}]
$macro setPlacementStatus FIRM

# A metadata pin on the north edge
set die [$block getDieArea]
place_pin -pin_name meta_valid -layer Metal2 -location [list 800.16 [expr {double([$die yMax]) / $per_micron}]] \
  -force_to_die_boundary

# One flop left off scan enable, and another off its chain. Spare flops are on no
# chain and their tie nets are dont_touch.
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
set flops [lsort $flops]
[[$block findInst [lindex $flops 0]] findITerm SCE] disconnect
[[$block findInst [lindex $flops 1]] findITerm SCD] disconnect

# A cell inside the halo of lane 0's sum macro
set box [[$block findInst u_lane0.u_sum.u_ram] getBBox]
set cell [$block findInst [lindex $flops 2]]
$cell setLocation [expr {[$box xMin] - 2 * $per_micron}] [expr {[$box yMin] + 20 * $per_micron}]

# A supply strap on TopMetal2 and signals allowed up to TopMetal1
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer TopMetal2] 100000 100000 104000 2000000 STRIPE
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
