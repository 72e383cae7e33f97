route-6: eight rounds of skew repair
====================================

Route-5's skew step stopped after four rounds with 61 leaves still early, and the own check read 0.704 ns of
skew. Route-6 takes route-5's placement and gives the step eight rounds (``flow/hooks/clock_repair.tcl``). The
flow ran from the clock tree in ``build/flow_r6``, and sign-off as for route-5, without the bench, mutant and
coverage checks.

.. code-block:: text

   clk sinks from 2.245 to 2.645 ns, late at the slow corner          (tree hook, global routes)
   own-clock-tree: func slow clk: insertion 2.375 ns, skew 0.393 ns
   PASS  drc          3 of 3 items passed
   FAIL  slack        41 of 43 items passed
           fail hold/func/fast_1p32V_m40C: -0.030521 ns (at least 0), u_lane3.read_sum[7]$_DFFE_PN0P_/Q to
           u_lane3.u_sum.u_ram/A_DIN[7]; 7 of 11860 endpoints miss, by 0.07126 ns in all
   FAIL  electrical   15 of 20 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout16755/X 332.5 fF (at most 300),
           u_lane2.u_sum.u_ram/A_DOUT[28] 69.42 fF (at most 64)

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-6
   * - clock skew, own check (slow)
     - 0.704 ns
     - 0.393 ns
   * - clock skew, sign-off figure
     - 0.693 ns
     - 0.384 ns
   * - clock insertion, own check (slow)
     - 2.396 ns
     - 2.375 ns
   * - setup WNS
     - +0.428 ns
     - +0.428 ns
   * - hold WNS (fast)
     - -0.010 ns, 6 pins
     - -0.031 ns, 7 pins
   * - capacitance pins over
     - 0
     - 2
   * - power
     - 63.8 mW
     - 64.3 mW

The skew target is met. The hold misses are again SRAM data pins, whose fast-corner hold slack at global routing
was 0.12 ns and fell by 0.15 ns at sign-off (``u_lane3.u_sum.u_ram/A_DIN[7]``). Of the two load misses, the first
is a repair buffer whose net the flow estimated at 274 fF, over its own target of 240 fF: timing repair made the
net after design-rule repair had run. The second is an SRAM output whose net the flow estimated at 49 fF against
the limit of 64 fF. Both lead to the SRAM pin hook of route-7.

.. image:: route-6.png
   :height: 300
