route-8: make signoff from a clean checkout
===========================================

The release run: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of d59dbb1 with an empty
build folder and an empty home folder. It carries the flow of route-7 and the RTL frozen at b2f0106, and rebuilt
every stage from synthesis. The GDS was written 43 minutes after the start, while a CI run shared the machine for
the first 11 of them, and the whole sign-off run took 34 minutes on 8 cores.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS spectrum_accumulator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own-scan-shift: PASS: 8 chains, 5707 flops, on build/own/scan_shift/3_place.v
   own-four-state: PASS
   own-clock-tree: PASS on build/flow/results/ihp-sg13g2/spectrum_accumulator/base/6_final.odb
   own-no-topmetal2: PASS: no shape on TopMetal2 ... the kit's TM2.bR spacing rule has nothing to judge
   own-current-density: PASS: every supply segment within the DC current limits of the kit's technology LEF
   table on routed wires: total capacitance within 10% of extraction for 84.1% of 41701 signal nets (target 90%)
   worst 100 setup endpoints: largest move +0.611 ns from global routing to sign-off, at
     u_lane1.read_square[47]$_DFFE_PN0P_/D (target 0.30 ns)
   global-route margin 0.20 ns: 1137 listed endpoints met it and 0 did not; 0 of those that met it fail at sign-off
   FAIL 2 flow results missed

The sign-off command passes. ``make signoff`` ends with an error, because the flow results miss two of their three
targets; the row ``flow-rc-fit`` of the pending list gives the cause. The scan shift check of this run read the
placed netlist, since ``make signoff`` did not pass it the final one. It was run again on this run's final netlist
(``make own-scan-shift SCAN_ODB=build/flow/results/.../6_final.odb``), where all 8 chains and 5,707 flops shift
through, and ``make signoff`` now names the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8
   * - setup, hold WNS
     - +0.430 ns, +0.071 ns
   * - clock insertion and skew, own check (slow)
     - 2.383 ns, 0.399 ns
   * - clock-pin slew at typical, port skew
     - 86 ps, 0.226 ns
   * - static IR drop
     - 0.06% (0.72 mV)
   * - standard-cell area, utilization
     - 0.7545 mm2, 56.5%
   * - power (workload activity)
     - 64.3 mW
   * - bench, mutants, coverage
     - 16 of 16 items; 27 of 30 caught; 100% lines, 99.3% branches

Setup and hold equal route-7's to the picosecond. Its figures are in ``signoff.csv``.

.. image:: route-8.png
   :height: 300
