cts-8: tree fixes on route-17's placement
=========================================

Each trial took route-17's placed database and ran the clock tree and global routing stages on 4 threads with the changes named, to judge them against moves-17's findings before a full run.

.. list-table::
   :header-rows: 1

   * - Trial
     - Changes
     - Sinks on global routes (slow)
     - Far-sink buffers
     - Setup at the tree / end of global routing
     - Hold, end of global routing
   * - route-17
     - (reference)
     - 2.289 to 2.686 ns
     - 324
     - -1.175 / +0.16 ns
     - +0.09 ns
   * - a
     - ``-apply_ndr none``; lane registers in any other lane's region moved into their own (lane 1: 5, lane 2: 23)
     - 2.429 to 2.829 ns
     - 313
     - -4.209 / -0.348 ns
     -
   * - b
     - a, and leaves sized again on global routes
     - 2.429 to 2.829 ns
     - 313
     - stopped at the tree
     -
   * - d
     - ``-apply_ndr none``; only lane registers in another lane's channel moved (lane 1: 5); the bins on the tree builder's trees
     - 2.282 to 2.672 ns
     - 8
     - -1.238 / +0.15 ns
     - -0.07 ns

Trial a moved lane 2's 23 control registers from the south region, where the placer had put them beside lane 3's pin band, into channel B. They sit there with the logic that they feed: lane 2's paths from ``use_last_write`` to ``read_sum`` and ``read_square`` took 1.07 ns more data delay, and global routing ended at -0.348 ns on them. The rule now moves only registers found in another lane's channel. The bins' own trees left 306 registers over the far-sink limit, and the late far-sink buffers put the latest sink at 2.829 ns, past the insertion target, with no padding left to remove:

.. code-block:: text

   sink u_bin_statistics.g_bin[19].count[12]$_DFF_PN0_/CLK at 2.935 ns, removing delaybuf_22_clk
   ...
   clk sinks from 2.429 to 2.829 ns, late at the slow corner

Sizing the leaves again on global routes (trial b) changed nothing: most of the bins' leaves sit behind an input edge slower than the 0.15 ns limit and keep their size (478 ``sg13g2_buf_4`` and 4 ``sg13g2_buf_8`` of 482 leaves judged), so it was dropped. Trial d returned the bins to the tree builder, whose leaves are ``sg13g2_buf_8`` with short wires: 8 far-sink buffers were left, and the sinks span 0.39 ns on global routes with the latest at 2.672 ns. Setup at the end of global routing is as in route-17. One scan path into the row buffer (``g_row[0].slot_square[17]``, SCD) kept -0.067 ns of hold at the fast corner on global routes after the stage's second hold repair, which the ECO stage then repairs on extracted parasitics.

The clean run of the same commit on 8 threads (route-18) gave the same tree to the last digit.
