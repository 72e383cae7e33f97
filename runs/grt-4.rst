grt-4: bin statistics update over two cycles, judged at global routing
======================================================================

Route-3 missed setup at sign-off by 0.614 ns on 110 endpoints of the bin statistics update, where the one-hot
select of the requested bin, the 24:1 AND-OR and the 42-bit add shared one cycle. Commit b2f0106 selects the bin's
count and sum in the cycle of the request and registers them, so the add and the write have a cycle of their own.

We built b2f0106 with the flow of route-3 in a separate build folder (``make WORK=build/flow_rtl2 NUM_CORES=6 grt``)
and stopped at global routing, since a whole run and its sign-off would not have ended in the time left.

.. code-block:: text

   Total          1878425        387506           20.63%             0 /  0 /  0
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.656 |      -70.7 |       -7.6 |     99 | u_bin_statistics.g_bin\[23\].u_clock_gate.u_cell/SCE
         10* |       0 |       7 |        2 |      0 |     1 |    +0.0% |   -0.072 |      -69.0 |       -0.7 |     99 | u_bin_statistics.g_bin\[10\].delay_sum\[35\]$_DFF_PN0_/D
       final |       0 |      25 |        9 |      0 |     3 |    +0.0% |    0.189 |      -68.8 |        0.0 |      4 | u_register_file.acknowledge$_DFF_PN0_/RESET_B
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |       0 |     932 |            0 |    +0.6% |   0.100 |   0.000 | u_bin_statistics.request_delay[23]$_DFF_PN0_/SCD

.. list-table::
   :header-rows: 1

   * - Figure at global routing
     - route-3 (c5c397d)
     - grt-4 (b2f0106)
   * - worst setup slack after repair
     - +0.049 ns
     - +0.189 ns
   * - overflow
     - 0
     - 0

The update path is better by 0.14 ns at global routing but is still the worst path before repair, now from the
selected sum through the add and out to the 24 bins' registers. Route-3 lost 0.66 ns between global routing and
sign-off, so the split alone is unlikely to close setup. The cause of that loss, the layer table's error on long
nets, is open in the pending list. The worst path's report was not read beyond the repair log, and no detailed
routing or sign-off was run on b2f0106.
