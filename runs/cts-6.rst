cts-6: lane clock gates fixed after global placement (stopped)
==============================================================

From synthesis, 8 threads, on 209a3f3 with four changes in the working tree: the lane clock gates fixed at their channel ends right after global placement (so that the placer would not draw the lane's registers towards them), the layer table's capacitance scaled to the typical and fast corners by 1.0/1.12 and 0.88/1.12, a hold margin of 0.15 ns, and the SRAM input slew target at 70% of the limit.

The skew step of the clock tree did not converge. Each round delayed the early leaves and pushed the latest sink later:

.. code-block:: text

   latest sink u_readout_sequencer.row_sum[249]$_DFFE_PN0P_/CLK at 3.414 ns, removing delaybuf_50_clk
   round 0: 340 leaves before 2.592 ns
   round 3: 424 leaves before 2.758 ns
   round 7: 935 leaves before 3.182 ns
   clk sinks from 2.934 to 3.683 ns, late at the slow corner

Route-10 (gates before placement) and route-9 (gates at the tree) started their skew steps from latest sinks near 2.9 and 2.7 ns and converged in three and eight rounds. Here the main tree of the south region was already at 3.4 ns before the step. The run was stopped after the tree. The four changes were made together, so the cause was not isolated, and none of them went into the flow except the SRAM slew target, which acts only after global routing.
