route-1: first whole run to GDS and sign-off
============================================

.. image:: routed-1.png
   :height: 400

We built the design from an empty build folder by ``make signoff`` with ``NUM_CORES=8``, on the RTL of a7f9756 and
the flow with its first clock-tree and routing stages. The tree was the tree builder's own, with the macros' clock
pins moved onto lane leaves and a skew step judged on placement parasitics. Routing was clean, and the sign-off
command ran in full (both modes, ``-j 5``) on the result. Its verdict was SIGNOFF FAIL.

The flow took 31 minutes from synthesis to GDS: placement 4, clock tree 2, global routing 7 with its repair, detailed
routing 15 and finishing 2. The sign-off run took 33 minutes.

Tool lines
----------

.. code-block:: text

   clk sinks from 2.241 to 2.740 ns, late at the slow corner          (clock tree, placement parasitics)
   worst setup slack       0.290 ns
   worst hold slack        0.030 ns
   [INFO GRT-0096] Final congestion report:
   Total          1879033        391579           20.84%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 25 hold buffers.
   [INFO GRT-0012] Found 136 antenna violations.      ... Found 0 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.
   Design area 2358899 um^2 56% utilization.

   FAIL  slack        35 of 42 items passed
         fail setup/func/slow_1p08V_125C: -1.7899 ns, u_readout_sequencer.output_beat[0] to readout_tdata[33]
         fail hold/func/fast_1p32V_m40C: -0.16559 ns, u_lane2.read_sum[0] to u_lane2.u_sum.u_ram/A_DIN[0]
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk: 0.654 ns (at most 0.5)
                      slew/func/typ_1p20V_25C: 333.99 ps (at most 150), u_lane1.read_valid/CLK
   FAIL  electrical   302 slew and 190 capacitance pins over at the slow corner, worst _62708_/Y 517.8 fF
                      fanout: clkbuf_0_u_register_file.config_clk/X 32, clkbuf_0_pclk/X 16 (at most 8)
   FAIL  ir           drop/VSS: 4.0568 % (at most 3), 48.7 mV at clkbuf_6_60__f_clk_regs (845.52, 933.27)
   FAIL  structure    8 unread inputs: apb_paddr[0], apb_paddr[1], apb_pwdata[26] to [31]
   FAIL  crossings    6364 crossings with no [[crossing]] entry (the APB handshake)
   PASS  routing, antenna, drc, lvs, placement, macros, grid, power, bench, gatesim, equiv, rtl, mutants, coverage
   SIGNOFF FAIL spectrum_accumulator (not signed off)

Clock tree
----------

The tree builder balanced the lanes' gated trees on straight wires. On global routes the lanes arrived about 1 ns
after the rest (late arrivals at the slow corner, on global-routing parasitics):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Placement estimate (ns)
     - Global routes (ns)
   * - all ``clk`` sinks
     - 2.24 to 2.74
     - 2.22 to 3.79
   * - lanes 0 to 3
     - 2.3 to 2.7
     - 3.23 to 3.79
   * - the rest
     - 2.24 to 2.74
     - 2.22 to 2.78

The lanes' clock gates sat by their enable logic: lanes 2 and 3 below the lane 3 row, lanes 0 and 1 in channel A.
The tree builder fed them from one leaf buffer at (726, 1418) um, in the middle of the macro stack. Macro rows
can only be crossed in the corridors, so the wires to the gates and from the gates to their sinks ran around the
rows (0.33 and 0.40 ns of wire on the path to lane 2). Sign-off measured a skew of 1.49 ns and a clock-pin slew of
334 ps at the typical corner. The fix went into route-2.

Timing and electrical rules
---------------------------

At global routing the flow saw a setup slack of +0.176 ns and a hold slack of +0.020 ns, and sign-off saw -1.79 and
-0.166 ns. The failing setup path passes two nets of 391 and 274 fF (2.8 and 2.6 ns of gate delay) that the flow
estimated at 220 and 180 fF. The layer table was the platform's. Fitted to the extraction of this run
(``flow/tech/fit_layer_rc.py``), Metal5 carries twice the table's capacitance per micron, and every layer about a
fifth of its resistance, which matches the technology LEF's 0.103 ohm per square. The under-estimated capacitance
hid the slew and capacitance violations from repair, and the over-estimated resistance made short hold paths look
slower than they are. Route-3 takes the fitted table and repairs with 20% slew and capacitance margins and a hold
margin of 0.1 ns.

The root buffers of the configuration registers' gated tree and of ``pclk`` were left with 32 and 16 loads by the
tree builder. Route-3 splits such nets into groups of eight.

Supply drop
-----------

The only supply miss is on the VSS rail at y = 933.66 um, on the edge of lane 3's south keep-out. The SRAM grid's
halo ended on the middle of that rail, so the grid left out every via stack to the TopMetal1 straps between
x = 180 and 1460 um, and the rail was fed from its ends. Route-3 stops the SRAM grid's halo 0.56 um short of the
keep-out in y, which gives the rail its 22 stacks.

Open after this run
-------------------

- The fitted layer table predicts only 37.6% of the nets' extracted capacitance within 10% (median error 13%),
  against the nine in ten that the flow must reach. A per-layer model does not capture the coupling of this layout.
- The layout picture shows fill and wires, with no highlight of the clock tree.
