# SRAM PINS
# Three kinds of SRAM pin miss at sign-off after the stock repair, each by what the
# extraction adds to the global-route estimate:
# - data inputs over the macros' slew limit of 0.595 ns at the slow corner, driven by
#   small gates near the pin (nor2 with a slow rising output), which the repair
#   neither sizes up nor buffers, since the net is short;
# - data inputs whose hold slack at the fast corner lost up to 0.15 ns (route-6);
# - outputs, whose load limit of 64 fF leaves little room for a long net.
# Each such pin gets a cell of its own beside it: a buffer for slew and load, a delay
# cell for hold. The SRAM paths have about 7 ns of setup slack.
source flow/hooks/netlist.tcl
set block [ord::get_db_block]
set slow [sta::find_scene slow]
# An SRAM address pin estimated at 0.479 ns extracted at 0.607 ns (route-11), so the
# target leaves 30% of the limit.
set slew_target [expr {0.5952 * 0.7}]
set hold_target 0.25
set load_target 38e-15

source flow/hooks/long_nets.tcl

# LONG NETS
# The layer table misses a long wire's capacitance by up to 35% (95th percentile of
# the nets over 300 um in route-20), because the wire's neighbours set it. A driver
# on a path near critical must be strong enough that this error moves the path by
# no more than LONG_NET_DELAY. It is sized up within its function, or given a buffer
# where its function has no size strong enough. The limits are derived in the flow notes.
long_nets::step first

# DESIGN RULES AGAIN
# The stock order repairs design rules ahead of timing, and timing repair can
# leave a net over its load limit. A last pass catches those. It must come before
# the cells below, since repair_design stops with EST-0104 after them.
estimate_parasitics -global_routing
report_worst_slack -min
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# HOLD AGAIN
# The placement and routes after the stock hold repair, and the pass above, move
# cells that the repair had timed: in route-16 the worst hold slack fell from the
# margin to -0.05 ns by the end of this stage, on scan paths of the row buffer.
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min

# LONG NETS AGAIN
# The hold repair above can have slowed a path into the long-net window, so the
# rule runs again on the slack that it left, and hold is repaired once more.
long_nets::step second
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min

# PORT DELAY CELLS
# Hold repair puts its delay cell at the driver, which for an input port is the
# port's buffer at the pin, so the delay cell drove the wire into the block. Each
# delay cell behind an input port goes next to the registers that it delays, and
# the port's buffer drives the wire. This comes after the last resizer command,
# since the moves are made in odb.
set moved [netlist::move_port_delay_cells]
puts "port delay cells moved to their loads: $moved"
report_worst_slack -min

# PINS
set additions {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      if {[get_property $pin slack_min] < $hold_target} {
        lappend additions [list $iterm sg13g2_dlygate4sd3_1 sram_pin_cell_[incr index]]
        puts [format "%s: hold slack %.3f ns" [get_full_name $pin] [get_property $pin slack_min]]
      } elseif {[get_property $pin slew_max] > $slew_target} {
        lappend additions [list $iterm sg13g2_buf_4 sram_pin_cell_[incr index]]
        puts [format "%s: slew %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
      }
    } elseif {[$iterm isOutputSignal]} {
      set load [[sta::find_net [get_full_name [get_nets -of_objects $pin]]] capacitance $slow max]
      if {$load > $load_target} {
        lappend additions [list $iterm sg13g2_buf_4 sram_pin_cell_[incr index]]
        puts [format "%s: load %.1f fF" [get_full_name $pin] [expr {$load * 1e15}]]
      }
    }
  }
}

# CELLS
netlist::insert_cells $additions
puts "[llength $additions] SRAM pins given a cell of their own"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
