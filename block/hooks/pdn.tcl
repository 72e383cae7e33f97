# Sizing, for a block of 150 mW at 1.2 V (125 mA a net). The SRAMs take 75 mW at
# 103 MHz with a read or write every cycle (118 and 62 uW/MHz at typical, from
# their datasheets), and the 32,000 cells are estimated at 60 mW.
#
# - Metal1 rails (0.44 um, 0.31 ohm/um) under cells at full density carry
#   0.29 uA/um. Fed from both sides every 75.6 um, they drop j*r*P^2/8 = 0.06 mV.
# - Each rail meets a strap of its net every 75.6 um, so a via stack carries
#   22 uA, against 0.4 mA for a single cut of Via1 to Via4.
# - TopMetal1 straps 4 um wide (0.005 ohm/um), VDD and VSS each every 75.6 um,
#   21 pairs. Fed from TopMetal2 every 150 um or less, a strap drops under
#   0.1 mV. Fed only at both ends, each strap carries 6 mA and drops
#   I*R/8 = 10 mV (0.9%), and 1.5 mA/um stays far under the 15 mA/um limit.
#   Straps stay under 5 um wide, so the wide-metal spacing of 5 um never applies.
# - An SRAM draws at most 11.4 mA (1024x64 at the fast corner). Its Metal4
#   supply pins meet seven Metal5 straps of each net, 4 um wide (8 mA each),
#   which carry it no further than half a strap pitch to TopMetal1.
# The static drop is then set by the via stacks and stays near 1 mV, against
# the 36 mV (3%) limit, which leaves the rest to the chip's own grid.

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails reach the TopMetal1 straps by via stacks. Metal5 is horizontal
# like the rails, so it is left to signals outside the macro stack. The straps
# are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -spacing 33.8 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Some VDD! pins end 39 um from the pin edge, in the macro's periphery. VDD
# straps 20 um from the bottom and 308 um up cross that band in R0 and in MX.
# The grid's halo stops 0.56 um short of the keep-out in y. At the full keep-out its
# edge falls on the middle of the Metal1 rail beside it, which then gets no via
# stack under the macro row and is fed from its ends, 1.2 mm apart.
lassign $::env(MACRO_KEEPOUT) keepout_x keepout_y
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} \
  -halo [list $keepout_x [expr {$keepout_y - 0.56}]] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 48.0 -spacing 20.0 -offset 20.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
