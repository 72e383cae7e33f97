route-20: release 1.1 candidate with the refitted table
=======================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of c491a1e with empty build and home folders: route-18's flow with the layer table refitted on route-18 and scaled by 0.93, and the leaf skew step's guard. The GDS took 49 minutes, 12 of them in the ECO stage, and the sign-off run 30 more.

.. image:: route-20.png
   :height: 300

.. code-block:: text

   figures: ... cell_area_um2=7.1117e+05 wire_length_um=2.4967e+06 power_mw=47.053 period_ns=9.708 setup_slack_ns=0.33668 hold_slack_ns=0.058454 ...
   SIGNOFF PASS spectrum_accumulator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   func slow clk: insertion 2.491 ns at u_lane1.square_high\[5\]$_DFF_PN0_/CLK, earliest 1.993 ns at u_lane2.increment_square\[26\]$_DFFE_PN0P_/CLK, skew 0.498 ns
   own-clock-tree: PASS on build/flow/results/ihp-sg13g2/spectrum_accumulator/base/6_final.odb
   table on routed wires: total capacitance within 10% of extraction for 82.6% of 39751 signal nets (target 90%)
   table on routed wires, timed: worst 100 setup endpoints move by -0.414 to +0.223 ns from the table to the extraction (target 0.30 ns)
   global-route margin 0.20 ns: 6747 listed endpoints met it and 0 did not; 0 of those that met it fail at sign-off
   FAIL slack of u_lane1.read_sum[27]$_DFFE_PN0P_/D moves -0.414 ns with the table, more than 0.30 ns

The sign-off command passes every check in both modes with the power goal: 47.053 mW, cell area 0.7112 mm2, setup +0.337 ns, hold +0.058 ns, static drop 0.061%, clock-pin slew 113 ps, port skew 0.185 ns, mutants 27 of 30 (20 of 20 in control), coverage 100% of lines and 99.0% of branches. The own checks pass the clock tree (2.491 ns and 0.498 ns, every corner and mode), scan shift, four-state, TopMetal2 and current density. No endpoint that met the global-route margin fails at sign-off (6,747 endpoints). Every hand-off view read back, the Liberty models met flat timing within 6.3 ps at every port (largest at ``readout_tvalid``, setup at the slow corner), and ``make views-bad`` saw the comparison fail on the model with a shifted arc, as it must.

The table misses again, now from the other side. Fitted and scaled on route-18, where the worst hundred were the readout's port paths on lightly coupled wires, it moves route-20's worst hundred by -0.414 to +0.223 ns. Route-20's worst hundred are the bins (35) and the lanes' read data (49): eight of lane 1's ``read_sum`` paths move by -0.36 to -0.41 ns (their data path is 0.43 ns slower at extraction, in the crowded channel), the rest by -0.25 to +0.22 ns. The span, 0.64 ns, is as wide as route-17's (0.65 ns), and no single scale can bring a span over 0.6 ns within 0.3 ns, so the row ``flow-rc-timing`` stays open. The share of nets within 10% is 82.6%, against 83.5% with the previous table (``flow-rc-fit``).

The clock estimate came closer with the lighter table: global routing to extraction moves the gates' registers by -0.125 to -0.007 ns at the median (route-18: -0.242 to -0.135 ns).

.. code-block:: text

   eco before: clk sinks from 2.052 to 2.574 ns (skew 0.522 ns) at the slow corner
   eco before: fast setup 1.147 ns, hold 0.044 ns
   eco: 1 clock buffers
   [INFO RSZ-0046] Found 26 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   eco after: clk sinks from 2.076 to 2.615 ns (skew 0.540 ns) at the slow corner
   eco after: fast setup 1.148 ns, hold 0.034 ns

Hold from global routing to sign-off (fast corner, functional constraints): of 8,175 endpoints under 0.3 ns at global routing, the median lost 0.004 ns, the 99th percentile 0.048 ns, and the largest 0.113 ns (``readout_tdata[61]``, +0.290 to +0.177 ns); two lost more than the 0.1 ns margin, both on output ports with slack to spare. The worst hold at sign-off is +0.058 ns.

Power (``scripts/power_breakdown.py``): SRAM macros 25.926 mW, flops 10.472 mW, clock tree 6.816 mW in 1,433 buffers, gates 0.075 mW, other logic 3.764 mW. The tree has 30 root delay buffers, 26 subtree delay buffers and 5 far-sink buffers.

Not run on this build: ``signoff run --release``.
