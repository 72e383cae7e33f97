moves-17: clock and slack moves on route-17
===========================================

We timed route-17's layout three ways at the slow corner with the functional constraints: its global-routed database on the global-route estimate (``5_1_grt.odb``), and its final database once with the layer table's values on the routed wires and once with the sign-off run's extraction. ``flow/parasitics_dump.tcl`` now also writes every clock pin's arrival with the gate and leaf above it, and the worst 300 setup paths split into the launch clock's arrival, the data path and the capture clock's arrival. ``flow/clock_moves.py`` compares the dumps. In these dumps the clock port's driving cell and source latency add about 0.13 ns to every arrival against the own clock-tree check, so only differences are compared here.

Clock arrivals
--------------

Every register's clock arrives earlier at extraction than on either estimate, but by 0.10 to 0.37 ns depending on its branch. That spread is the skew that the tree step never saw:

.. code-block:: text

   extracted: clk sinks from 2.033 to 2.811 ns, skew 0.778 ns
   global_route: clk sinks from 2.273 to 2.934 ns, skew 0.661 ns
   move global_route -> extracted by gate
   gate                                            sinks  leaves  median arrival  move least  median    most
   u_metadata_input.u_word_gate.u_cell                96      12           2.315      -0.366  -0.351  -0.345
   u_delay_correction.u_pipeline_gate.u_cell         656      93           2.266      -0.332  -0.300  -0.280
   u_register_file.u_clock_gate.u_cell               146      19           2.199      -0.298  -0.278  -0.264
   u_readout_sequencer.u_output_gate.u_cell          130      17           2.258      -0.280  -0.261  -0.237
   u_bin_statistics.g_bin[*].u_clock_gate.u_cell    1392     468           2.154      -0.294  -0.216  -0.130
   free                                              548      93           2.323      -0.248  -0.207  -0.181
   u_lane1.u_clock_gate.u_cell                       420      67           2.342      -0.204  -0.183  -0.123
   u_lane3.u_clock_gate.u_cell                       420      54           2.272      -0.170  -0.155  -0.146

The layer table on the routed wires moves the arrivals almost as the global-route estimate does (-0.06 to -0.34 ns), so the error is not in the routes but in the values per micron for some clock nets. Net by net (wire capacitance, estimate over extraction):

.. code-block:: text

   net kind                     nets  extracted wire  table / extraction  global route / extraction
   wide-spaced, sg13g2_buf_16     26        0.8 pF          1.583                 1.634
   wide-spaced, sg13g2_buf_8       8        0.3 pF          1.556                 1.575
   wide-spaced, clock gates       36        0.2 pF          1.313                 1.573
   default rule, sg13g2_buf_16    91        7.2 pF          1.020                 1.063
   default rule, sg13g2_buf_8    487       18.5 pF          1.013                 1.075
   default rule, sg13g2_buf_4    792       20.3 pF          1.049                 1.214
   signal nets                 40194                        1.052                 1.244

The 70 clock nets that the tree builder gave a non-default rule (``CTS_NDR_*``, double spacing) extract at 0.65 of what both estimates give them, since they have less coupling to neighbours. They are the root, the tree builder's delay chains and every clock gate's output. The bins' registers pass 7 of them on the way down, the free registers of the shot matcher and spectrum input 13, a lane 2 to 3. Summed along each register's clock path, the table-to-extraction move of those nets alone is -0.12 ns for the deep branches and -0.01 to -0.035 ns for the lanes, and the slower edges that they hand on move the default-rule nets below them by up to -0.15 ns more (metadata word gate, weak ``sg13g2_slgcp_1`` into a wide-spaced net). The lanes, which set the insertion delay, pass the fewest, so every other branch ends up early.

The default-rule leaves of ``sg13g2_buf_4`` are estimated 1.21 times their extraction on global routes, which sized them up to the far-sink limit: 306 registers of the bins got a buffer of their own.

The latest sinks are lane 1's clear flags (``access_clear``, ``add_clear``, ``capture_clear``, ``command_clear``, ``read_valid``), which the placer put at y = 1346 to 1391 um in channel B, beside the readout, while their gate and leaves are in channel A (y = 2117 um). Their leaf ``clkbuf_leaf_63_u_lane1.gated_clock`` runs around lanes 1 and 2's macro rows and arrives 0.25 ns after the rest of lane 1.

Worst setup endpoints
---------------------

For the worst hundred endpoints at extraction, launch and capture clock move together (median -0.179 and -0.176 ns from the table to the extraction), so the clock error cancels in their slack. The spread of -0.223 to +0.429 ns is in the data paths:

.. code-block:: text

   endpoint                                            slack   move  launch    data  capture
   u_lane1.read_sum[30]$_DFFE_PN0P_/D                 +0.884 -0.223  -0.148  +0.223   -0.149
   u_lane0.read_square[46]$_DFFE_PN0P_/D              +1.082 +0.260  -0.141  -0.272   -0.159
   u_shot_matcher.compare_metadata_older$_DFF_PN0_/D  +1.384 +0.429  -0.204  -0.361   -0.201

Stage by stage, each extreme comes from one or two nets with a weak driver:

- ``compare_metadata_older``: ``place11633`` (``sg13g2_buf_1``) drives ``net11632``, 311 um on Metal4 and Metal5, which the table gives 64 fF and the extraction 34 fF. That stage is 0.161 ns faster at extraction, the ``sg13g2_nor2_1`` ahead of it 0.080 ns.
- ``read_sum[30]``: ``increment_square[0]``'s output (``sg13g2_sdfrbpq_1``) and the ``sg13g2_inv_1`` after it drive ``_25090_``, 523 um, 441 of them on Metal5 among other long wires, which the table gives 115 fF and the extraction 121 fF, and the slower edge costs 0.148 ns twice.

These are the two ends of the spread that runs/layer-table.rst found for long wires on one layer (95 to 254 aF/um on Metal5). A scale of the table moves both ends the same way, so it cannot bring a span of 0.65 ns within 0.3 ns.

What followed
-------------

- Clock nets keep the default rule (``-apply_ndr none``), so that both estimates hold for every clock net as they do for the 1,370 default-rule ones.
- A lane's registers that the placer put in another lane's channel are moved into their own before the tree is built (lane 1's five flags on this placement).
- The bins go back to the tree builder's trees, whose leaves do not hang behind slow edges.
- The ECO stage times the routed database with its extraction and delays the subtrees that are still early.
- The table is judged again on the release run.
