route-28: first layout of release 2.0
======================================

Release 2.0 keeps each reset's asynchronous assertion in its own clock domain and carries release 1.3's ``STATUS.DROPPED`` in the RTL, so it needs new base layers. Route-28 ran ``make gds`` on 8 threads in the working build, with the RTL, constraints and flow of commit 79f3c70, to judge the layout ahead of the release run, and then the sign-off command on 4 threads. The flow is release 1.2's, and the floorplan, pins and spare clusters are built by the same scripts.

Stages
------

.. code-block:: text

   4_1_cts      391 s    clk sinks from 2.180 to 2.570 ns, late at the slow corner
   5_1_grt     1237 s    worst slack max 0.27, worst slack min 0.10
   5_2_route   1821 s
   eco before: clk sinks from 2.085 to 2.571 ns (skew 0.486 ns) at the slow corner
   eco before: slow setup 0.598 ns, hold 0.133 ns
   eco before: fast setup 3.358 ns, hold -0.018 ns
   eco: 113 new or resized cells
   eco: the detailed router stopped (DRT-1010), so every wire is routed again
   eco after: clk sinks from 2.082 to 2.547 ns (skew 0.465 ns) at the slow corner
   eco after: slow setup 0.299 ns, hold 0.080 ns
   eco after: fast setup 3.168 ns, hold 0.038 ns

Global and detailed routing took about twice as long as in route-26 (9 and 15 minutes there). The worst setup path of releases 1.0 to 1.3, the release of ``presetn`` into the ``clk`` side of the handshake's reset synchronizer, is gone with that synchronizer.

Sign-off
--------

Every check that ran passed but one (the run was stopped after the power, grid, timing and constraint groups, once the release run had started; gate simulation, mutants, coverage, IR drop and DRC were left to it):

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  lvs          11 of 11 items passed, 2487 s
   FAIL  electrical   17 of 19 items passed, 2696 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout17749/X 302.1 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout17749/X 302.1 fF (at most 300)
   PASS  slack        42 of 42 items passed, 2697 s

The crossing check passed with each ``reset`` entry limited to its own domain's synchronizer (run crossings-1). The bench passed all 12 runs with the testbench of commit a34cb93. The project's clock-tree check, with the slow corner's capacitance now scaled by 1.12, read ``func slow clk: insertion 2.547 ns ..., skew 0.465 ns``, the ECO stage's own figures.

``fanout17749`` is a buffer that the ECO stage's repair added before its final route. Its net had no wires when the repair judged it, and the full route that follows took it over the limit. The ECO stage's own figures after the route listed it too (``fanout17749/X 0.30 0.30 -0.00 (VIOLATED)``).

Drive fix
---------

A stage after the ECO stage now lists the pins over their capacitance limit on the scaled extraction and splits each one's loads onto a spare buffer in metal only (*Implementation flow*, Drive fix). Three trials on route-28's ECO database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Spare
     - Diodes
     - Held route
   * - 1
     - ``spare_20_buf_2_1``, nearest to the far loads' centre
     - moved with the far loads
     - 0 routing violations, 1 antenna violation (``net17748`` at the spare's input, Metal3 ratio 708 against 200)
   * - 2
     - ``spare_2_buf_2_0``, nearest to the far gates' centre
     - kept on the driver's net
     - 0 routing violations, 1 antenna violation (``drive_fix_net_0`` at ``place12997/A``, ratio 263 against 200)
   * - 3
     - ``spare_2_buf_2_0``, nearest to the driver
     - moved with the far loads
     - 0 routing violations, 0 antenna violations, 90.2 s in all

.. code-block:: text

   drive fix: 1 output pins over their capacitance limit
   drive fix: spare_2_buf_2_0 takes 5 of 8 pins of fanout17749/X (net17748)
   eco change: 3 nets changed
   eco route: 3 nets to route, 43003 nets held with 639164 shapes (44.7 s)
   eco route: 0 routing violations, 0 antenna violations, 90.2 s in all

Trial 3 is the stage as committed (3673525). The release run, route-29, runs it from a clean clone.
