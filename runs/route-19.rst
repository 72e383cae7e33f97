route-19: the refitted table, stopped at detailed routing
========================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of 36dcca4, with the layer table refitted on route-18 and scaled by 0.93. The lighter table gave a new placement (three of lane 1's flags in channel B instead of five, setup -1.764 ns at the tree instead of -1.238 ns), and the clock tree ran away in its last step:

.. code-block:: text

   round 0: 1 leaves before 2.192 ns
   round 1: 91 leaves before 2.316 ns
   round 2: 510 leaves before 2.418 ns
   ...
   round 7: 884 leaves before 2.930 ns
   clk sinks from 2.782 to 3.432 ns, late at the slow corner

The subtree step had left the latest sink at 2.592 ns and one leaf earlier than the 0.4 ns window. That leaf also fed, through a clock gate, the latest sinks, so its buffer moved the latest sink by 0.12 ns, the window followed, and every later round delayed more leaves behind it. Global routing then ended at -0.03 ns of setup (flow constraints) with the insertion far over 2.7 ns, and the run was stopped in detailed routing.

The leaf step now leaves a leaf alone when any sink below it, directly or through a gate, arrives within 0.15 ns of the latest. On route-19's placement (run cts-9, 8 threads) the tree then ends at 2.099 to 2.592 ns on global routes, with no leaf delayed. route-20 is the clean run with that fix.
