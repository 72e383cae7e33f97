route-16: clock gates on the registers that hold, and the new tree steps
========================================================================

``make signoff NUM_CORES=8`` on the working tree of e76429c with the uncommitted power goal left out: the seven new clock gates (f5b6a2a), the per-corner layer table (60b04c7) and the tree steps of cts-7. It stopped twice at the clock tree and was resumed from the placed design, since the stages repeat from their inputs.

First attempt. The flow rebuilt every gated tree but the lanes'. The readout's two row-buffer slots have their 320 registers each on both sides of lane 3's macro row, in channel B and in the band south of the row. Halving them along the longer side of their box put level buffers on the row, and the latest sink arrived at 4.998 ns on global routes (``latest sink u_readout_sequencer.g_row[0].slot_sum[58]$_DFF_PN0_/CLK at 4.998 ns``). Since then a gate whose registers' box holds part of a macro keeps the tree builder's tree and stays where the placer put it (the two slots and the delay-correction pipeline, whose registers reach up the west corridor beside lane 3's row).

Second attempt, to sign-off. The tree's sinks lay from 2.374 to 2.764 ns on global routes, with 41 subtree buffers and one leaf buffer in the skew step. Sign-off:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
         fail hold/func/fast_1p32V_m40C: -0.033537 ns (at least 0), u_readout_sequencer.g_row[1].slot_square[111]$_DFF_PN0_/Q
              to u_readout_sequencer.g_row[1].slot_square[109]$_DFF_PN0_/SCD; 7 of 11867 endpoints miss, by 0.1231 ns in all
   figures: ... cell_area_um2=7.0781e+05 ... power_mw=47.108 ... setup_slack_ns=0.48919 hold_slack_ns=-0.033537
   own-clock-tree: func slow clk: insertion 2.808 ns at u_lane1.access_clear$_DFF_PN0_/CLK, earliest 2.087 ns at
              u_readout_sequencer.g_row\[1\].slot_square\[160\]$_DFF_PN0_/CLK, skew 0.721 ns

The power goal is met with room: 47.1 mW against 63.4 mW in route-15, and the cell area fell to 0.7078 mm2 (0.7510 mm2). Every other check of the sign-off command passed, but for ``record``, which compares the figures with release 1.0's.

.. code-block:: text

   ======================  ======  =============  ==============  ============  ==========  ======
   Group                    Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)   Share
   ======================  ======  =============  ==============  ============  ==========  ======
   SRAM macros                  8         25.903           0.016         0.005      25.924   55.0%
   flops                     5707         10.144           0.338         0.004      10.486   22.3%
   clock-tree buffers        1138          3.265           3.495         0.001       6.761   14.4%
   clock gates                 36          0.063           0.011         0.000       0.075    0.2%
   other logic              34070          1.318           2.540         0.005       3.862    8.2%
   fill and antenna cells  145998          0.000           0.000         0.000       0.000    0.0%
   total                   186957         40.693           6.400         0.014      47.108  100.0%
   ======================  ======  =============  ==============  ============  ==========  ======

   ==============================================  =====  =====  ==========  =====
   Gate                                            Gates  Flops  Power (mW)   Open
   ==============================================  =====  =====  ==========  =====
   u_bin_statistics.g_bin[*].u_clock_gate.u_cell      24   1392       0.031   0.0%
   u_delay_correction.u_pipeline_gate.u_cell           1    656       0.140   5.1%
   u_lane0.u_clock_gate.u_cell                         1    418       1.737  92.3%
   u_lane1.u_clock_gate.u_cell                         1    418       1.746  92.3%
   u_lane2.u_clock_gate.u_cell                         1    418       1.740  92.3%
   u_lane3.u_clock_gate.u_cell                         1    418       1.739  92.3%
   u_metadata_input.u_word_gate.u_cell                 1     96       0.112   0.7%
   u_readout_sequencer.g_row[0].u_row_gate.u_cell      1    320       0.131   2.4%
   u_readout_sequencer.g_row[1].u_row_gate.u_cell      1    320       0.133   2.4%
   u_readout_sequencer.u_header_gate.u_cell            1     58       0.002   0.1%
   u_readout_sequencer.u_output_gate.u_cell            1    130       0.218  32.1%
   u_register_file.u_clock_gate.u_cell                 1    146       0.001   0.1%
   u_register_file.u_counter_gate.u_cell               1    288       0.023   1.8%
   ==============================================  =====  =====  ==========  =====

   =============  =====  ==========  ==========
   Kind           Count  Power (mW)  Area (um2)
   =============  =====  ==========  ==========
   root delay        33       0.672        1497
   lane trunk         6       0.206         250
   inner            223       2.854        6762
   leaf             821       2.880       13100
   skew step          1       0.002           9
   subtree delay     41       0.071         372
   far sink           9       0.025         212
   fanout split       4       0.051          94
   clock gate        36       0.075        1110
   total           1174       6.835       23408
   =============  =====  ==========  ==========

Two misses remain, each traced to its cause:

- Insertion and skew. The five latest sinks are lane 1's control registers that the placer put in channel B, 760 um from lane 1's tree. Their leaf had been sized down to ``sg13g2_buf_4`` although its input came at the end of that wire with 0.68 ns of slew at the slow corner, and it added 0.39 ns there (2.946 ns on the sign-off extraction). The sizing had also taken the trunk's last buffer, which drives only the gates of lanes 0 and 1, for a leaf. Fix: a leaf whose input edge is slower than the slew limit keeps its size, and a buffer that drives a clock gate is not a leaf.
- Hold. The stock repair at global routing brought every endpoint to the 0.1 ns margin, but the placement and routes after it left -0.05 ns by the end of the stage, and the row buffer's scan paths reached sign-off at -0.034 ns. Their capture leaves were small buffers behind slow edges in the slots' trees. Fix: the hook at the end of global routing repairs hold once more to the margin. Run on this route-16 clock tree, the second repair found 183 endpoints, inserted 168 hold buffers and left +0.09 ns (+0.04 ns after the SRAM pin cells), on global routes.

The fixes went into a4d8d2c, and the next run is the release run route-17. Not run on route-16: the own checks other than the clock tree, and the views.
