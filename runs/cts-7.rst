cts-7: gated trees, leaf sizes and subtree delays on release 1.0's placement
============================================================================

Four runs of the clock-tree stage alone (4 cores) on the placed database of route-15, which is release 1.0's RTL and placement, each with one more change to the tree hooks. Figures are the hook's own lines, on global routes at the slow corner, before any timing repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sinks (ns)
     - Skew-step ``sg13g2_buf_2``
     - Worst setup (ns)
   * - route-15
     - release 1.0's hooks
     - 2.260 to 2.660
     - 692 at leaves
     - -0.399
   * - cts-7a
     - bins' and configuration gate's trees rebuilt, leaves sized, gates tapped up the delay chain
     - 2.291 to 2.690
     - 874 at leaves
     - -0.396
   * - cts-7b
     - as 7a, and a buffer ahead of a gate whose registers arrive early as a whole
     - 2.296 to 2.696
     - 12 ahead of gates, 375 at leaves
     - -0.410
   * - cts-7c
     - as 7a, and a buffer ahead of the highest gate or tree buffer whose registers arrive early as a whole
     - 2.304 to 2.687
     - 29 ahead of subtrees, none at leaves
     - -0.465
   * - cts-7d
     - as 7c, with the lanes' gates fixed on a site
     - 2.787 to 3.184
     - 
     - -0.894

A bin's rebuilt tree is one ``sg13g2_buf_8`` and eight leaves, where the tree builder had put 25 buffers. Its registers span 306 um x 658 um, so the compact tree is no faster: the bins' middle arrival on placement estimates went from 2.471 ns to 2.533 ns, and tapping each gate one or two buffers up the tree builder's delay chain brought it to 2.422 ns, against 2.345 ns for the free registers. Sizing gave 685 of 825 leaves an ``sg13g2_buf_4`` within 0.15 ns of slew at the slow corner.

The skew step had padded lane 3 with seven or eight ``sg13g2_buf_2`` ahead of each of its 54 leaves. In 7b the step found lane 3's registers from 1.533 to 1.613 ns against a window from 2.29 ns, and put seven buffers ahead of its gate instead (``u_lane3.u_clock_gate.u_cell: registers from 1.533 to 1.613 ns, a buffer ahead``, and so on up to 2.234 ns). In 7c the same rule on any tree buffer also delayed early branches of the free registers' H-tree and of lane 2 at their top, and no leaf needed padding. The window is 0.383 ns of the allowed 0.4 ns.

With the lanes' gates fixed on a site (7d, as in route-12 and route-13), the tree builder's latency balancing inserted 50 delay buffers where it inserted 31 with the gates placed (``[INFO CTS-0036]  inserted 50 delay buffers``), and the skew step's twelve rounds of removing them left the latest sink at 3.184 ns. The tree builder balances the free registers and the south gates against the lanes' gates as it sees them, before the trunk replaces their feed, so a gate that it sees later makes the whole tree later. Why it sees a fixed gate later was not traced inside the tree builder: the clock net's sinks and average wire length (29 gates, 2,434 um against 2,359 um) barely differ.

The new RTL's run route-16 showed what 7a to 7c could not: a gate's own tree is only as good as its leaves' grouping, and the readout's row buffer, whose registers sit on both sides of lane 3's macro row, got level buffers on the row and a latest sink at 5.0 ns. Registers whose box holds part of a macro keep the tree builder's tree since.
