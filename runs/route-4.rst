route-4: the split bin statistics update to GDS, timing checks only
===================================================================

Grt-4 showed the bin statistics update split over two cycles (b2f0106) at global routing. With the time left in the
working day we took the same RTL on through detailed routing to the GDS (``make NUM_CORES=8 gds`` in ``build/flow``,
rebuilt from synthesis because the flow settings had changed since the folder was last built) and ran only the
timing, clock and electrical checks of sign-off (``signoff run ... --only slack,clocks,electrical``). Routing,
DRC, LVS, IR drop and the other checks were not run on this layout, and the own clock check was run after it.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.04609 ns (at least 0), u_bin_statistics.read_delay_sum[1]$_DFF_PN0_/Q to
        u_bin_statistics.g_bin[15].delay_sum[34]$_DFF_PN0_/D; 4 of 11862 endpoints miss, by 0.125 ns in all
   fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row ... remove the row
   fail slew/func/typ_1p20V_25C: 330.06 ps (at most 150), u_lane1.read_valid$_DFF_PN0_/CLK; 2 of 5707 pins over
   fail slew/func/slow_1p08V_125C: 65 pins over; worst u_lane3.u_square.u_ram/A_DIN[5] 1.698 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 40 pins over; worst _66875_/Y 355.7 fF (at most 300)
   figures: period_ns=9.708 setup_slack_ns=-0.04609 hold_slack_ns=0.006364

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-3 (c5c397d)
     - route-4 (b2f0106 RTL)
   * - setup WNS, failing endpoints
     - -0.614 ns, 110
     - -0.046 ns, 4
   * - hold WNS
     - -0.020 ns
     - +0.006 ns
   * - clock-pin slew at typical
     - 338 ps, 7 pins
     - 330 ps, 2 pins
   * - slew / capacitance pins over at the slow corner
     - 42 / 31
     - 65 / 40

Splitting the update removed most of the setup miss. The 46 ps left sit on the same update, now from the
registered sum through the add to the bins' registers. The hold row of the pending list was removed, since nothing
fails under it. More pins miss their slew and capacitance limits than in route-3, all on long nets of the same kind
(lane 3's SRAM data pins driven from south of its row), so the electrical misses follow the placement, not the RTL.
