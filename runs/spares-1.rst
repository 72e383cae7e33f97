spares-1: spare cells on route-22's placement
=============================================

Trial of the spare-cell hook on bb735c1 with the changes of *Implementation flow* (Spare cells), at 4 threads. Route-22's ``3_3_place_gp.odb``, ``2_floorplan.odb``, its SDC files and its tech folder were copied into a fresh work folder, and the ORFS steps ran from there: ``do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc``, then ``do-cts`` and ``do-5_1_grt``. Resize took 20 s, detailed placement 57 s, the clock tree 3 min 44 s and global routing 9 min 33 s.

.. code-block:: text

   spares: 30 clusters, 900 cells, 11431 um2
   [INFO RSZ-0038] Inserted 73 buffers in 76 nets.
   check-floorplan: floorplan, pins, scan and layers as planned
   PASS  constrained  19 of 19 items passed, 27 s        (signoff run --early on 3_place.odb)
   long nets: 1498 drivers sized, 524 buffered
   290 SRAM pins given a cell of their own

The first placement stopped in ``check_place.tcl`` on the tied clocks of the spare flops (``check_setup: Warning: There are 60 unclocked register/latch pins.``). The check now leaves out pins held constant, as the sign-off's early run does, which passed ``constrained`` on the database that followed. The first global routing stopped in the long-net step with ``[ERROR EST-0104] inconsistent parasitics state``. ``estimate_parasitics`` leaves odb reporting every edit to the estimator until the next resizer command ends, and the step's first net (``_00000_``, 3.3 fF against route-22's 7.5 fF) now took a size ahead of the first buffer insertion. Five short sessions on the clocked database showed the rule: a size followed by a buffer insertion stops, a buffer insertion first does not, and a size followed by routed estimates and ``repair_design`` stops unless a placement estimate comes between them. The step now inserts its buffers first and estimates placement parasitics once before the routed ones, and global routing then passed.

Every spare survived each stage. ``make spare-report`` gave the same lines on ``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb``:

.. code-block:: text

   total                 900    11430.7
   spare tie nets: 210, at most 8 pins on one
   spare cells and tie nets without dont_touch, flops aside: 0
   spare flops with dont_touch: 0
   spares in use: 0
   spare inputs off their tie nets: 0

No ODB-0370 or other error appears in the logs of the clock tree or of the global routing that passed. Global routing routed all 210 tie nets.

The flow is deterministic here. The same resize and detailed placement steps without spares, in a second clone, wrote a ``3_5_place_dp.odb`` identical to route-22's (same MD5). Every difference below is therefore the spares' own. Legalizing them displaced their neighbours (total displacement 127,781 um against 111,975 um, legalized HPWL 1,862,232 um against 1,852,396 um), and the later stages started from that placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-22
     - spares-1
   * - clock tree: worst setup before repair (``cts_summary.txt``)
     - -1.695 ns
     - -1.978 ns
   * - clock tree: total negative slack
     - -11.912 ns
     - -13.348 ns
   * - clock tree: endpoints under the 0.30 ns margin
     - 79
     - 87
   * - clock tree: worst hold before repair
     - -0.447 ns
     - -0.420 ns
   * - clock tree: ``clk`` sinks at the slow corner, on global routes
     - 2.099 to 2.592 ns
     - 1.974 to 2.567 ns
   * - global routing: overflow
     - 0
     - 0
   * - global routing: total wirelength
     - 3,241,396 um
     - 3,253,586 um
   * - global routing: hold buffers (stock repair, then the hook's)
     - 891 and 56
     - 964 and 76
   * - global routing: long-net step
     - 1,510 sized, 541 buffered
     - 1,498 sized, 524 buffered
   * - global routing: SRAM pins given a cell
     - 255
     - 290
   * - global routing: last ``worst slack max``
     - 0.20 ns
     - 0.19 ns
   * - global routing: last ``worst slack min``
     - 0.10 ns
     - 0.02 ns

Setup ends the stage within 0.01 ns of route-22 against its 0.2 ns margin. Hold ends 0.02 ns above zero, under the 0.1 ns margin: the hook's hold repair reached 0.100 ns, and the detailed placement and routes after it took the worst endpoint down to 0.02 ns, where route-22 lost 0.01 ns. Which endpoint that is was not looked into. The ECO stage repairs hold to 0.08 ns on the extraction, so this alone fails nothing, but the spares do move the stages' results by run-to-run amounts.

Not run: detailed routing, the ECO stage, finishing and the full sign-off, so the frozen check, DRC, LVS and the sign-off's view of the spares' open outputs and tied inputs are not checked. ``flow/eco.tcl`` was not run with spares present. Its steps that touch them were tried alone: ``odb::dbWire_destroy`` on a dont_touch tie net passes, and repair leaves dont_touch cells alone. The own scan shift check was not run. Its new count of scan flops gives 5,707 on a netlist written from ``3_place.odb``, the length of the eight chains together, where the old count gave 5,767.
