route-26: release 1.2
=====================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of e68fa95 with empty build and home folders, and ``signoff run --release`` on the same build afterwards. It is route-25's flow with the ECO stage's repair of slew and capacitance on its extraction. Up to the ECO stage every database is route-25's, since nothing before it changed. The GDS took 48 minutes on 8 cores (global routing 9, detailed routing 15, the ECO stage 17 with its full route), and the sign-off run about 30 more.

.. image:: route-26.png
   :height: 400

The final database with the 30 spare clusters in green, the input port buffers in yellow along the west and south edges and the output port buffers in cyan along the east edge (``flow/picture.tcl`` with ``HIGHLIGHT="spare_* input* output*"``, as ``make picture`` runs it, on ``6_final.odb``).

.. code-block:: text

   figures: ... cell_area_um2=7.4698e+05 wire_length_um=2.5331e+06 power_mw=47.295 period_ns=9.708 setup_slack_ns=0.48337 hold_slack_ns=0.05575 ...
   SIGNOFF PASS spectrum_accumulator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS spectrum_accumulator: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
   func slow clk: insertion 2.451 ns at u_bin_statistics.g_bin\[16\].delay_sum\[1\]$_DFF_PN0_/CLK, earliest 2.029 ns at u_lane1.capture_square\[31\]$_DFFE_PN0P_/CLK, skew 0.421 ns
   own-clock-tree: PASS on build/flow/results/ihp-sg13g2/spectrum_accumulator/base/6_final.odb
   table on routed wires: total capacitance within 10% of extraction for 82.5% of 40786 signal nets (target 90%)
   table on routed wires, timed: worst 100 setup endpoints move by -0.220 to +0.026 ns from the table to the extraction (target 0.30 ns)
   global-route estimate: worst 100 setup endpoints move by +0.074 to +0.576 ns from global routing to sign-off (reported, no target)
   global-route margin 0.20 ns: 5320 listed endpoints met it and 0 did not; 0 of those that met it fail at sign-off
   FAIL the layer table predicts 82.5% of nets within 10%, under 90%

The sign-off command passes every check in both modes, and ``signoff run --release`` passes too (30 checks): 47.30 mW at the workload (goal 55 mW), cell area 0.7470 mm2 (goal 0.7510 mm2) with the 11,431 um2 of spare cells, setup +0.483 ns, hold +0.056 ns, static drop 0.071% (0.857 mV), clock-pin slew 83 ps, port skew 0.243 ns, no pin over a slew, capacitance or fanout limit, mutants 27 of 30 (20 of 20 in control), coverage 100% of lines and 99.0% of branches, no DRC marker, LVS clean. The electrical check also finds no port that meets logic without a buffer between. The own checks pass the clock tree (2.451 ns and 0.421 ns at the slow corner, every corner and mode), scan shift through all eight chains (5,707 flops, spare flops aside), four-state, TopMetal2 and current density. ``make signoff`` ends with an error for the one miss, ``flow-rc-fit`` (82.5%).

Against release 1.1 (route-22) the cells grew by 19,450 um2, of which 11,431 um2 are spares, and the power by 0.12 mW. The register that the tree builder hangs on an inner buffer of lane 2's tree is no longer the earliest sink. The table's slack move of the worst hundred narrowed from -0.285 to +0.050 ns to -0.220 to +0.026 ns.

Worst paths at sign-off (mode ``func``):

.. code-block:: text

   recovery, slow   0.4834  presetn -> u_link_reset_sync_clk.stage1 (RESET_B)
   setup, slow      1.4031  u_bin_statistics.read_delay_sum[1] -> u_bin_statistics.g_bin[10].delay_sum[39]
   output, slow     3.2579  u_metadata_input.meta_ready -> meta_ready
   hold, fast       0.0558  u_readout_sequencer.skid_data[61] -> u_lane3.add_valid (SCD)
   output hold, fast 0.1465 u_apb_interface.apb_prdata[15] -> apb_prdata[15]

The worst setup path is still the release of ``presetn`` into the ``clk`` side of the APB handshake's reset synchronizer, against its 8 ns budget from the ``pclk`` mean arrival, and it gained 0.18 ns. The data paths keep at least 1.40 ns.

ECO stage
---------

The ECO stage found route-25's two long nets again on its own extraction and mended them with the rest of the design-rule misses against the flow's constraints:

.. code-block:: text

   eco before: clk sinks from 2.035 to 2.572 ns (skew 0.537 ns) at the slow corner
   eco before: fast setup 1.169 ns, hold 0.037 ns
   eco: 2 clock buffers
   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 25 instances.
   [INFO RSZ-0038] Inserted 14 buffers in 32 nets.
   eco: 73 new or resized cells
   eco: 155 nets routed again
   eco: the detailed router stopped (DRT-1010), so every wire is routed again
   eco after: clk sinks from 2.081 to 2.553 ns (skew 0.472 ns) at the slow corner
   eco after: fast setup 1.168 ns, hold 0.055 ns

After the full route the stage's own extraction lists 22 pins over the flow's 1.2 ns of slew, the worst at 1.61 ns, and none over a capacitance limit. The sign-off command, which judges the Liberty's limits (2.507 ns), finds no pin over.

As in routes 24 and 25, the detailed router stopped on reading back short wires that turn onto a pin, so the stage routed the design again from its global routes.

Spare cells
-----------

``make spare-report`` on the final database (``SPARE_ODB``) finds all 900 spares in place, none in use and every tie net with at most eight pins:

.. code-block:: text

   kind                count   area um2     90% um largest um  at cell
   sg13g2_a21o_1          60      762.0      193.4      846.1  output1708 (1626.0, 292.9)
   sg13g2_nand2_1        120      870.9      186.5      806.2  output1708 (1626.0, 292.9)
   sg13g2_sdfrbpq_1       60     3810.2      197.0      824.6  output1708 (1626.0, 292.9)
   sg13g2_tiehi           30      217.7      198.9      865.0  output1708 (1626.0, 292.9)
   total                 900    11430.7
   spare cells and tie nets without dont_touch, flops aside: 0
   spare flops with dont_touch: 0
   spares in use: 0

The farthest logic cells are the readout's port buffers and the repair buffers on the wires to them along the east edge, 742 to 865 um from the nearest spare of a kind. 90% of the logic cells have every kind within 182 to 199 um (*Implementation flow*, Spare cells).

A change in metal only
----------------------

``flow/eco_change.tcl`` and ``flow/eco_route.tcl``, as ``make metal-eco`` runs them, on a copy of the final database with ``tests/cases/metal_eco_spare_buffer.tcl``, at 4 threads:

.. code-block:: text

   metal eco: spare_24_buf_2_0 in front of u_register_file.acknowledge$_DFF_PN0_/D on u_register_file.request_sync
   eco change: 3 nets changed
   eco route: 3 nets to route, 42608 nets held with 634670 shapes (15.6 s)
   eco route: detailed route 14.8 s
   eco route: 0 routing violations, 0 antenna violations, 39.0 s in all
   PASS  frozen       1 of 1 items passed, 48 s
           pass base_layers: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The change session took 16 s and the route 40 s of wall time. The three nets are the spare's tie net, the register's old data net and the buffer's new one. Their wires lie on Metal1 to Metal3 with Via1 and Via2 before and after, and no other net's wire changed. The frozen check ran in a sign-off configuration of its own: the block's, with ``files.odb`` set to the routed result and a ``[frozen]`` table whose ``start`` is the base and ``keep = ["base_layers"]``, run with ``--only frozen``. The trial is not released, and it was not taken on to fill, GDS, DRC or timing. A plain incremental route of the same change was not run. The ECO stage's own plain route stopped on the misread wires of this layout.
