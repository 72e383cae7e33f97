route-18: the new tree and the ECO stage
========================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of 1a16d59 with empty build and home folders: the clock nets on the default rule, lane 1's five flags moved into channel A, the bins on the tree builder's trees (cts-8, trial d) and the new ECO stage. The GDS took 48 minutes, 13 of them in the ECO stage, and the sign-off run 30 more.

.. image:: route-18.png
   :height: 300

.. code-block:: text

   figures: ... cell_area_um2=7.1808e+05 wire_length_um=2.5309e+06 power_mw=47.137 period_ns=9.708 setup_slack_ns=0.28893 hold_slack_ns=0.061125 ...
   SIGNOFF PASS spectrum_accumulator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   func slow clk: insertion 2.457 ns at u_lane2.capture_square\[4\]$_DFFE_PN0P_/CLK, earliest 2.023 ns at u_readout_sequencer.readout_tdata\[63\]$_DFFE_PN0P_/CLK, skew 0.434 ns
   table on routed wires: total capacitance within 10% of extraction for 83.5% of 40207 signal nets (target 90%)
   table on routed wires, timed: worst 100 setup endpoints move by +0.036 to +0.465 ns from the table to the extraction (target 0.30 ns)
   global-route margin 0.20 ns: 7775 listed endpoints met it and 0 did not; 0 of those that met it fail at sign-off
   FAIL slack of u_readout_sequencer.readout_tdata[63]$_DFFE_PN0P_/D moves +0.465 ns with the table, more than 0.30 ns

The clock skew is back within its limit: 0.434 ns against 0.721 ns in route-17, insertion 2.457 ns against 2.684 ns (own check, slow corner, both modes, and within limits at every corner). The sign-off command passes every check with the power goal (47.137 mW), and the scan shift, four-state, TopMetal2 and current-density checks pass. The layer table's slack move still misses, so route-18 is not released.

The tree, against route-17 (power breakdown, ``scripts/power_breakdown.py``):

.. code-block:: text

   Kind            route-17              route-18
                   count  power (mW)     count  power (mW)
   root delay         26       0.542        35       0.717
   inner             263       2.883       381       2.751
   leaf              781       2.970      1006       2.966
   subtree delay     111       0.093        35       0.057
   far sink          324       0.027         8       0.017
   total            1551       6.876      1517       6.830

The bins' trees are larger again, but the bins' gates are closed in every cycle of the workload, so the tree draws the same power. Global routing to extraction now moves the gates' registers by -0.135 to -0.242 ns at the median, where route-17 spread them from -0.155 to -0.351 ns, and the extracted skew (0.479 ns in the dump, 0.434 ns in the own check) equals the global-route estimate's (0.464 ns).

ECO stage
---------

.. code-block:: text

   eco before: clk sinks from 2.079 to 2.558 ns (skew 0.479 ns) at the slow corner
   eco before: fast setup 1.150 ns, hold -0.062 ns
   eco_clock_buffer_1 taken out: its registers would end at 2.517 ns
   eco: 1 clock buffers
   [INFO RSZ-0046] Found 78 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 65 hold buffers.
   eco after: clk sinks from 2.079 to 2.559 ns (skew 0.480 ns) at the slow corner
   eco after: fast setup 1.141 ns, hold 0.062 ns

With the tree balanced on a true estimate, the clock step had little to do (one buffer kept, two taken out at the guard). It repaired hold where extraction showed less than the global-route stage had left: the worst was a scan path into the row buffer at -0.062 ns. One of its hold cells went on ``readout_tready`` and costs the readout's data registers 1 ns of setup, which is now the worst setup path at sign-off (+0.289 ns, ``readout_tready`` to ``skid_data[57]``) and the largest move of the worst hundred from global routing to sign-off (-0.963 ns). Its trial on route-17's routed database (run eco-1, before the present margins) had cut the skew in the same extraction from 0.778 ns to 0.605 ns, but the full detailed route then put the bins' delayed far-sink subtrees 0.08 ns later than the stage had seen them, past the latest sink, which set the 0.1 ns guard, and hold by up to 0.05 ns, which set the 0.08 ns margin. A second extraction in that session read 1.27 times the first on unchanged wires, so the figures after the ECO come from a session of their own.

Hold, from global routing to sign-off (``make margins``): of the 8,047 endpoints under 0.3 ns at global routing, the median lost 0.006 ns, the 99th percentile 0.050 ns, and the largest 0.100 ns (``u_lane2.u_square.u_ram/A_DIN[18]``, +0.291 to +0.191 ns). The worst hold at sign-off is +0.061 ns, on a scan path into the delay correction's stage 6.

Layer table
-----------

The move is in port paths. 37 of the worst hundred are the readout's data registers behind ``readout_tready``, whose port net and the hold cell's output run with few wires beside them: the table gave them 246 and 122 fF against 148 and 81 fF extracted, and those paths 0.46 ns more delay than the extraction. Launch and capture clocks move together (median -0.17 ns). The table was refitted on route-18's extraction and scaled so that the move is centred there:

.. code-block:: text

   table                                    nets within 10%   worst hundred, move to extraction
   route-7's fit x 1.048 (in use)               83.3%            +0.036 to +0.465 ns
   route-7's fit x 1.048 x 0.94                 84.0%            -0.129 to +0.353 ns
   route-7's fit x 1.048 x 0.90                 82.6%            -0.239 to +0.281 ns
   route-18's fit                               84.3%            -0.056 to +0.387 ns
   route-18's fit x 0.95                        83.0%            -0.189 to +0.300 ns
   route-18's fit x 0.93 (committed)            82.4%            -0.242 to +0.266 ns

These trials time route-18's own wires (the nets' totals here come from the dump on the ECO stage's extraction, which sign-off's matches within the 83.3% to 83.5% difference), so they fit the table and do not judge it. It is judged on route-19, which is built with it.

Not run on this build: ``signoff run --release``.
