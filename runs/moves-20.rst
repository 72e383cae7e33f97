moves-20: what carries the layer table's slack move on route-20
===============================================================

Route-20 met every sign-off target but one of the flow's own: with the layer table's values on its routed wires, the worst hundred setup endpoints moved by -0.414 to +0.223 ns to the extraction, against 0.3 ns. We timed route-20's final database at the slow corner with the functional constraints, once with the sign-off extraction and once with the table's SPEF (``flow/table_parasitics.tcl``), and split each of the hundred paths into its nets (``make path-moves``: ``flow/path_stages.tcl`` times the hundred with the extraction and then the same paths through the same pins with the table, and ``flow/path_moves.py`` compares them stage by stage). A net's stage runs from its driver's input to the next pin on the path, so it holds the driver's delay into that net and the wire's own. All hundred paths followed the same pins in both timings.

Where the move sits
-------------------

The launch and capture clocks move by less than 0.12 ns and mostly together. The move is in the data paths, and there in a few long nets with small drivers:

.. code-block:: text

   move_ns  launch_ns  capture_ns  endpoint                               largest net  cell            length_um  layer   table_ff  extracted_ff  net_move_ns
   -0.414   +0.017     +0.041      u_lane1.read_sum[27]$_DFFE_PN0P_/D     net13973     sg13g2_buf_1    556        Metal5  113.33    132.01        -0.0942
   -0.384   +0.017     +0.040      u_lane1.read_sum[29]$_DFFE_PN0P_/D     _27692_      sg13g2_nand2_2  668        Metal5  128.73    152.48        -0.2740
   -0.279   +0.018     +0.036      u_lane2.read_square[37]$_DFFE_PN0P_/D  net15961     sg13g2_buf_8    977        Metal5  179.23    252.52        -0.0712
   +0.087   -0.042     -0.062      u_shot_matcher.compare_metadata_older  net14804     sg13g2_buf_1    395        Metal3  102.35    84.60         +0.0838
   +0.222   -0.042     -0.064      u_shot_matcher.compare_frame_older     net11283     sg13g2_buf_1    334        Metal3  61.66     41.72         +0.1096

   paths: 100, move -0.414 to +0.222 ns
   paths with a drive-1 cell on a net over 300 um: 70
   paths whose largest net move is on such a net: 40

- ``u_lane1.read_sum[27]`` starts at ``u_lane1.use_capture`` (``sg13g2_sdfrbpq_1`` on 219 um), then three ``sg13g2_buf_1`` that the placement repair had put in for slew drive 159, 556 and 107 um of wire in lane 1's crowded channel, and an ``sg13g2_nand2_2`` later drives 668 um on Metal5. Those five nets carry -0.27 ns of the path's -0.41 ns. The 34 shorter nets of the path carry the rest, none more than 0.02 ns.
- ``u_shot_matcher.compare_frame_older`` goes through a chain of ten ``sg13g2_buf_1``, two of them on 334 and 395 um of lightly coupled Metal3, which the table gives 48% and 21% more capacitance than the extraction. Those two carry +0.19 ns of the path's +0.22 ns.

Over all hundred paths, the nets of 200 um or more moved a path by -0.39 to +0.26 ns (median -0.05 ns), and all its shorter nets together by -0.28 to +0.02 ns (median -0.12 ns). A path held 0 to 14 such nets, 2 at the median. On route-20's wires the extraction differed from the table by -33% to +31% (5th to 95th percentile) on the 598 signal nets of 300 to 500 um and by -35% to +37% on the 213 nets of 500 to 800 um, which no value per layer can narrow, because the neighbours set it.

Timed with the table unscaled (capacitance over 0.93, the plain route-18 fit), the move on the same wires is -0.222 to +0.422 ns (``u_shot_matcher.compare_frame_older``), so a scale shifts the hundred together and leaves their spread of 0.64 ns.

The readout ports add a second kind of long wire. Global placement had left the buffers that ORFS puts on the ports beside the logic behind them: 121 port pins had a cell more than 50 um away, up to 1,379 um (``readout_tvalid``, 153 fF driven by an ``sg13g2_buf_2``). The ``readout_tready`` input buffer (``sg13g2_buf_1``) stood 1,314 um from its pin, on a port net of 143 fF, which is where route-18's hold repair had put its 1 ns delay cell.

Changes
-------

- ``flow/hooks/long_nets.tcl`` (global routing, ahead of the last design-rule pass) gives every net on a path with less than 2.0 ns of setup slack a driver strong enough that a 35% error in its wire capacitance moves the path by at most 0.02 ns, by a larger size of the same function or a buffer after it. The derivation is in the flow notes (Long nets).
- A placement hook moved every port buffer onto its pin, ahead of repair (trial x2 and run route-21 only, see below).
- The tree stage's leaf step put its buffer at an early sink's own clock pin when the sink's leaf had a late sink below it (trial x2 and route-21 only). The first trial with the port buffers had a lane 2 register hung on an inner buffer of the lane's tree at 1.974 ns, 0.22 ns ahead of the rest of the lane, and the tree's spread on global routes at 0.667 ns.

Trials at global routing
------------------------

Both trials start from route-20's databases, at global routing on its own routes, slow corner, functional constraints. Area is the design area with the macros, power the flow's default activity.

.. list-table::
   :header-rows: 1

   * - Trial
     - Start
     - Changes
     - Design area (um2)
     - Power (mW)
     - WNS (ns)
     - Endpoints under 0.5 ns
     - Clock spread (ns)
     - Overflow
   * - route-20
     - 
     - none
     - 2,326,907
     - 142
     - +0.22
     - 6
     - 0.495
     - 0
   * - x1
     - route-20's clock tree
     - long nets (1,510 drivers sized, 541 buffered)
     - 2,343,377
     - 145
     - +0.21
     - 2
     - 0.495
     - 0
   * - x2, first
     - route-20's global placement
     - port buffers (357), long nets (1,736 sized, 547 buffered)
     - 2,347,114
     - 145
     - +0.39
     - 2
     - 0.667
     - 0
   * - x2
     - route-20's global placement
     - as x2 first, and the early clock pin step (1,752 sized, 534 buffered)
     - 2,347,029
     - 145
     - +0.39
     - 2
     - 0.444
     - 0

In x2 the long-net step cost 20,100 um2 of cell area (0.020 mm2 of the 0.040 mm2 left under the goal) and about 2% of power at the default activity. The tree stage with the pin step put one buffer at the early lane 2 register's clock pin and one ahead of its leaf, and ended at 2.172 to 2.560 ns on global routes. The port buffers all landed within 36 um of their pins, and the floorplan check passed on x2's placement. Both trials run at 6 (x1) and 8 (x2) threads; x2 repeats what a clean build of the same commit does at 8 threads up to global routing.

Routed results
--------------

Trial x1 went on from its global routes through the ECO stage to the GDS on 6 threads, and the sign-off command and the own checks ran on it. Run route-21 is ``make signoff NUM_CORES=8`` from a clean clone of f4a4f5b (x2's changes).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-20
     - x1
     - route-21
   * - sign-off command
     - PASS
     - every check passed but ``record`` (a trial, not a commit)
     - FAIL: hold at the fast corner -0.048 ns, four scan paths (``u_bin_statistics.g_bin[15].count[10]`` to ``u_delay_correction.entry_delay[98]``/SCD)
   * - ECO stage, clock spread before and after, own extraction
     - 0.522 and 0.540 ns
     - 0.526 and 0.524 ns
     - 0.621 and 0.658 ns, 22 clock buffers
   * - own clock-tree check, insertion and skew
     - 2.491 and 0.498 ns
     - 2.475 and 0.487 ns
     - not run (stopped)
   * - table move of the worst hundred
     - -0.414 to +0.223 ns
     - -0.285 to +0.050 ns
     - not run (stopped)
   * - table, nets within 10%
     - 82.6%
     - 82.6%
     - 
   * - endpoints that met the global-route margin and fail at sign-off
     - 0 of 6,747
     - 0 of 4,700
     - 

In x1 the largest move is now ``u_lane0.read_sum[31]`` (-0.294 ns at ``make path-moves``), whose ``place14254`` (``sg13g2_buf_2``) drives 1,341 um of Metal4 (246 fF in the table, 331 fF extracted). The long-net step had left it alone, because the path sat at the edge of the window: 1.99 ns of slack at the end of global routing, behind a hold delay cell of 0.63 ns that the global-route hold repair had put ahead of the buffer, and 2.25 ns at sign-off. No path of x1's worst hundred has a cell of drive 1 on a net over 300 um (70 in route-20).

On route-21 the clock spread grew from 0.444 ns on global routes to 0.621 ns on the ECO stage's extraction (the delay correction's and the metadata word's trees moved 0.28 and 0.18 ns later than the global-route estimate, against -0.12 to +0.17 ns elsewhere), and the ECO stage's 22 subtree buffers, three of them above one delay buffer of the root, left 0.658 ns. Its hold repair at the fast corner (253 cells, margin 0.08 ns) then lost up to 0.13 ns to the full detailed route on the scan paths between the bins and the delay correction. Which of the two placement and tree changes set this off was not separated. Both were taken out again, and release 1.1's candidates have route-20's placement and tree steps with the long-net step.

Layer table
-----------

Timed on x1's routed wires, the table of the route-18 fit without its scale (capacitance over 0.93) moves the worst hundred by -0.184 to +0.074 ns and predicts 84.4% of nets within 10%, against -0.285 to +0.050 ns and 82.6% with the scaled table. The 0.93 had centred route-18's move, which long port nets with small drivers set. With those bounded, the scale only shifts the many short nets, which the extraction finds slower than the table (median -0.12 ns a path on route-20). The unscaled table is the route-18 fit as ``make layer-rc LAYER_RC_RUN=route-18`` writes it, fitted on route-18 and judged on x1. Run route-23 (``make signoff`` from a clean clone of 273a4a3, the unscaled table with the long-net step) built a layout of its own with it, and there the worst hundred moved by -0.335 to +0.391 ns (84.5% of nets within 10%), so the scaled table was restored. Route-23's sign-off passed every check that ran before it was stopped in DRC.
