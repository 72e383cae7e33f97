route-27: release 1.3
=====================

Release 1.3 is release 1.2's layout with ``STATUS.DROPPED`` and the ``ID`` revision made in metal only. The run used one fresh clone with an empty home folder and 8 cores. ``make gds`` on commit 725a1c4 rebuilt release 1.2's layout from its committed inputs in 43 minutes. The clone was then moved on to commit 72b7174, which leaves every input of release 1.2's stages as it was, so ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` built no stage of the base again. It made the change in metal, signed off release 1.2 and release 1.3 with their own configurations, and ran the own checks and views of both, in 85 minutes.

Base
----

The rebuilt ``6_final.odb``, ``6_final.def`` and ``6_final.v`` are identical to route-26's (md5), and the change's gate on the DEF's checksum passed. The sign-off command gave the same figures as route-26:

.. code-block:: text

   SIGNOFF PASS spectrum_accumulator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of the own checks only ``own-flow-results`` failed, on the layer table's share of nets within 10%, as in route-26:

.. code-block:: text

   table on routed wires: total capacitance within 10% of extraction for 82.5% of 40786 signal nets (target 90%)
   table on routed wires, timed: worst 100 setup endpoints move by -0.220 to +0.026 ns from the table to the extraction (target 0.30 ns)
   global-route margin 0.20 ns: 5320 listed endpoints met it and 0 did not; 0 of those that met it fail at sign-off

Change
------

The change took the ten spares of trial eco-3 and changed the same 32 nets. The held route repeated eco-3's passes on 8 threads:

.. code-block:: text

   eco route: 4 routing violations, 0 antenna violations, 356.2 s in all
   metal eco: pass 1 left violations against held nets, routing them again too:
   eco route: 34 nets to route, 42586 nets held with 634121 shapes (19.4 s)
   eco route: 0 routing violations, 0 antenna violations, 100.0 s in all

Release 1.3's sign-off:

.. code-block:: text

   PASS  frozen       1 of 1 items passed
           pass base_layers: 0 changes
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS spectrum_accumulator-dropped_flag: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (base of route-27)
     - Release 1.3
   * - setup slack, slow corner
     - +0.483 ns
     - +0.482 ns
   * - hold slack, fast corner
     - +0.056 ns
     - +0.056 ns
   * - workload power, typical corner
     - 47.295 mW
     - 47.304 mW
   * - standard-cell area
     - 0.7470 mm2
     - 0.7470 mm2
   * - wire length
     - 2,533,095 um
     - 2,536,093 um
   * - clock insertion and skew, own check
     - 2.451 ns, 0.421 ns
     - 2.451 ns, 0.421 ns
   * - static drop
     - 0.071%
     - 0.071%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 99.04%
     - 100%, 99.05%
   * - scan flops, chain 0
     - 5,707, 803
     - 5,708, 804

The frozen check found 0 cells added, removed, moved or resized and 34 nets rerouted. The three surviving mutants are those of release 1.2 (a lane's write-slot source, the request synchronizer's second stage, the clock at the counter gate). The one mutant drawn in the flag register, its set value inverted, is caught by the ``short_shot`` run. The scan shift, four-state, clock-tree, TopMetal2 and current-density checks passed on release 1.3's layout, the scan shift with chain 0 at 804 flops. Its views read back, its LEF is identical to release 1.2's, and its Liberty models meet flat timing within 0.7 ps at every port.

The layout picture of the change is that of eco-3 (``runs/eco-3.png``), since route-27 changed the same cells and nets.

Not run: the antenna deck beyond the sign-off command's check, and a scan shift of release 1.3 at gate level with delays.

``signoff run --release`` with release 1.3's configuration on the same build, started once ``make signoff`` had finished:

.. code-block:: text

   SIGNOFF PASS spectrum_accumulator-dropped_flag: 31 passed; not applicable: rebuilt, levels, faults
