route-2: a clock trunk up the west corridor
===========================================

This run took the placed design of route-1 and changed only the clock tree, to bring the lanes' clock back in
line with the rest (see route-1). It was judged at global routing and stopped in detailed routing, so that route-3
could take the threads.

Changes
-------

- The four lanes' clock gates are placed at the west end of the channel that their macros' pins face, before
  the tree is built (``flow/hooks/clock_tree.tcl``).
- After the tree is built, the gates are fed by a trunk of our own: five ``sg13g2_buf_16`` from the clock port up
  the west corridor, tapped at channel B after three and at channel A after five. The tree builder's buffers that
  fed only the gates are removed (``flow/hooks/clock_repair.tcl``).
- The skew step is judged on global routes instead of placement parasitics. It removes the tree builder's delay
  buffers from the latest paths until they arrive by 2.7 ns, and puts an ``sg13g2_buf_2`` ahead of each leaf that
  arrives more than 0.5 ns before the latest sink.
- Timing repair is left to the global-routing stage. After the incremental routes of the skew step,
  ``repair_design`` stopped with ``[ERROR EST-0104] inconsistent parasitics state`` twice, also after a fresh
  ``global_route``.

Tool lines
----------

.. code-block:: text

   clock gate of lane 2 at (234.7, 1360.8)
   clock trunk reaches channel_b at 1353.3 um after 3 buffers
   clock trunk reaches channel_a at 2179.2 um after 5 buffers
   removed clkbuf_leaf_0_clk, which clocks nothing now
   latest sink u_readout_sequencer.row_square[77]$_DFFE_PN0P_/CLK at 3.215 ns, removing delaybuf_30_clk
   round 0: 252 leaves before 2.203 ns
   clk sinks from 2.208 to 2.711 ns, late at the slow corner
   [INFO RSZ-0046] Found 260 endpoints with hold violations.

Before and after
----------------

Figures at the end of global routing, on global-routing parasitics with the platform's layer table. Clock arrivals
are the late ones at the slow corner.

.. list-table::
   :header-rows: 1

   * - 
     - route-1
     - route-2
   * - ``clk`` sinks (ns)
     - 2.22 to 3.79
     - 2.21 to 2.80
   * - lanes (ns)
     - 3.23 to 3.79
     - 2.23 to 2.80
   * - macro clock pins (ns)
     - 3.29 to 3.76
     - 2.29 to 2.65
   * - setup WNS / TNS (ns)
     - +0.176 / 0
     - +0.070 / 0
   * - hold WNS (ns)
     - +0.020
     - -0.001
   * - overflow
     - 0
     - 0

Not checked
-----------

Detailed routing was stopped, so this run has no DRC count or sign-off figures. Its layer table is the one that
route-1 showed to be wrong, so its slacks carry the same error.
