eco-1: the ECO stage on route-17's routed database
==================================================

The ECO stage (``flow/eco.tcl``) was first run by hand on route-17's routed and filled database (``5_3_fillcell.odb``), on 6 threads, before any full run relied on it. Three trials were needed.

The first routed only the nets that it had changed. The detailed router stopped on routes of its own that it read back as non-orthogonal wires, on port and macro-pin nets that the stage had not touched:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1639.68, 715.26) end=(1548, 715.68), layer Metal3 on net readout_tdata[48]
   Error: eco.tcl, 152 DRT-1010

With the wires of those nets taken up as well, it read 294,971, 294,419 and more violations over its first passes (min-area and shorts on Metal2 and Metal3 across route-17's untouched wires) and was stopped. Every signal and clock wire is now taken up and routed again from the global routes, which the stage's incremental global route renews for the changed nets; that routed clean in the same passes as the stock stage.

The second trial then ran to the end. Its own figures after the change came from a second extraction in the same session, which read 1.27 times the capacitance of the first on wires that had not moved (``clock_trunk_net_1``: 61.8 fF against 48.9 fF, resistances equal), so the figures after the change now come from ``flow/eco_figures.tcl`` in a session of its own. Timed so (route-17's constraints, slow corner, functional mode), the stage had added 39 clock buffers and 82 hold buffers:

.. code-block:: text

                          before (sign-off SPEF)   after (fresh extraction)
   clk sinks              2.033 to 2.811 ns        2.200 to 2.850 ns
   skew                   0.778 ns                 0.651 ns
   worst setup            +0.450 ns                +0.440 ns

The latest sink after the change was a bin register behind a far-sink buffer whose subtree the stage had delayed, which the rule allows only while its registers end 0.15 ns inside the latest sink; once its new wires were routed it came out 0.04 ns past the old latest sink.

The third trial took a buffer out again when its subtree would end within 0.05 ns of the latest sink. It kept 47 clock buffers and inserted 79 hold buffers; the skew in the stage's figures went from 0.778 ns to 0.605 ns, the latest sink still rose by 0.03 ns (bin 8's registers, 2.811 to 2.840 ns, about 0.08 ns over what the stage had seen for them), and hold at the fast corner on the flow's constraints went from +0.015 ns to +0.001 ns after it had been repaired to 0.05 ns. From these, the guard is 0.1 ns and the hold margin 0.08 ns. The stage cannot reach the skew limit on route-17 by delays alone, because the early branches there were early on every estimate the tree had; that was fixed in the tree (cts-8, route-18).
