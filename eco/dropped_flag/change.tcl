source flow/spares.tcl
set block [ord::get_db_block]

namespace eval ::dropped_flag {
  proc escaped {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  }

  proc net {name} {
    set net [[ord::get_db_block] findNet [escaped $name]]
    if {$net eq "NULL"} { error "the base has no net $name" }
    return $net
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no driving cell"
  }

  proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr count }
    }
    return $count
  }

  # A net of the base, checked by the master of its driver and the nets on the
  # driver's pins, because the change holds only on the release 1.2 database.
  proc base_net {name master pins} {
    set net [net $name]
    set inst [[driver $net] getInst]
    if {[[$inst getMaster] getName] ne $master} {
      error "$name is driven by [[$inst getMaster] getName], not $master"
    }
    foreach {pin expected} $pins {
      set found [[$inst findITerm $pin] getNet]
      if {$found eq "NULL" || [$found getName] ne [escaped $expected]} {
        error "$name: [$inst getName]/$pin is not on $expected"
      }
    }
    return $net
  }

  proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    return $iterm
  }

  # Moves a pin from its net to another.
  proc move {iterm net} {
    $iterm disconnect
    $iterm connect $net
  }

  # A free spare of a master nearest to a cell, with its inputs taken off their ties.
  proc spare {master near inputs} {
    set inst [spares::nearest $master {*}[spares::centre $near]]
    foreach pin $inputs { spares::free $inst $pin }
    return $inst
  }

  proc output {inst pin name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [pin_of $inst $pin] connect $net
    return $net
  }

  # A spare gate near a cell, with its inputs on the nets given and its output on a new net.
  proc gate {master near inputs output name} {
    set inst [spare $master $near [dict keys $inputs]]
    dict for {pin net} $inputs { [pin_of $inst $pin] connect $net }
    return [output $inst $output $name]
  }

  # The net on a pin of the cells matching a pattern nearest to a point, among nets with
  # room for another load under the kit's fanout limit of 8. Spares are left out.
  proc nearest_net {pattern pin x y} {
    set found NULL
    set best 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match $pattern [$inst getName]] || [string match spare_* [$inst getName]]} continue
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [loads [$iterm getNet]] >= 8} continue
      lassign [spares::centre $inst] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$found eq "NULL" || $distance < $best} {
        set found [$iterm getNet]
        set best $distance
      }
    }
    if {$found eq "NULL"} { error "no $pin net of $pattern has room for another load" }
    return $found
  }

  proc sinks_of {net} {
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops [$iterm getInst]
      }
    }
    return $flops
  }

  # The scan chain that a flop is on, found by following scan data forward through
  # buffer and delay cell trees to a scan_out port.
  proc chain_of {flop} {
    set visited [dict create]
    for {set step 0} {$step < 100000} {incr step} {
      set nets [list [[pin_of $flop Q] getNet]]
      set next NULL
      while {[llength $nets] && $next eq "NULL"} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
          if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} { return $chain }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next $inst
            break
          }
          if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
          }
        }
      }
      if {$next eq "NULL"} { error "no scan path from [$flop getName] to a scan_out port" }
      if {[dict exists $visited [$next getName]]} { error "the scan path from [$flop getName] runs in a loop" }
      dict set visited [$next getName] 1
      set flop $next
    }
    error "the scan path from [$flop getName] does not end"
  }
}

# BASE NETS
set events_other [dropped_flag::base_net _21584_ sg13g2_nor4_1 \
  {A count_event[7] B count_event[1] C count_event[2] D count_event[3]}]
set event_range [dropped_flag::net count_event[4]]
set event_full [dropped_flag::net count_event[5]]
set event_flushed [dropped_flag::net count_event[6]]
dropped_flag::base_net _15247_ sg13g2_inv_1 {A request_wdata[2]}
dropped_flag::base_net _15287_ sg13g2_inv_1 {A _15285_}
set counter_clear [dropped_flag::base_net _15288_ sg13g2_nor2_1 {A _15247_ B _15287_}]
set status_select [dropped_flag::base_net _32849_ sg13g2_inv_1 {A _32847_}]
dropped_flag::base_net {response_rdata[5]} sg13g2_sdfrbpq_1 {D _02461_}
set status_next [dropped_flag::base_net _02461_ sg13g2_a22oi_1 {B1 _32820_ B2 _32831_ A1 _16499_ A2 net13237}]
set status_terms [dropped_flag::net _32831_]
set id_read_n [dropped_flag::base_net _16452_ sg13g2_nand2_1 {A _16448_ B _16451_}]
dropped_flag::base_net _16451_ sg13g2_inv_1 {A net1428}
set link_status_read_n [dropped_flag::net _16506_]
set id_bit0 [dropped_flag::base_net {u_apb_interface.read_data[0]} sg13g2_a21oi_1 {A1 _16505_ A2 _16506_ B1 net13233}]

# FLAG REGISTER
# The flop goes near the status read gate and the counter events. Every leaf of the
# counter gate's tree is full, so it is clocked from the free-running tree and loads
# its next state in every cycle, which equals its held value whenever that gate is closed.
set read_gate [[dropped_flag::driver $status_next] getInst]
set flag [dropped_flag::spare sg13g2_sdfrbpq_1 $read_gate {D RESET_B SCD SCE CLK}]
set flag_q [dropped_flag::output $flag Q eco_dropped]
lassign [spares::centre $flag] flag_x flag_y
set leaf [spares::nearest_leaf clk $flag_x $flag_y]
[dropped_flag::pin_of $flag CLK] connect $leaf

# The counters' asynchronous reset.
set reset [dropped_flag::nearest_net {u_register_file.counters*} RESET_B $flag_x $flag_y]
[dropped_flag::pin_of $flag RESET_B] connect $reset

# FLAG NEXT STATE
# next = !counter_clear & (dropped | any event but the accepted shot)
set quiet_range [dropped_flag::gate sg13g2_nor2_1 $flag [dict create A $event_range B $event_full] Y eco_dropped_quiet_range]
set quiet_held [dropped_flag::gate sg13g2_nor2_1 $flag [dict create A $event_flushed B $flag_q] Y eco_dropped_quiet_held]
set events_seen [dropped_flag::gate sg13g2_nand2_1 $flag [dict create A $quiet_range B $events_other] Y eco_dropped_events_seen]
set held [dropped_flag::gate sg13g2_inv_1 $flag [dict create A $quiet_held] Y eco_dropped_held]
set idle [dropped_flag::gate sg13g2_nor2_1 $flag [dict create A $events_seen B $held] Y eco_dropped_idle]
set next [dropped_flag::gate sg13g2_nor2_1 $flag [dict create A $counter_clear B $idle] Y eco_dropped_next]
[dropped_flag::pin_of $flag D] connect $next

# STATUS BIT 5
# The read gate is an a22oi whose B side is strobe and no selected term of bit 5.
# NAND(select, dropped) joins those terms, by an a21o whose B1 stays tied low.
set status_term [dropped_flag::gate sg13g2_nand2_1 $read_gate [dict create A $status_select B $flag_q] Y eco_status_dropped_n]
set status_terms_new [dropped_flag::gate sg13g2_a21o_1 $read_gate [dict create A1 $status_terms A2 $status_term] X \
  eco_status_bit5_terms]
dropped_flag::move [dropped_flag::pin_of $read_gate B2] $status_terms_new

# ID REVISION
# ID bit 0 now reads 1, so the ID read joins the LINK_STATUS read on bit 0.
set id_gate [[dropped_flag::driver $id_bit0] getInst]
set id_terms [dropped_flag::gate sg13g2_a21o_1 $id_gate [dict create A1 $link_status_read_n A2 $id_read_n] X eco_id_bit0_terms]
dropped_flag::move [dropped_flag::pin_of $id_gate A2] $id_terms

# SCAN
# The flag joins the chain of a flop on its own leaf, ahead of that flop, so that both
# shift on one clock arrival. Synchronizer stages are left as they are.
set next_flop NULL
foreach inst [dropped_flag::sinks_of $leaf] {
  if {$inst eq $flag || [$inst findITerm SCD] eq "NULL" || [string match *sync* [$inst getName]]} continue
  set next_flop $inst
  break
}
if {$next_flop eq "NULL"} { error "no scan flop outside a synchronizer on [$leaf getName]" }
set chain [dropped_flag::chain_of $next_flop]
set scan_data [dropped_flag::pin_of $next_flop SCD]
[dropped_flag::pin_of $flag SCD] connect [$scan_data getNet]
dropped_flag::move $scan_data $flag_q

set scan_enable [dropped_flag::nearest_net * SCE $flag_x $flag_y]
[dropped_flag::pin_of $flag SCE] connect $scan_enable

puts "dropped flag: [$flag getName] on [$leaf getName], reset [$reset getName], scan enable [$scan_enable getName], scan chain $chain ahead of [$next_flop getName]"
if {[info exists ::env(ECO_SCAN_ADDED)]} {
  set handle [open $::env(ECO_SCAN_ADDED) w]
  puts $handle $chain
  close $handle
}
