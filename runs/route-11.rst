route-11: make signoff from a clean checkout of 17c50c3 (stopped)
=================================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of 17c50c3: the flow of route-10 with the layer table scaled by 1.048. The GDS was written in 39 minutes. The sign-off run was stopped after its first results:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane1.u_square.u_ram/A_ADDR[2] 0.6074 ns (at most 0.5952)
   FAIL  slack        40 of 42 items passed
        fail hold/func/fast_1p32V_m40C: -0.024859 ns (at least 0), u_lane3.read_sum[17]$_DFFE_PN0P_/Q to
             u_readout_sequencer.row_sum[144]$_DFFE_PN0P_/SCD; 23 of 11860 endpoints miss, by 0.1962 ns in all
   own-clock-tree: func slow clk: insertion 2.579 ns, earliest 1.917 ns at u_lane3.memory_address[7]$_DFFE_PN0P_/CLK,
     skew 0.662 ns; MISS func slow: clk skew 0.662 ns over 0.600 ns

Hold and skew miss as in route-10, from lane 3's early clock. The SRAM address pin was estimated at 0.479 ns of slew on global routes, just above the flow's target of 0.476 ns (80% of the limit) after the hook had judged it, and extracted at 0.607 ns. The hook's target for SRAM input slew is now 70% of the limit.

The flow's fast corner used the slow corner's capacitance, 27% above the fast extraction. On route-10's global routes the scan path of route-10's worst hold miss read +0.12 ns that way and +0.07 ns with the capacitance scaled to the fast corner, against -0.033 ns extracted. The typical and fast corners now scale the table's capacitance by 1.0/1.12 and 0.88/1.12, the extraction's own ratios, and hold is repaired to 0.15 ns.
