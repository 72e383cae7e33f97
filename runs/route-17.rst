route-17: release 1.1 candidate, not released
=============================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of 35ff007 with empty build and home folders: the seven new clock gates, the per-corner layer table, the tree steps of cts-7 with the fixes of route-16, and the workload power goal. The GDS took 48 minutes, the sign-off run 40 more, and the own checks and views followed. A first start of this run (on a4d8d2c) was stopped at the clock tree, whose twelve rounds of removing one padding buffer at a time left the latest sink at 2.868 ns on global routes; 35ff007 removes the nearest one above every late sink in each round, and the tree came out at 2.289 to 2.686 ns.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  goals        4 of 4 items passed
   figures: ... cell_area_um2=7.1839e+05 ... power_mw=47.141 period_ns=9.708 setup_slack_ns=0.45045 hold_slack_ns=0.024333 ...
   SIGNOFF PASS spectrum_accumulator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   func slow clk: insertion 2.684 ns at u_lane1.access_clear$_DFF_PN0_/CLK, earliest 1.963 ns at
        u_bin_statistics.g_bin\[15\].delay_sum\[32\]$_DFF_PN0_/CLK, skew 0.721 ns
   MISS func slow: clk skew 0.721 ns over 0.600 ns
   table on routed wires, timed: worst 100 setup endpoints move by -0.223 to +0.429 ns from the table to the extraction (target 0.30 ns)
   FAIL slack of u_shot_matcher.compare_metadata_older$_DFF_PN0_/D moves +0.429 ns with the table, more than 0.30 ns

The sign-off command passes every check in both modes, with the power goal: 47.1 mW at the workload against 63.4 mW in release 1.0, and 0.7184 mm2 of cells against 0.7510 mm2. The scan shift, four-state, TopMetal2 and current-density checks pass, and no endpoint that met the global-route margin fails at sign-off (8,001 endpoints). Two targets that release 1.0 met are missed, so this run is not released:

- Clock skew, own check: 0.721 ns against 0.6 ns (release 1.0: 0.434 ns). Insertion is 2.684 ns, within 2.7 ns. The latest sinks are again lane 1's control registers in channel B, now with a full-size leaf, and the earliest are registers of the bins, whose own trees extract about 0.3 ns earlier than their global-route estimate: on global routes the sinks spanned 2.289 to 2.686 ns, within the 0.4 ns window, and at sign-off 1.963 to 2.684 ns. A bin's registers spread over 306 um x 658 um, so its eight leaves hang on wires of up to 300 um from one root, which the global-route estimate makes slower than extraction does. The sign-off command's own clocks check passes (port skew 0.513 ns against 0.237 ns in release 1.0).
- Layer table, slack move of the worst hundred setup endpoints: -0.223 to +0.429 ns against 0.3 ns (release 1.0: -0.052 to +0.249 ns). The worst endpoint set changed with the new gates, and the table still carries route-7's fit and the 1.048 scale found on route-9. The table's share of nets within 10% is 83.5% (pending row ``flow-rc-fit``).

Hold at sign-off is +0.024 ns. Of the endpoints under 0.3 ns of hold slack on global routes, the largest loss to sign-off was 0.117 ns and the SRAM pins' 0.084 ns (specification, Flow margins).

Power after the clock gates (before: route-15):

.. code-block:: text

   ======================  ======  =============  ==============  ============  ==========  ======
   Group                    Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)   Share
   ======================  ======  =============  ==============  ============  ==========  ======
   SRAM macros                  8         25.903           0.016         0.005      25.923   55.0%
   flops                     5707         10.145           0.339         0.004      10.488   22.2%
   clock-tree buffers        1515          3.273           3.527         0.001       6.801   14.4%
   clock gates                 36          0.063           0.011         0.000       0.075    0.2%
   other logic              34273          1.330           2.520         0.005       3.854    8.2%
   fill and antenna cells  145549          0.000           0.000         0.000       0.000    0.0%
   total                   187088         40.714           6.413         0.014      47.141  100.0%
   ======================  ======  =============  ==============  ============  ==========  ======

   ======================  =====  =====  ==========  ===============  ==========  ============================  ==========
   Unit                    Clock  Flops  Power (mW)  Switching share  Hold share  Clock gate                    Clock runs
   ======================  =====  =====  ==========  ===============  ==========  ============================  ==========
   u_lane1                 clk      418       1.746             3.2%       92.7%  1 gate                             92.3%
   u_lane2                 clk      418       1.739             3.9%       92.8%  1 gate                             92.3%
   u_lane3                 clk      418       1.739             3.2%       92.8%  1 gate                             92.3%
   u_lane0                 clk      418       1.738             3.0%       92.8%  1 gate                             92.3%
   u_spectrum_input        clk      219       1.144             4.8%       77.9%  no                                100.0%
   u_readout_sequencer     clk      874       0.673             2.4%       98.9%  4 gates, 828 of 874 flops           6.9%
   u_shot_matcher          clk      123       0.594             5.2%       85.1%  no                                100.0%
   u_bin_statistics        clk     1500       0.448             0.3%      100.0%  24 gates, 1392 of 1500 flops        0.0%
   u_delay_correction      clk      671       0.202             1.0%       99.8%  1 gate, 656 of 671 flops            5.1%
   u_apb_interface         pclk      75       0.155             0.4%       99.3%  no                                100.0%
   u_metadata_input        clk      102       0.138             0.4%       99.8%  1 gate, 96 of 102 flops             0.7%
   u_accumulator_control   clk       20       0.085             1.0%       94.9%  no                                100.0%
   u_register_file         clk      441       0.054             0.2%      100.0%  2 gates, 434 of 441 flops           1.3%
   u_link_reset_sync_clk   clk        2       0.009             0.0%      100.0%  no                                100.0%
   u_core_reset_sync       clk        2       0.009             0.0%      100.0%  no                                100.0%
   u_link_reset_sync_pclk  pclk       2       0.004             0.0%      100.0%  no                                100.0%
   u_apb_reset_sync        pclk       2       0.004             0.0%      100.0%  no                                100.0%
   u_core_reset_sync_pclk  pclk       2       0.004             0.0%      100.0%  no                                100.0%
   ======================  =====  =====  ==========  ===============  ==========  ============================  ==========

   ==============================================  =====  =====  ==========  =====
   Gate                                            Gates  Flops  Power (mW)   Open
   ==============================================  =====  =====  ==========  =====
   u_bin_statistics.g_bin[*].u_clock_gate.u_cell      24   1392       0.031   0.0%
   u_delay_correction.u_pipeline_gate.u_cell           1    656       0.140   5.1%
   u_lane0.u_clock_gate.u_cell                         1    418       1.738  92.3%
   u_lane1.u_clock_gate.u_cell                         1    418       1.746  92.3%
   u_lane2.u_clock_gate.u_cell                         1    418       1.739  92.3%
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
   root delay        26       0.542        1179
   lane trunk         6       0.222         272
   inner            263       2.883        7343
   leaf             781       2.970       11948
   subtree delay    111       0.093        1007
   far sink         324       0.027        7642
   fanout split       4       0.063          94
   clock gate        36       0.075        1110
   total           1551       6.876       30596
   =============  =====  ==========  ==========

The flops fell from 18.2 mW to 10.5 mW and the clock tree from 14.6 mW to 6.9 mW. The readout sequencer's flops draw 0.67 mW (3.67 mW), the delay correction's 0.20 mW (3.14 mW), and the gates open in 0.1% to 32% of cycles. The lanes' 1,672 flops and their trees are now most of what is left outside the SRAMs. The skew step's leaf buffers are gone (692 in route-15): 111 buffers delay early subtrees at their top. The far-sink step, however, gave 324 registers an ``sg13g2_buf_8`` of their own (3 in route-15), 7,642 um2, 315 of them in the bins, whose compact trees left small leaves on long wires and their clock pins over 0.18 ns of slew on global routes. The root carries 26 delay buffers (23).

Every hand-off view read back, and the Liberty models met flat timing within 6 ps at every port (largest +5.8 ps of setup at ``readout_tdata[5]``). ``make views-bad`` saw the comparison fail on the model with a shifted arc, as it must, but then stopped: its expected text asked for a difference of -0.1000 ns and the comparison printed -0.0999 ns on this model. The expected line now names the port and the tolerance (``at spec_tvalid, over 0.020 ns``), which all three lines of route-17's log contain.

Not run: ``signoff run --release`` and ``make margins`` on this run. The next run starts from the two misses: the bins' trees against the extraction, and the layer table's timing scale on the new worst endpoints.
