route-22: release 1.1
=====================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of eac4163 with empty build and home folders: route-20's flow with the long-net step at global routing (*Implementation flow*, Long nets), and the layer table fitted on route-18 and scaled by 0.93 as in route-20. The GDS took 54 minutes (global routing 10, detailed routing 18, the ECO stage 2 and its full route), and the sign-off run 32 more. ``signoff run --release`` ran on the same build beside it. Synthesis, placement and the clock tree are route-20's, and every figure below equals trial x1's (runs/moves-20.rst), which had run the long-net step on route-20's clock tree at 6 threads.

.. image:: route-22.png
   :height: 300

.. code-block:: text

   long nets: 1510 drivers sized, 541 buffered
   figures: ... cell_area_um2=7.2753e+05 wire_length_um=2.5054e+06 power_mw=47.173 period_ns=9.708 setup_slack_ns=0.30032 hold_slack_ns=0.061418 ...
   SIGNOFF PASS spectrum_accumulator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS spectrum_accumulator: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
   func slow clk: insertion 2.475 ns at u_lane1.square_high\[5\]$_DFF_PN0_/CLK, earliest 1.988 ns at u_lane2.increment_square\[26\]$_DFFE_PN0P_/CLK, skew 0.487 ns
   own-clock-tree: PASS on build/flow/results/ihp-sg13g2/spectrum_accumulator/base/6_final.odb
   table on routed wires: total capacitance within 10% of extraction for 82.6% of 40311 signal nets (target 90%)
   table on routed wires, timed: worst 100 setup endpoints move by -0.285 to +0.050 ns from the table to the extraction (target 0.30 ns)
   global-route estimate: worst 100 setup endpoints move by +0.094 to +0.547 ns from global routing to sign-off (reported, no target)
   global-route margin 0.20 ns: 4700 listed endpoints met it and 0 did not; 0 of those that met it fail at sign-off
   FAIL the layer table predicts 82.6% of nets within 10%, under 90%

The sign-off command passes every check in both modes with the power goal: 47.173 mW, cell area 0.7275 mm2 (goal 0.7510 mm2), setup +0.300 ns, hold +0.061 ns, static drop 0.060% (0.715 mV), clock-pin slew 104 ps, port skew 0.282 ns, mutants 27 of 30 (20 of 20 in control), coverage 100% of lines and 99.0% of branches, no DRC marker, LVS clean. ``signoff run --release`` passes too (30 checks). The own checks pass the clock tree (2.475 ns and 0.487 ns at the slow corner, every corner and mode), scan shift through all eight chains, four-state, TopMetal2 and current density. ``make views`` built and read back every view, and the Liberty models met flat timing within 6.2 ps at every port (largest at ``readout_tvalid``, setup at the slow corner). ``make signoff`` ends with an error for the one miss, ``flow-rc-fit``.

Against route-20, the long-net step cost 16,360 um2 of cell area and 0.12 mW, and it took the table's slack move of the worst hundred from -0.414 to +0.223 ns to -0.285 to +0.050 ns. ``make path-moves`` finds no cell of drive 1 on a net over 300 um among the hundred (70 in route-20). The largest move left is ``u_lane0.read_sum[31]`` (-0.294 ns through the same pins), whose ``sg13g2_buf_2`` drives 1,341 um of Metal4 behind a hold delay cell. That path had 1.99 ns of slack at global routing, at the edge of the step's 2.0 ns window, so the step left it alone.

.. code-block:: text

   move_ns  launch_ns  capture_ns  endpoint                               largest net  cell           length_um  layer   table_ff  extracted_ff  net_move_ns
   -0.294   +0.038     -0.012      u_lane0.read_sum[31]$_DFFE_PN0P_/D     net14253     sg13g2_buf_2   1341       Metal4  245.54    330.77        -0.1446
   -0.230   +0.004     +0.002      u_lane2.read_square[43]$_DFFE_PN0P_/D  net15960     sg13g2_buf_16  1007       Metal5  196.21    263.20        -0.0361
   paths: 100, move -0.294 to +0.050 ns
   paths with a drive-1 cell on a net over 300 um: 0

Worst paths at sign-off (mode ``func``):

.. code-block:: text

   setup, slow   0.3003  presetn -> u_link_reset_sync_clk.stage1 (RESET_B)
                 0.3011  presetn -> u_link_reset_sync_clk.stage2 (RESET_B)
                 1.8006  u_lane2.use_last_write -> u_lane2.read_square[43]
   hold, fast    0.0614  u_shot_matcher.add_delay[12] -> u_lane3.add_address[3]
                 0.0616  u_lane2.read_sum[13] -> u_readout_sequencer.g_row[1].slot_sum[45]

The worst setup path is the release of ``presetn`` into the ``clk`` side of the APB handshake's reset synchronizer, against its 8 ns budget from the ``pclk`` mean arrival. The data paths now keep at least 1.8 ns.

The ECO stage found little to do:

.. code-block:: text

   eco before: clk sinks from 2.037 to 2.563 ns (skew 0.526 ns) at the slow corner
   eco before: fast setup 1.154 ns, hold 0.053 ns
   eco: 1 clock buffers
   eco: 17 new or resized cells
   eco after: clk sinks from 2.070 to 2.593 ns (skew 0.524 ns) at the slow corner
   eco after: fast setup 1.150 ns, hold 0.038 ns

Port nets: ``readout_tready`` feeds its input buffer directly, and the long-net step sized that buffer from ``sg13g2_buf_1`` to ``sg13g2_buf_4``. No delay cell sits on it (route-18 had a 1 ns one). As in route-20, the hold repair put a delay cell between 108 input pins and their buffers (96 ``meta_data``, 8 ``spec_tdata``, 4 ``scan_in``), since those inputs may change at the mean clock arrival. Global placement still leaves the port buffers away from their pins, up to 1.38 mm on the readout side. Moving them onto the pins was tried in route-21 and is not in this release (runs/moves-20.rst).

Power (``scripts/power_breakdown.py``): SRAM macros 25.926 mW, flops 10.459 mW, clock tree 6.803 mW in 1,433 buffers, gates 0.075 mW, other logic 3.910 mW.

Equivalence: one of 19,081 compare points (``u_delay_correction.stage3_edge_slope_high[32]``) rests on 20,000 random cycles rather than a proof, as the command notes.

``make margins`` ran later on the same build (its recipe, on the release clone's databases and sign-off extraction):

.. code-block:: text

   sign-off: worst setup slack +0.307 ns at u_link_reset_sync_clk.stage1$_DFF_PN0_/RESET_B
   stage         endpoints within the window  largest loss to sign-off  moves of the worst 100 at sign-off (least, median, most)
   placement     3                            +0.485 ns                 -0.485 -0.004 +0.731 ns
   clock_tree    3                            -0.076 ns                 -0.067 +0.298 +0.791 ns
   global_route  2                            -0.094 ns                 +0.094 +0.502 +0.547 ns
   hold, global_route to sign-off, 8163 endpoints under 0.3 ns at global_route (0 of them above 0.5 ns at sign-off):
     median loss +0.003 ns, 99th percentile +0.045 ns, largest +0.119 ns at readout_tdata[61], 2 over the 0.1 ns margin
     over the margin: readout_tdata[60] +0.275 -> +0.164 ns
     over the margin: readout_tdata[61] +0.290 -> +0.171 ns

Every margin holds on this build. The one setup loss inside a stage's window is the ``presetn`` release into the reset synchronizer, 0.485 ns from placement (ideal clocks) against the 0.6 ns placement margin. The clock tree and global routing lose nothing near failing. The two hold losses over 0.1 ns are the readout output ports, as in route-20, with over 0.16 ns left. The dump's worst setup slack (+0.307 ns) is 7 ps above the sign-off command's on the same endpoint (+0.300 ns). The cause of that difference was not looked into.

Not run on this build: no chip-level timing.
