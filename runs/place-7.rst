place-7: placement at 24 bins
=============================

.. image:: placement.png
   :height: 400

The design now has 24 delay bins, the value that comes nearest 32,000 logic cells. We placed it with the flow of
place-6, changed only in the name of the floorplan-stage check, by ``make place`` with ``NUM_CORES=8``. It meets
setup at the slow corner with 0.79 ns to spare, and no endpoint is under the placement margin of 0.6 ns.

Tool lines
----------

.. code-block:: text

   1_synth                            1            197 2a6811ca4b70e2198c5e
   [INFO IFP-0104] Effective utilization:                0.533
   [INFO RSZ-0042] Inserted 960 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 466 tie sg13g2_tiehi instances.
   [INFO RSZ-0026] Removed 9172 buffers.
   scan: 5649 scan flops, enable on scan_en
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   scan chain 0:  795 flops from u_core_reset_sync.stage1$_DFF_PN0_ to u_delay_correction.stage1_c2_edge_low\[18\]$_DFF_PN0_
   scan chain 7:   81 flops from u_apb_interface.request_addr\[8\]$_DFFE_PP_ to u_apb_interface.request_wdata\[14\]$_DFFE_PP_
   3_3_place_gp                     119            776 0774ff9d8ae268b01a8e
   3_4_place_resized                 68            390 8d7de029291b2f7cc5ae
   [INFO DPL-0311] Found 0 overlaps between adjacent cells.
   Design area 2289496 um^2 55% utilization.
   [INFO PSM-0040] All shapes on net VDD are connected.
   clock clk: 29 cells between the port and its registers

   worst setup slack      0.794 ns
   total negative slack   0.000 ns
   failing endpoints          0
   endpoints under the 0.60 ns margin 0
   worst hold slack      -0.216 ns (ideal clocks, before hold repair)

        utilization 54.6%: cells 0.6730 mm2, macros 1.6165 mm2, core 4.1947 mm2
        5649 scan flops, 0 other flops or latches
        chain 0: 795 flops on clk
        chain 7: 81 flops on pclk
   check-floorplan: floorplan, pins, scan and layers as planned

Synthesis took 31 s and gave 43,005 cells with the eight macros, of which 9,172 are ABC buffers and 2 ties, so
33,823 logic cells, and 5,649 flops. The whole flow to placement took 5.6 minutes.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Path
     - Levels
     - Slack (ns)
     - Cause
   * - ``presetn`` to ``u_link_reset_sync_clk`` reset pins
     - 3
     - +0.794
     - the port's 8 ns budget against the one-period bound of the crossing
   * - ``u_bin_statistics.request_select[23]`` to ``g_bin[15].delay_sum[34]``
     - 29
     - +1.083
     - select, 42-bit add and write in one cycle (RTL)
   * - ``u_lane2.use_last_write`` to ``u_lane2.read_square[47]``
     - 40
     - +1.104
     - forwarding select and 48-bit add in one cycle (RTL)
   * - ``u_readout_sequencer.read_pointer`` to ``output_bin[1]``
     - 13
     - +1.142
     - 

.. code-block:: text

   Startpoint: u_bin_statistics.request_select[23]$_DFF_PN0_
   Endpoint: u_bin_statistics.g_bin[15].delay_sum[34]$_DFF_PN0_
        2    0.449    0.449 ^ u_bin_statistics.request_select[23]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        8    0.585    1.034 ^ fanout16760/X (sg13g2_buf_1)
        7    0.586    1.620 ^ place15492/X (sg13g2_buf_1)
        8    0.611    2.231 ^ place15490/X (sg13g2_buf_1)
        7    0.617    2.848 ^ place15489/X (sg13g2_buf_1)
        1    0.391    3.238 v _55008_/Y (sg13g2_a221oi_1)
        ...                    select and 42-bit add
        6    0.310    7.690 ^ place11748/X (sg13g2_buf_2)
        7    0.255    7.944 ^ place11747/X (sg13g2_buf_1)
                      7.946   data arrival time
                      9.029   data required time
                      1.083   slack (MET)

Each one-hot select bit still passes four fanout-8 buffers in series (2.4 ns) to reach the 58 multiplexer inputs of
its bin, because the placement repair strings its buffers along the wire instead of building a tree. Repair after
the clock tree can rebuild these nets. Both RTL paths keep more than the placement margin.

Open after this run
-------------------

- Lane 3 has half of its flops in the south region, and the readout's row buffer 61% of its flops in channel B.
  Placement regions would hold them apart, but global placement diverges with them (place-3).
- 8 ``A_DIN`` pins of the lane 0 and lane 1 macros are up to 0.14 ns over their 0.6 ns slew limit. The one
  examined in place-5 was driven by a ``sg13g2_nor2_1`` over 30 fF, and the platform sets MATCH_CELL_FOOTPRINT,
  which limits what repair may resize. Repair after the clock tree must take them.
- Hold is not repaired before the clock tree. The SRAM inputs need about 0.8 ns of delay each.
- The flow stops at placement, so there is no clock tree, routing or DRC count yet.
