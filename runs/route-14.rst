route-14: release 1.0, make signoff from a clean checkout
=========================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of 8102af2 with empty build and home folders. It carries the split flow, the layer table fitted on route-7 and scaled by 1.048, the lane clock gates moved at the tree as in route-9, and the SRAM input slew target at 70% of the limit, and rebuilt every stage from synthesis. The GDS was written 48 minutes after the start, and the sign-off run took 38 minutes on 8 cores while a ``signoff run --release`` shared the machine. The own checks and the views followed.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=7.5095e+05 power_mw=63.432 setup_slack_ns=0.42297 hold_slack_ns=0.060203
   SIGNOFF PASS spectrum_accumulator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own-scan-shift: PASS: 8 chains, 5707 flops, on build/own/scan_shift/6_final.v
   own-four-state: PASS: spec_tready, meta_ready, readout_tvalid, readout_tlast, apb_pready, apb_pslverr, scan_out known in every cycle after reset
   func slow clk: insertion 2.376 ns at u_bin_statistics.g_bin[3].delay_sum[15]$_DFF_PN0_/CLK,
     earliest 1.942 ns at u_lane3.square_high[5]$_DFF_PN0_/CLK, skew 0.434 ns
   own-clock-tree: PASS on build/flow/results/ihp-sg13g2/spectrum_accumulator/base/6_final.odb
   own-no-topmetal2: PASS: no shape on TopMetal2 ... the kit's TM2.bR spacing rule has nothing to judge
   own-current-density: PASS: every supply segment within the DC current limits of the kit's technology LEF
   table on routed wires: total capacitance within 10% of extraction for 83.7% of 41719 signal nets (target 90%)
     of which 1253 nets over 300 um: 42.6% within 10%, median error +5.3%
   table on routed wires, timed: worst 100 setup endpoints move by -0.052 to +0.249 ns from the table to the extraction (target 0.30 ns)
   global-route estimate: total capacitance within 10% of extraction for 26.5% of 43902 nets; wire capacitance 1.54 times the extracted at the median
   global-route estimate: worst 100 setup endpoints move by +0.167 to +0.941 ns from global routing to sign-off (reported, no target)
   global-route margin 0.20 ns: 6574 listed endpoints met it and 1 did not; 0 of those that met it fail at sign-off
   FAIL the layer table predicts 83.7% of nets within 10%, under 90%

The sign-off command passes every check in both modes. Of the project's own checks, only the first flow result misses, on the share of nets that the layer table predicts within 10% (row ``flow-rc-fit`` of the pending list, and ``runs/layer-table.rst``), so ``make signoff`` ends with an error and the design is not signed off. The slack move of the worst hundred with the table's parasitics holds (-0.052 to +0.249 ns), and so does the second result.

The table SPEF carries the table's values exactly. The first net of the design, ``_00000_``, has four wire segments (``CHECK_NETS``):

.. code-block:: text

   check _00000_ Metal2 0.480 um: 0.2221 ohm, 0.07684 fF (OpenRCX 0.2992 ohm, 0.06042 fF)
   check _00000_ Metal2 50.400 um: 23.3156 ohm, 8.06823 fF (OpenRCX 22.2640 ohm, 5.52519 fF)
   check _00000_ Metal3 17.280 um: 8.0232 ohm, 3.54674 fF (OpenRCX 7.6912 ohm, 1.50608 fF)
   check _00000_ Metal2 7.140 um: 3.3030 ohm, 1.14300 fF (OpenRCX 3.2296 ohm, 0.72919 fF)

50.4 um of Metal2 at 0.462611 ohm/um and 1.60084e-4 pF/um gives 23.3156 ohm and 8.0682 fF, and the net's total in the SPEF, 0.0128348 pF, is the sum of its four segments (12.8348 fF). Its six vias carry 20 ohm each.

Stage margins (``make margins``) and the lane clock-gate enables:

.. code-block:: text

   stage         endpoints within 1 ns  largest loss to sign-off  moves of the worst 100 (least, median, most)
   placement     6                      +0.358 ns                 -0.546 -0.343 +0.160 ns
   clock_tree    13                     -0.138 ns                 -0.390 -0.052 +0.319 ns
   global_route  254                    -0.167 ns                 +0.167 +0.640 +0.941 ns

.. list-table:: Worst enable slack of the four lane clock gates (ns)
   :header-rows: 1

   * - Placement
     - Tree, placement parasitics
     - Tree, its global routes, before repair
     - Sign-off
   * - 5.330 (lane 3)
     - 2.817 (lane 2)
     - 2.670 (lane 2)
     - 3.119 (lane 2)

The figures against the targets stand in the README. Cell area 0.7510 mm2 (56.4% with the macros), power 63.4 mW at the workload, static drop 1.22 mV (0.10%), clock-pin slew 113 ps at the typical corner, port skew 0.237 ns. The pins, supply straps and scan chains are the same as route-7's (compared file by file).

.. image:: route-14.png
   :height: 300
