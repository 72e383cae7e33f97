route-29: release 2.0
=====================

Release 2.0 keeps each reset's asynchronous assertion in its own clock domain and carries ``STATUS.DROPPED`` in the RTL, on new base layers. The run used one fresh clone with an empty home folder and 8 cores. ``make gds`` on commit 9a8b227 built the layout to the GDS, with every database up to the ECO stage's identical to route-28's (the stage hashes in the flow's log, global routing aside, whose database differs while its log does not). The clone was then moved on to commit 3673525, which adds the drive fix after the ECO stage and changes the testbench, documents and run records, and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` made the drive fix, finished the database again, and ran the sign-off command, the own checks and the views. ``signoff run --release`` ran on the same build beside the own checks and views.

.. image:: route-29.png
   :height: 400

The final database with the 30 spare clusters in green, the input port buffers in yellow along the west and south edges and the output port buffers in cyan along the east edge (``flow/picture.tcl`` with ``HIGHLIGHT="spare_* input* output*"`` on ``6_final.odb``).

Drive fix
---------

.. code-block:: text

   drive fix: 1 output pins over their capacitance limit
   drive fix: spare_2_buf_2_0 takes 5 of 8 pins of fanout17749/X (net17748)
   eco change: 3 nets changed
   eco route: 0 routing violations, 0 antenna violations, 70.8 s in all

Sign-off
--------

.. code-block:: text

   figures: ... cell_area_um2=7.5001e+05 wire_length_um=2.565e+06 power_mw=47.076 period_ns=9.708 setup_slack_ns=0.89364 hold_slack_ns=0.055988 ...
   PASS  crossings    8 of 8 items passed, 217 s
   PASS  electrical   19 of 19 items passed, 241 s
   PASS  drc          3 of 3 items passed, 4232 s
   SIGNOFF PASS spectrum_accumulator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off command passes every check in both modes: 47.08 mW at the workload (goal 55 mW), cell area 0.7500 mm2 (goal 0.7510 mm2) with the spare cells, setup +0.894 ns, hold +0.056 ns, static drop 0.055% (0.663 mV on ``VDD``), clock-pin slew 83 ps, port skew 0.211 ns, no pin over a slew, capacitance or fanout limit (the worst capacitance is now an SRAM output, 43.6 fF of 64 fF), mutants 27 of 30 (20 of 20 in control), coverage 100% of lines and 99.0% of branches, 24 of 24 gate simulations, no DRC marker, LVS clean.

Worst paths at sign-off (mode ``func``):

.. code-block:: text

   setup, slow       0.8936  u_lane2.use_capture -> u_lane2.read_square[47]
   recovery, slow    4.379   rst_n -> u_core_reset_sync.stage2 (RESET_B)
   removal, slow     0.4852  presetn -> u_apb_reset_sync.stage1 (RESET_B)
   output, slow      2.9991  u_metadata_input.meta_ready -> meta_ready
   hold, fast        0.0560  u_lane3.capture_sum[3] -> u_spectrum_input.beat_id[13] (SCD)
   output hold, fast 0.1486  u_apb_interface.apb_prdata[11] -> apb_prdata[11]

The release of ``presetn`` into the ``clk`` side of the handshake, the worst setup path of releases 1.0 to 1.3 (+0.483 ns in route-26), is gone with that synchronizer, and the worst setup slack rose to +0.894 ns on a lane's read path. Three mutants survive: the lane's write-slot source and the clock inverted at the counter gate, as before, and, new with the changed RTL, the test-mode bypass of the core reset synchronizer stuck on, which lets the core leave reset up to two ``clk`` edges early and which no bench test looks at yet.

Own checks
----------

.. code-block:: text

   own-scan-shift: PASS: 8 chains, 5710 flops, on build/own/scan_shift/6_final.v
   own-four-state: PASS: spec_tready, meta_ready, readout_tvalid, readout_tlast, apb_pready, apb_pslverr, scan_out known in every cycle after reset
   func slow clk: insertion 2.547 ns at u_shot_matcher.cmd_sample[48]/CLK, earliest 2.082 ns at u_readout_sequencer.g_row[1].slot_sum[82]/CLK, skew 0.465 ns
   own-clock-tree: PASS on build/flow/results/ihp-sg13g2/spectrum_accumulator/base/6_final.odb
   own-no-topmetal2: PASS: no shape on TopMetal2
   own-current-density: PASS: every supply segment within the DC current limits of the kit's technology LEF
   table on routed wires: total capacitance within 10% of extraction for 82.3% of 41113 signal nets (target 90%)
   table on routed wires, timed: worst 100 setup endpoints move by -0.163 to +0.218 ns from the table to the extraction (target 0.30 ns)
   global-route estimate: worst 100 setup endpoints move by -0.194 to +0.447 ns from global routing to sign-off (reported, no target)
   global-route margin 0.20 ns: 5031 listed endpoints met it and 0 did not; 0 of those that met it fail at sign-off
   FAIL the layer table predicts 82.3% of nets within 10%, under 90%

The clock-tree check now scales each corner's extracted capacitance by the sign-off factor (1.12 at the slow corner). Its 2.547 ns and 0.465 ns equal the ECO stage's own ``eco after`` figures on the same scaling, and are within the 2.7 ns and 0.6 ns of the requirements in every mode. Chains 1 to 6 have 804 flops and chain 0 803, since the new handshake and reset registers joined the ``clk`` chains, and chain 7 has 83. ``make signoff`` ends with an error only on ``own-flow-results`` (``flow-rc-fit``, 82.3%). The LEF abstract read back with 369 pins as in the layout.

``signoff run --release`` ran beside the own checks on the same build, after the sign-off run had written ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spectrum_accumulator: 30 passed; not applicable: frozen, rebuilt, levels, faults

The outline, the 410 pin shapes and the 8,797 supply straps on Metal5, TopMetal1 and TopMetal2 of the final database are identical to those of release 1.2's flow placed again at ac98724 (crossings-1's placement), compared shape by shape.
