route-10: lane clock gates fixed before global placement
========================================================

The flow of eafac07 (the split flow, the lane clock gates fixed at their channel ends before global placement, and the count-maximizing layer table of route-7) from synthesis, 4 threads through the clock tree and 8 threads from global routing. The whole sign-off run followed.

.. code-block:: text

   FAIL  slack        40 of 42 items passed
        fail hold/func/fast_1p32V_m40C: -0.033444 ns (at least 0), u_lane3.capture_square[41]$_DFFE_PN0P_/Q to
             u_readout_sequencer.row_square[37]$_DFFE_PN0P_/SCD; 7 of 11860 endpoints miss, by 0.1686 ns in all
   FAIL  record       17 of 18 items passed
        fail power_mw: 62.176, recorded as 64.339 (within 1.29)
   SIGNOFF FAIL spectrum_accumulator (not signed off): 28 passed; failed: slack, record
   figures: setup_slack_ns=0.4395 hold_slack_ns=-0.03346 cell_area_um2=7.4483e+05 power_mw=62.176 ir_drop_mv=1.162
   own-clock-tree: func slow clk: insertion 2.595 ns, earliest 1.963 ns at u_lane3.fill_busy$_DFF_PN0_/CLK,
     skew 0.631 ns; MISS func slow: clk skew 0.631 ns over 0.600 ns

The enable paths of the four gates kept at least 5.35 ns at placement, 3.83 ns on the tree with placement parasitics and 2.22 ns on the tree's global routes, before any timing repair, against -1.37 ns on route-7's global routes. DRC, LVS, equivalence, IR drop (0.10%) and mutants passed.

The gates fixed before placement drew lane 3's control registers towards the channel's west end. The clock step estimated the sinks at 2.466 to 2.866 ns on global routes, 0.2 ns later than route-9's 2.269 to 2.666 ns, and at sign-off lane 3's registers arrived first. That cost the skew limit (0.631 ns) and the hold slack of the scan paths from lane 3 into the readout's row buffer, which the flow had seen at +0.12 ns on global routes at the fast corner and which extracted at -0.033 ns. The next runs fix the gates right after global placement instead (route-12).

The views were built from this database (``make views``) and read back. The Liberty models met flat timing within 6 ps on every port group.

The record check failed because power (62.2 mW) differs by more than 2% from route-8's record.
