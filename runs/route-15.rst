route-15: release 1.0 rebuilt, and where its workload power goes
================================================================

``make signoff NUM_CORES=8`` from a clean clone of 0c9f4ac (the flow of the release commit 8102af2, documents newer) with empty build and home folders. It reproduced route-14 to the last digit: SIGNOFF PASS with 30 checks, setup +0.42297 ns, hold +0.060203 ns, cell area 750,951 um2, workload power 63.432 mW. The GDS took 37 minutes and the whole target 77, on a machine shared with other runs. The own checks gave route-14's results: all pass but the layer table's share of nets within 10% (83.7%), and the hand-off views meet flat timing within 0.020 ns at every port.

The breakdown below is ``scripts/power_breakdown.py`` on this run's sign-off power report (typical corner, activity of the bench's workload run on the final netlist) and its final database. The groups add up to the report's total.

.. code-block:: text

   ======================  ======  =============  ==============  ============  ==========  ======
   Group                    Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)   Share
   ======================  ======  =============  ==============  ============  ==========  ======
   SRAM macros                  8         25.903           0.015         0.005      25.922   40.9%
   flops                     5707         17.665           0.497         0.004      18.166   28.6%
   clock-tree buffers        2153          8.422           6.170         0.002      14.594   23.0%
   clock gates                 29          0.051           0.010         0.000       0.061    0.1%
   other logic              35794          1.584           3.100         0.005       4.689    7.4%
   fill and antenna cells  143533          0.000           0.000         0.000       0.000    0.0%
   total                   187224         53.626           9.792         0.015      63.432  100.0%
   ======================  ======  =============  ==============  ============  ==========  ======

Nearly all of a flop's power is internal power at its clock pin: switching is under 8% in every unit. A flop clocked every cycle costs 4.2 to 4.7 uW, a flop behind a closed gate 0.3 uW. The hold share of a unit is the mean over its flops of one less the toggles of Q per clock cycle.

.. code-block:: text

   ======================  =====  =====  ==========  ===============  ==========  ============================  ==========
   Unit                    Clock  Flops  Power (mW)  Switching share  Hold share  Clock gate                    Clock runs
   ======================  =====  =====  ==========  ===============  ==========  ============================  ==========
   u_readout_sequencer     clk      874       3.671             0.4%       98.9%  no                                100.0%
   u_delay_correction      clk      671       3.143             4.1%       88.3%  no                                100.0%
   u_lane0                 clk      418       1.758             3.3%       92.8%  1 gate                             92.3%
   u_lane1                 clk      418       1.756             3.3%       92.7%  1 gate                             92.3%
   u_lane3                 clk      418       1.742             2.8%       92.8%  1 gate                             92.3%
   u_lane2                 clk      418       1.741             3.2%       92.8%  1 gate                             92.3%
   u_register_file         clk      441       1.311             0.0%      100.0%  1 gate, 146 of 441 flops            0.1%
   u_spectrum_input        clk      219       1.155             5.3%       77.9%  no                                100.0%
   u_shot_matcher          clk      123       0.590             3.7%       85.1%  no                                100.0%
   u_metadata_input        clk      102       0.576             7.9%       74.4%  no                                100.0%
   u_bin_statistics        clk     1500       0.451             0.3%      100.0%  24 gates, 1392 of 1500 flops        0.0%
   u_apb_interface         pclk      75       0.155             0.3%       99.3%  no                                100.0%
   u_accumulator_control   clk       20       0.086             1.2%       94.9%  no                                100.0%
   u_link_reset_sync_clk   clk        2       0.009             0.0%      100.0%  no                                100.0%
   u_core_reset_sync       clk        2       0.009             0.0%      100.0%  no                                100.0%
   u_link_reset_sync_pclk  pclk       2       0.004             0.0%      100.0%  no                                100.0%
   u_apb_reset_sync        pclk       2       0.004             0.0%      100.0%  no                                100.0%
   u_core_reset_sync_pclk  pclk       2       0.004             0.0%      100.0%  no                                100.0%
   ======================  =====  =====  ==========  ===============  ==========  ============================  ==========

- ``u_readout_sequencer`` holds 98.9% of the workload's cycles and is clocked in every one. Its 640 row-buffer flops load one row in six cycles during a readout and never during accumulation, and its header and output registers change only while a packet goes out.
- ``u_delay_correction`` holds 88.3%. Its six pipeline stages and four queue entries load one word per shot, which is one cycle in 64 at ROI 128, and its stage registers clock every cycle.
- ``u_register_file``'s 256 counter flops and 32 read-data flops hold every cycle; only its 146 configuration flops were gated.
- The lanes' gates open in 92.3% of the cycles, about as often as their registers change (they hold 92.8%), since a lane is busy through the whole shot. Their gate is at the right level. The bins' gates open in 0.04% of cycles, one bin per shot, also at the right level. The configuration gate opens only on writes.
- The input units and the matcher hold 74% to 85% of cycles and cost 2.3 mW together. They are left ungated: their data changes every other cycle while frames arrive.

The clock tree by kind:

.. code-block:: text

   ============  =====  ==========  ==========
   Kind          Count  Power (mW)  Area (um2)
   ============  =====  ==========  ==========
   root delay       23       0.452        1043
   lane trunk        6       0.197         272
   inner           401       4.666       12485
   leaf           1022       7.289       33512
   skew step       692       1.932        6278
   far sink          3       0.025          71
   fanout split      6       0.033         142
   clock gate       29       0.061         894
   total          2182      14.655       54697
   ============  =====  ==========  ==========

The tree's buffers by clock, kind, cell and level (levels count from the clock port, or from the gate for a gated clock; a leaf drives only registers and macros):

.. code-block:: text

   =============================================  ============  ==============  =====  =====  ==========  ==========
   Clock                                          Kind          Cell            Level  Count  Power (mW)  Area (um2)
   =============================================  ============  ==============  =====  =====  ==========  ==========
   clk                                            root delay    sg13g2_buf_16       1      1       0.020          45
   clk                                            root delay    sg13g2_buf_16       2      2       0.039          91
   clk                                            root delay    sg13g2_buf_16       3      3       0.056         136
   clk                                            root delay    sg13g2_buf_16       4      3       0.057         136
   clk                                            root delay    sg13g2_buf_16       5      3       0.064         136
   clk                                            root delay    sg13g2_buf_16       6      2       0.036          91
   clk                                            root delay    sg13g2_buf_16       7      2       0.036          91
   clk                                            root delay    sg13g2_buf_16       8      2       0.036          91
   clk                                            root delay    sg13g2_buf_16       9      2       0.036          91
   clk                                            root delay    sg13g2_buf_16      10      2       0.046          91
   clk                                            root delay    sg13g2_buf_16      11      1       0.026          45
   clk                                            lane trunk    sg13g2_buf_16       1      1       0.024          45
   clk                                            lane trunk    sg13g2_buf_16       2      1       0.034          45
   clk                                            lane trunk    sg13g2_buf_16       3      1       0.023          45
   clk                                            lane trunk    sg13g2_buf_16       4      1       0.049          45
   clk                                            lane trunk    sg13g2_buf_16       5      1       0.030          45
   clk                                            lane trunk    sg13g2_buf_16       6      1       0.038          45
   clk                                            inner         sg13g2_buf_16       1      1       0.025          45
   clk                                            inner         sg13g2_buf_16       2      1       0.018          45
   clk                                            inner         sg13g2_buf_16       6      1       0.018          45
   clk                                            inner         sg13g2_buf_16       7      1       0.024          45
   clk                                            inner         sg13g2_buf_8        8      2       0.036          47
   clk                                            inner         sg13g2_buf_8        9      4       0.055          94
   clk                                            inner         sg13g2_buf_8       10      8       0.146         189
   clk                                            inner         sg13g2_buf_16      11      1       0.032          45
   clk                                            inner         sg13g2_buf_8       11     16       0.384         377
   clk                                            inner         sg13g2_buf_16      12     51       1.835        2313
   clk                                            inner         sg13g2_buf_8       12      6       0.075         142
   clk                                            inner         sg13g2_buf_16      13      7       0.212         318
   clk                                            inner         sg13g2_buf_16      14      6       0.142         272
   clk                                            leaf          sg13g2_buf_8       13    156       1.942        3680
   clk                                            leaf          sg13g2_buf_8       14    163       1.991        3845
   clk                                            leaf          sg13g2_buf_8       15      8       0.080         189
   clk                                            leaf          sg13g2_buf_8       16     28       0.335         660
   clk                                            skew step     sg13g2_buf_2       12     13       0.050         118
   clk                                            skew step     sg13g2_buf_2       13    143       0.492        1297
   clk                                            skew step     sg13g2_buf_2       14      8       0.027          73
   clk                                            skew step     sg13g2_buf_2       15     28       0.095         254
   clk                                            far sink      sg13g2_buf_8       13      2       0.017          47
   clk                                            clock gate    sg13g2_slgcp_1      3      1       0.006          31
   clk                                            clock gate    sg13g2_slgcp_1      5      1       0.006          31
   clk                                            clock gate    sg13g2_slgcp_1      7      2       0.011          62
   clk                                            clock gate    sg13g2_slgcp_1     11      1       0.002          31
   clk                                            clock gate    sg13g2_slgcp_1     13     24       0.037         740
   pclk                                           inner         sg13g2_buf_16       1      1       0.009          45
   pclk                                           leaf          sg13g2_buf_16       3     16       0.147         726
   pclk                                           fanout split  sg13g2_buf_8        2      2       0.033          47
   u_bin_statistics.g_bin[*].u_clock_gate.u_cell  inner         sg13g2_buf_16       1     24       0.001        1089
   u_bin_statistics.g_bin[*].u_clock_gate.u_cell  inner         sg13g2_buf_8        2    192       0.002        4529
   u_bin_statistics.g_bin[*].u_clock_gate.u_cell  leaf          sg13g2_buf_16       3    384       0.005       17418
   u_lane0.u_clock_gate.u_cell                    inner         sg13g2_buf_16       1      1       0.027          45
   u_lane0.u_clock_gate.u_cell                    inner         sg13g2_buf_8        2      4       0.070          94
   u_lane0.u_clock_gate.u_cell                    inner         sg13g2_buf_16       3      8       0.232         363
   u_lane0.u_clock_gate.u_cell                    leaf          sg13g2_buf_8        4     55       0.673        1297
   u_lane1.u_clock_gate.u_cell                    inner         sg13g2_buf_16       1      1       0.029          45
   u_lane1.u_clock_gate.u_cell                    inner         sg13g2_buf_8        2      4       0.048          94
   u_lane1.u_clock_gate.u_cell                    inner         sg13g2_buf_8        3      8       0.125         189
   u_lane1.u_clock_gate.u_cell                    inner         sg13g2_buf_16       4     14       0.365         635
   u_lane1.u_clock_gate.u_cell                    inner         sg13g2_buf_16       5      2       0.043          91
   u_lane1.u_clock_gate.u_cell                    leaf          sg13g2_buf_8        5     56       0.641        1321
   u_lane1.u_clock_gate.u_cell                    leaf          sg13g2_buf_8        6      6       0.069         142
   u_lane1.u_clock_gate.u_cell                    skew step     sg13g2_buf_2        4      2       0.009          18
   u_lane1.u_clock_gate.u_cell                    far sink      sg13g2_buf_8        5      1       0.008          24
   u_lane2.u_clock_gate.u_cell                    inner         sg13g2_buf_16       1      1       0.022          45
   u_lane2.u_clock_gate.u_cell                    inner         sg13g2_buf_8        2      2       0.039          47
   u_lane2.u_clock_gate.u_cell                    inner         sg13g2_buf_8        3      8       0.111         189
   u_lane2.u_clock_gate.u_cell                    inner         sg13g2_buf_16       4     14       0.335         635
   u_lane2.u_clock_gate.u_cell                    inner         sg13g2_buf_16       6      1       0.026          45
   u_lane2.u_clock_gate.u_cell                    inner         sg13g2_buf_16       7      1       0.021          45
   u_lane2.u_clock_gate.u_cell                    leaf          sg13g2_buf_8        5      2       0.023          47
   u_lane2.u_clock_gate.u_cell                    leaf          sg13g2_buf_8        6      6       0.071         142
   u_lane2.u_clock_gate.u_cell                    leaf          sg13g2_buf_8        7     50       0.565        1179
   u_lane2.u_clock_gate.u_cell                    leaf          sg13g2_buf_8        8      3       0.035          71
   u_lane2.u_clock_gate.u_cell                    leaf          sg13g2_buf_8        9      3       0.034          71
   u_lane2.u_clock_gate.u_cell                    skew step     sg13g2_buf_2        4      2       0.005          18
   u_lane2.u_clock_gate.u_cell                    skew step     sg13g2_buf_2        5     58       0.141         526
   u_lane2.u_clock_gate.u_cell                    skew step     sg13g2_buf_2        6     51       0.162         463
   u_lane2.u_clock_gate.u_cell                    skew step     sg13g2_buf_2        7      3       0.009          27
   u_lane2.u_clock_gate.u_cell                    skew step     sg13g2_buf_2        8      3       0.010          27
   u_lane3.u_clock_gate.u_cell                    inner         sg13g2_buf_16       1      1       0.033          45
   u_lane3.u_clock_gate.u_cell                    inner         sg13g2_buf_8        2      8       0.128         189
   u_lane3.u_clock_gate.u_cell                    leaf          sg13g2_buf_8       10     51       0.638        1203
   u_lane3.u_clock_gate.u_cell                    leaf          sg13g2_buf_8       11      3       0.037          71
   u_lane3.u_clock_gate.u_cell                    skew step     sg13g2_buf_2        3     54       0.128         490
   u_lane3.u_clock_gate.u_cell                    skew step     sg13g2_buf_2        4     54       0.128         490
   u_lane3.u_clock_gate.u_cell                    skew step     sg13g2_buf_2        5     54       0.125         490
   u_lane3.u_clock_gate.u_cell                    skew step     sg13g2_buf_2        6     54       0.125         490
   u_lane3.u_clock_gate.u_cell                    skew step     sg13g2_buf_2        7     54       0.124         490
   u_lane3.u_clock_gate.u_cell                    skew step     sg13g2_buf_2        8     54       0.124         490
   u_lane3.u_clock_gate.u_cell                    skew step     sg13g2_buf_2        9     54       0.168         490
   u_lane3.u_clock_gate.u_cell                    skew step     sg13g2_buf_2       10      3       0.009          27
   u_register_file.u_clock_gate.u_cell            inner         sg13g2_buf_16       1      1       0.000          45
   u_register_file.u_clock_gate.u_cell            leaf          sg13g2_buf_16       3     32       0.001        1452
   u_register_file.u_clock_gate.u_cell            fanout split  sg13g2_buf_8        2      4       0.000          94
   =============================================  ============  ==============  =====  =====  ==========  ==========

- The 24 bins' gated trees are 600 buffers: 24 root ``sg13g2_buf_16``, 192 ``sg13g2_buf_8`` and 384 leaf ``sg13g2_buf_16``, 23,036 um2, 42% of the tree's area, for clocks that run in 0.04% of cycles (0.007 mW). A bin's 58 flops are spread over 306 um x 658 um, because every bin loads the same next-value bus and feeds the same read multiplexer bit by bit, so the placer lays them out by bit. The tree builder spans that box with an H-tree of four levels.
- The root carries 23 delay buffers (``sg13g2_buf_16``, up to eleven in series), with which the tree builder balances its gated trees against the free registers' tree and both against the lanes, whose gates the trunk feeds.
- The skew step's 692 ``sg13g2_buf_2`` cost 1.93 mW and 6,278 um2. 381 of them sit in lane 3's tree, seven or eight in series ahead of each of its 54 leaves, because the trunk reaches lane 3's gate first and its registers arrived 0.75 ns ahead of the latest sink on global routes. 117 are in lane 2's tree and 192 in the free registers' tree.
