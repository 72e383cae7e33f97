route-5: lane 3 facing south, SRAM input buffers, refitted layer table
======================================================================

Route-4 left three kinds of miss, and each was traced to a cause before this run:

- Lane 3's SRAM data pins faced channel B, but half of lane 3's registers were placed south of its row, so the
  wires to its pins ran around the row (1.70 ns of slew against the macros' 0.595 ns). Channel B could not hold two
  lanes beside the readout's row buffer. Lane 3 now stands in R0 with its pins towards the south region (review
  row L1).
- Slew at SRAM data pins of lanes 0 and 1 (up to 0.97 ns): nor2_1 gates beside the pin with slow rising outputs.
  The global-route repair saw 22 of them and fixed none, since the net is short and the driver is not sized up.
  A hook after global routing (``flow/hooks/sram_inputs.tcl``) gives each such pin a buffer of its own.
- Long nets driven by weak cells: the readout's output path had a ``nand2_1`` on 169 fF and a ``buf_1`` on
  322 fF, and its slack fell by 1.38 ns from global routing to sign-off. The layer table had been fitted to
  route-1's wire capacitance alone; refitted to route-4's total net capacitance, Metal4 and Metal5 carry 17% more
  per micron, and the flow now repairs every net to 1.2 ns of slew (``flow/flow.sdc``).

A far register on a lane's gated tree (``u_lane1.read_valid``, placed beside the row buffer) also got its clock
over a 730 um wire (330 ps at typical in route-4). The tree hook now puts a buffer beside each clock pin whose
slew exceeds 0.18 ns at the slow corner on global routes (five in this run).

The flow ran from the floorplan in ``build/flow_r5`` (8 threads), and sign-off without the bench, mutant and
coverage checks, which do not read the layout (``signoff run ... --only`` on every other check).

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  slack        41 of 43 items passed
           fail hold/func/fast_1p32V_m40C: -0.009505 ns (at least 0), u_lane1.read_square[30]$_DFFE_PN0P_/Q to
           u_lane1.u_square.u_ram/A_DIN[30]; 6 of 11860 endpoints miss, by 0.0386 ns in all
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ... remove the row
   FAIL  electrical   19 of 21 items passed   (only the pending rows for slew and capacitance, now empty)
   FAIL  clocks       16 of 17 items passed   (only the pending row for clock-pin slew, now empty)
   own-clock-tree: func slow clk: insertion 2.396 ns, skew 0.704 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - setup WNS (sign-off)
     - -0.046 ns
     - +0.428 ns
   * - hold WNS (sign-off, fast)
     - +0.006 ns
     - -0.010 ns on 6 SRAM data pins
   * - clock-pin slew at typical
     - 330 ps
     - 98 ps
   * - slew / capacitance pins over
     - 65 / 40
     - 0 / 0
   * - clock skew (own check, slow)
     - 0.632 ns
     - 0.704 ns
   * - standard-cell area, power
     - not measured
     - 0.749 mm2, 63.8 mW

The skew step ran out of rounds: with its window narrowed to 0.4 ns it needs more than the four rounds it had
(61 leaves were still early at the end), so the spread was 0.77 ns on global routes. Route-6 gives it eight.
Hold at the SRAM data pins is met at global routing (+0.027 ns with the hold margin of 0.1 ns not reached) and
missed at sign-off.

.. image:: route-5.png
   :height: 300
