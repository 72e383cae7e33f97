route-3: fitted layer table, own clock trunk and the second sign-off run
========================================================================

.. image:: routed.png
   :height: 400

We built the design again from an empty build folder by ``make signoff SIGNOFF_FLAGS=--record`` with
``NUM_CORES=8``, with every fix that route-1 and route-2 called for:

- the lanes' clock gates at the west end of their channels and a trunk of five ``sg13g2_buf_16`` up the west
  corridor, with the skew step on global routes (route-2);
- clock nets with more than eight loads split by position behind ``sg13g2_buf_8`` (32 and 16 loads in route-1);
- the layer table fitted to route-1's OpenRCX extraction (``flow/tech/fit_layer_rc.py``): Metal2 to Metal5 at
  0.44 to 0.47 ohm/um and 131 to 168 aF/um, vias at the extraction's 20 ohm a cut;
- repair with 20% slew and capacitance margins and a hold margin of 0.1 ns;
- the SRAM grid's halo 0.56 um short of the keep-out in y, so that the rails on the keep-out's edge keep their
  via stacks.

The flow took 35 minutes to GDS: placement 4, clock tree 3.5, global routing 7, detailed routing 18 (with one
antenna round) and finishing 2.5.

Tool lines
----------

.. code-block:: text

   clock trunk reaches channel_b at 1353.3 um after 3 buffers
   clock trunk reaches channel_a at 2179.2 um after 5 buffers
   split the 16 loads of clknet_0_pclk into 2 groups
   split the 32 loads of clknet_0_u_register_file.config_clk into 4 groups
   clk sinks from 2.090 to 2.589 ns, late at the slow corner
   [INFO GRT-0096] Final congestion report:
   Total          1878425        387916           20.65%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 304 buffers in 381 nets.          (repair_design -cap_margin 20 -slew_margin 20)
   [INFO RSZ-0032] Inserted 850 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   Design area 2356527 um^2 56% utilization.

   FAIL  slack        setup/func/slow_1p08V_125C: -0.61392 ns, u_bin_statistics.request_select[21] to
                      g_bin[15].delay_sum[37]; 110 of 11746 endpoints miss, by 26.17 ns in all
                      hold/func/fast_1p32V_m40C: -0.01953 ns, u_lane2.read_square[0] to u_lane2.u_square.u_ram/A_DIN[0]
                      hold/shift/fast_1p32V_m40C: -0.001437 ns, one endpoint
   FAIL  clocks       slew/func/typ_1p20V_25C: 337.82 ps (at most 150), u_readout_sequencer.row_square[312]/CLK;
                      7 of 5649 pins over
   FAIL  electrical   slew/func/slow_1p08V_125C: 42 pins over, worst u_lane3.u_square.u_ram/A_DIN[3] 1.529 ns
                      capacitance/func/slow_1p08V_125C: 31 pins over, worst _50334_/Y 375.5 fF
   PASS  drc, lvs, ir, structure, crossings, routing, antenna, grid, placement, macros, power, bench, gatesim,
         equiv, rtl, mutants, coverage, corners, parasitics, constrained, exceptions, sdc, goals
   SIGNOFF FAIL spectrum_accumulator (not signed off): 26 passed; failed: slack, clocks, electrical

Before and after
----------------

Sign-off figures, worst over both modes and all corners.

.. list-table::
   :header-rows: 1

   * - 
     - route-1
     - route-3
   * - setup WNS (ns)
     - -1.790
     - -0.614
   * - setup, failing endpoints
     - 119
     - 110
   * - hold WNS (ns)
     - -0.166
     - -0.020
   * - clock arrival, mean at the slow corner (ns)
     - 2.32
     - 2.11
   * - clock skew (ns)
     - 1.49
     - 0.69
   * - clock-pin slew at typical (ps)
     - 334
     - 338 (7 pins)
   * - slew / capacitance pins over, slow corner
     - 302 / 190
     - 42 / 31
   * - clock nets over a fanout of 8
     - 2
     - 0
   * - static drop, worst rail
     - 4.06% (VSS)
     - 0.12%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

Causes of what is left
----------------------

- Setup: the bin statistics update still takes the one-hot select, a 42-bit add and the write in one cycle. The
  select bit passes three buffers of up to 206 fF and an ``sg13g2_nand3b_1`` that drives 139 fF, 3 ns in all. The
  flow saw +0.049 ns at global routing, because the fitted table still predicts a net's capacitance only to about
  15%. Splitting the update into a read stage and an add stage, as the placement runs proposed, takes the select
  out of the add's cycle.
- Clock-pin slew: a branch buffer of the free registers' tree sits at (906, 926) um, just south of lane 3's row,
  and drives six loads in channel B (the readout's row buffer), so its wire runs around the row. The trunk feeds
  only the lanes' gates. The next step is to feed every branch whose loads lie in a channel from the trunk's tap
  there.
- Electrical: the ``A_DIN`` pins of lane 3's 1024x64 macro are driven from logic placed south of the lane 3 row,
  and the worst capacitance nets are long enough that the 20% margin does not cover the table's error.
- Hold: four SRAM data pins at the fast corner, by 20 ps at most, below the hold margin's 100 ps on the flow's
  parasitics.
- Clock skew: sign-off gives 0.69 ns against the 0.6 ns target, with the mean arrival at 2.11 ns. The skew step
  held the late arrivals within 0.5 ns on global routes, so about 0.2 ns comes from the difference between the
  global routes and the extracted layout.

Own checks
----------

``make signoff`` ran the own checks after the command. The working tree's ``rtl/bin_statistics.sv`` had changed
after the run began, so their make first rebuilt synthesis and placement in the same build folder, and the scan
shift simulation (PASS, 8 chains, 5,707 flops) ran on that new placement, not on this run's. The four-state
simulation passed on the RTL. On this run's layout:

.. code-block:: text

   func slow clk: insertion 2.565 ns at u_lane2.read_square\[10\]$_DFFE_PN0P_/CLK, earliest 1.933 ns at
     u_readout_sequencer.row_sum\[24\]$_DFFE_PN0P_/CLK, skew 0.633 ns
   MISS func slow: clk skew 0.633 ns over 0.600 ns
   own-current-density: PASS: every supply segment within the DC current limits of the kit's technology LEF
   own-no-topmetal2: PASS: no shape on TopMetal2 in 6_final.gds

The current-density and TopMetal2 checks were run by hand on this run's files, because the first failing check
stopped that make. The target now runs every own check (``make -k``).
