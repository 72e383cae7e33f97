route-25: the 2.06 ns window, failed on two long nets
======================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of 4ab89d2 with empty build and home folders. It is route-24's flow with the long-net window at 2.06 ns (*Implementation flow*, Long nets): 30 clusters of spare cells, every port buffer on its pin, the hold delay cells on input ports' nets or behind their buffers moved to what they drive, early clock pins delayed at the pin, the long-net step before and after the last hold repair, and an ECO stage that routes only the nets it changes. Global routing repeated trial v2 below to the cell.

.. code-block:: text

   long nets, first: 1796 drivers sized, 603 buffered
   long nets, second: 215 drivers sized, 43 buffered
   eco: 34 new or resized cells
   eco: 67 nets routed again
   eco: the detailed router stopped (DRT-1010), so every wire is routed again
   FAIL  electrical   11 of 19 items passed, 353 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_readout_sequencer.g_row[0].slot_square[14]$_DFF_PN0_/D 2.549 ns (at most 2.507), ...
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place13656/X 400.1 fF (at most 300), fanout17586/X 302.5 fF (at most 300)
   figures: ... cell_area_um2=7.4677e+05 wire_length_um=2.53e+06 power_mw=47.293 period_ns=9.708 setup_slack_ns=0.48174 hold_slack_ns=0.05348 ...
   SIGNOFF FAIL spectrum_accumulator (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   func slow clk: insertion 2.453 ns at u_bin_statistics.g_bin\[16\].delay_sum\[1\]$_DFF_PN0_/CLK, earliest 2.030 ns at u_readout_sequencer.readout_tdata\[61\]$_DFFE_PN0P_/CLK, skew 0.424 ns
   table on routed wires: total capacitance within 10% of extraction for 82.8% of 40772 signal nets (target 90%)
   table on routed wires, timed: worst 100 setup endpoints move by -0.220 to +0.026 ns from the table to the extraction (target 0.30 ns)
   global-route margin 0.20 ns: 5320 listed endpoints met it and 0 did not; 0 of those that met it fail at sign-off

Every other check of the sign-off command passed, and the own checks passed but ``flow-rc-fit``: the table moves the worst hundred by -0.220 to +0.026 ns, the smallest span so far, and the clock tree check gives 2.453 ns and 0.424 ns. The cell area is 0.7468 mm2, under the goal of 0.7510 mm2, and the power 47.3 mW.

The electrical check failed on two nets of the readout's row buffer in channel B. ``place13656``, an ``sg13g2_buf_1`` that placement repair put in the south region at (783, 900) um, drives the square bit 14 of lane 3 to both row slots and a NOR2 about 480 um further north, around the macro stack; extracted, its net is 400 fF against the cell's 300 fF limit, and the two slot registers see 2.549 ns of slew against 2.507 ns. ``fanout17586``, a fanout buffer of the same row buffer, drives 302.5 fF. Both nets had slack enough to stay out of the long-net window, so nothing sized them after global routing. The ECO stage's own extraction on the routed database, before any change, already shows them (2.51 ns and 1.93 ns of slew at the buffers' outputs), so they come from the detailed route, not from the ECO stage's full route. Route-24's layout, with the wider window, had the same ``place13656`` and passed.

The ECO stage now repairs design rules on its extraction with the flow's margins before it repairs timing. On route-25's routed database it found 46 slew, 7 fanout and 1 capacitance violations against the flow's constraints (1.2 ns of slew with 20% kept back) and resized 25 cells and put in 14 buffers (trial e25). Run route-26 is release 1.2 with that change.

Trials at global routing
------------------------

Before the runs, each change was judged at global routing on route-22's global placement (``3_3_place_gp.odb``), with the ORFS steps from resize to global routing at 4 to 6 threads. Slacks are the functional constraints on global-route parasitics, setup at the slow corner and hold at the fast one, with ``flow/parasitics_dump.tcl`` and a script of the session that takes the worst path from or to each port group. Cell area leaves out fill, and the clock spread is that of every ``clk`` sink on global routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-22
     - p22b: port buffers alone
     - v1: all, window 2.72 ns
     - v2: all, window 2.06 ns
   * - worst setup, functional ports and registers
     - +0.212 ns
     - +0.388 ns
     - +0.411 ns
     - +0.410 ns
   * - worst hold at the fast corner
     - +0.062 ns
     - +0.100 ns
     - +0.096 ns
     - +0.096 ns
   * - clock spread on global routes
     - 0.491 ns
     - 0.667 ns
     - 0.404 ns
     - 0.391 ns
   * - earliest ``clk`` sink
     - 2.110 ns, ``u_lane2.increment_square[26]``
     - 1.974 ns, the same register
     - 2.185 ns, a row-buffer register
     - 2.185 ns, a row-buffer register
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - long-net step, sized and buffered
     - 1,510 and 541
     - 1,736 and 547
     - 2,665 and 1,098, then 141 and 87
     - 1,796 and 603, then 215 and 43
   * - cell area
     - 726,039 um2
     - 729,554 um2
     - 759,265 um2
     - 744,847 um2

Trial p22b is the port change alone: the port buffers on their pins and nothing else of this release, with release 1.1's tree and global-routing steps. Every port group kept its slack within 0.18 ns of route-22's or gained (``readout_tdata`` +3.073 to +3.548 ns, ``presetn`` +0.212 to +0.388 ns, ``readout_tready`` +1.985 to +1.927 ns), and the worst hold at the fast corner rose from +0.062 to +0.100 ns. Its clock spread of 0.667 ns is the register that the tree builder hangs on an inner buffer of lane 2's tree (review table, L8): it arrived 0.14 ns earlier than in route-22, and without it the spread was 0.447 ns. With the clock-pin step of L8 in trials v1 and v2, that register no longer sets the spread. Unlike route-21, which had both steps and missed hold after its ECO stage, routes 24 and 25 kept hold.

In trial p22b the hold repair put 116 delay cells on the input ports' nets, ahead of the buffers at the pins, a median of 12 um and at most 23 um from the nearest pin. In v2 ``netlist::move_port_delay_cells`` moved 130 delay cells to the middle of the cells that they drive, which for most of them is the buffer at the pin, so they stayed at the pins (median 17 um, at most 36 um), where this block's input registers also sit. The worst hold on global routes stayed at +0.10 ns across the move.
