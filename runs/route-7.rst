route-7: a cell beside each SRAM pin at risk
============================================

Route-6 missed hold by 31 ps on seven SRAM data pins and left two pins over their load limit. The SRAM data pins
lost up to 0.15 ns of fast-corner hold slack from the global-route estimate to sign-off, more than the flow's hold
margin of 0.1 ns. One SRAM output was estimated at 49 fF against its 64 fF limit and extracted at 69 fF. A repair
buffer's net was estimated at 274 fF, over the flow's own target of 240 fF, because timing repair made it after
design-rule repair had run.

The hook after global routing (``flow/hooks/sram_inputs.tcl``) now repairs design rules once more, then gives a
cell of its own to every SRAM pin at risk: a delay cell (``sg13g2_dlygate4sd3_1``) to each input with less than
0.25 ns of hold slack, a buffer to each input over 80% of the slew limit, and a buffer to each output whose net
exceeds 38 fF. The SRAM paths have about 7 ns of setup slack, so the delay costs nothing. In this run that was 283
delay cells, 12 input buffers and 31 output buffers. The flow ran from route-6's clock tree in ``build/flow_r7``,
and sign-off ran only its slack, clock and electrical checks.

.. code-block:: text

   326 SRAM pins given a cell of their own
   worst slack max 0.17      (flow constraints, global routes)
   worst slack min 0.10
   FAIL  slack        42 of 43 items passed     (only the pending row for setup, now empty)
   FAIL  clocks       16 of 17 items passed     (only the pending row for clock-pin slew, now empty)
   FAIL  electrical   19 of 21 items passed     (only the pending rows for slew and capacitance, now empty)
   figures: setup_slack_ns=0.430282 hold_slack_ns=0.071303 clock_skew_ns=0.390045 clock_slew_ps=86.03
   own-clock-tree: func slow clk: insertion 2.383 ns, skew 0.399 ns: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-7
   * - setup WNS
     - +0.428 ns
     - +0.430 ns
   * - hold WNS (fast)
     - -0.031 ns, 7 pins
     - +0.071 ns
   * - slew / capacitance pins over
     - 0 / 2
     - 0 / 0
   * - clock-pin slew at typical
     - 86 ps
     - 86 ps
   * - clock skew and insertion, own check (slow)
     - 0.393 ns, 2.375 ns
     - 0.399 ns, 2.383 ns

The flow results (``make own-flow-results`` on this run): the layer table predicts 84.1% of signal nets within
10% of extraction on the routed wires, against 90%; the worst hundred setup endpoints gain up to 0.611 ns from
global routing to sign-off (``u_lane1.read_square[47]``), against 0.3 ns; and of the 1,137 endpoints that met the
global-route margin of 0.2 ns, none fails at sign-off. DRC, LVS and the other layout checks were not run on this
layout; the whole sign-off run of the same flow is the release run.

.. image:: route-7.png
   :height: 300
