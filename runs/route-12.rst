route-12 and route-13: lane clock gates fixed on a site at the tree (stopped)
=============================================================================

Two runs of ``make signoff`` from clean checkouts, both stopped after the clock tree.

- route-12 (23ff3dc): the scaled layer table, the gates moved at the tree by ``clock_gates.tcl``, which put each on a site with the row's orientation and fixed it, and the SRAM input slew target at 70%.
- route-13 (81a18c1): the same without the table's scale, that is route-9's table. Its placement was bit-identical to route-9's.

.. code-block:: text

   route-9   clk sinks from 2.269 to 2.666 ns, late at the slow corner   (gates placed and legalized)
   route-13  clk sinks from 2.594 to 2.992 ns, late at the slow corner   (gates fixed on a site)
   route-12  clk sinks from 2.677 to 3.077 ns, late at the slow corner   (gates fixed, scaled table)

From the same placement, the fixed gates gave a tree 0.33 ns later on global routes, and the scaled table 0.09 ns more. Route-9's tree extracted at 2.451 ns of insertion, 0.22 ns under its estimate, so route-12's would have been near the 2.7 ns limit. The gates are placed as in route-9 again, legalized by the detailed placer. Why a fixed gate makes the tree later was not found; the tree builder and the skew step see the gate's site and orientation, which the detailed placer otherwise chooses.

Route-12's commit message first blamed the scaled table and took it out (81a18c1). Route-13 showed that the fixed gates caused most of the delay, and the scale went back in (0eb50f9).
