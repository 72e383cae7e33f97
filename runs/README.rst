Runs
====

Every run below was made on 8 cores with the flow in this repository. Runs place-1 to place-4 took the RTL of the
working tree on top of 1bc6815, while the front end was still being written, so their RTL differs a little from run
to run. For the placement runs, timing is the slow corner (1.08 V, 125 C) with the functional constraints as written, that
is 0.3 ns of setup uncertainty on ``clk`` and 5% OCV, with ideal clocks and placement parasitics. Hold is taken in
the same session, before any hold repair, so it is only a first look. A run that stopped at global routing gives
its slacks on global-routing parasitics with the tree built, hold at both corners after repair. A run that reached
sign-off gives the sign-off command's worst slacks over every mode and corner on extracted parasitics, and its DRC
count is the kit's deck on the GDS. Area is the standard-cell area without the macros (1.6165 mm2). Utilization is
standard-cell and macro area over the core area. The overflow column of the placement runs is from a trial global
route.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Utilization
   * - synth-1
     - 1bc6815
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 0.648
     - 
   * - `place-1 <place-1.rst>`_
     - 1bc6815
     - placement
     - -9.501
     - -1770.4
     - 
     - 
     - 
     - 0.707
     - 55%
   * - place-2
     - 1bc6815
     - placement
     - +0.093
     - 0
     - 
     - 
     - 
     - 0.709
     - 55.4%
   * - `place-3 <place-3.rst>`_
     - 1bc6815
     - global placement (failed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-4
     - 1bc6815
     - placement
     - +0.178
     - 0
     - 
     - 
     - 
     - 
     - 
   * - `place-5 <place-5.rst>`_
     - 7c20ca5
     - placement
     - +0.709
     - 0
     - -0.327
     - 0
     - 
     - 0.711
     - 55.5%
   * - `place-6 <place-6.rst>`_
     - 599b3e6
     - placement
     - +0.794
     - 0
     - -0.360
     - 
     - 
     - 0.716
     - 55.6%
   * - `place-7 <place-7.rst>`_
     - a7f9756
     - placement
     - +0.794
     - 0
     - -0.216
     - 
     - 
     - 0.673
     - 54.6%
   * - `route-1 <route-1.rst>`_
     - c5c397d
     - sign-off (FAIL)
     - -1.790
     - -70.75
     - -0.166
     - 0
     - 0
     - 0.742
     - 56.2%
   * - `route-2 <route-2.rst>`_
     - c5c397d
     - global route
     - +0.070
     - 0
     - -0.001
     - 0
     - 
     - 0.728
     - 55.9%
   * - `route-3 <route-3.rst>`_
     - c5c397d
     - sign-off (FAIL)
     - -0.614
     - -26.17
     - -0.020
     - 0
     - 0
     - 0.740
     - 56.2%
   * - `route-4 <route-4.rst>`_
     - 7a375dd
     - sign-off timing only (FAIL)
     - -0.046
     - -0.125
     - +0.006
     - 0
     - 
     - 
     - 
   * - `grt-4 <grt-4.rst>`_
     - b2f0106
     - global route
     - +0.189
     - 0
     - +0.100
     - 0
     - 
     - 
     - 
   * - `route-5 <route-5.rst>`_
     - 47704e0, four skew rounds
     - sign-off without bench, mutants, coverage (FAIL)
     - +0.428
     - 0
     - -0.010
     - 0
     - 0
     - 0.749
     - 56.4%
   * - `route-6 <route-6.rst>`_
     - 47704e0
     - sign-off without bench, mutants, coverage (FAIL)
     - +0.428
     - 0
     - -0.031
     - 0
     - 0
     - 0.750
     - 56.4%
   * - `route-7 <route-7.rst>`_
     - 6d8b28b
     - sign-off timing only (PARTIAL)
     - +0.430
     - 0
     - +0.071
     - 0
     - 
     - 
     - 
   * - `route-8 <route-8.rst>`_
     - d59dbb1
     - whole sign-off from a clean checkout (PASS)
     - +0.430
     - 0
     - +0.071
     - 0
     - 0
     - 0.755
     - 56.5%
   * - grt-5
     - eafac07 (the split alone)
     - global routing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `route-9 <route-9.rst>`_
     - 39d65ed, table of eafac07
     - sign-off timing and layout only (PARTIAL)
     - +0.449
     - 0
     - +0.067
     - 0
     - 
     - 0.752
     - 56.4%
   * - `route-10 <route-10.rst>`_
     - eafac07
     - whole sign-off (FAIL)
     - +0.440
     - 0
     - -0.033
     - 0
     - 0
     - 0.745
     - 56.3%
   * - `route-11 <route-11.rst>`_
     - 17c50c3
     - make signoff, stopped in sign-off (FAIL)
     - 
     - 
     - -0.025
     - 0
     - 
     - 
     - 
   * - `cts-6 <cts-6.rst>`_
     - 209a3f3 and working tree
     - clock tree (stopped)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `route-12 <route-12.rst>`_
     - 23ff3dc
     - make signoff, stopped after the clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `route-13 <route-12.rst>`_
     - 81a18c1
     - make signoff, stopped after the clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `route-14 <route-14.rst>`_
     - 8102af2
     - release 1.0, make signoff from a clean checkout (SIGNOFF PASS)
     - +0.423
     - 0
     - +0.060
     - 0
     - 0
     - 0.751
     - 56.4%
   * - `route-15 <route-15.rst>`_
     - 0c9f4ac
     - release 1.0 rebuilt from a clean checkout (SIGNOFF PASS), power by unit and tree kind
     - +0.423
     - 0
     - +0.060
     - 0
     - 0
     - 0.751
     - 56.4%
   * - `cts-7 <cts-7.rst>`_
     - e76429c
     - clock tree only, on route-15's placement: gated trees, leaf sizes, subtree delays
     - -0.465
     - 
     - 
     - 
     - 
     - 
     - 
   * - `route-16 <route-16.rst>`_
     - e76429c
     - sign-off: clock gates for power (47.1 mW); hold and own clock-tree check missed
     - +0.489
     - 0
     - -0.034
     - 0
     - 0
     - 0.708
     - 55.4%
   * - `route-17 <route-17.rst>`_
     - 35ff007
     - release 1.1 candidate, make signoff from a clean checkout (SIGNOFF PASS, 47.1 mW); own skew and table timing missed, not released
     - +0.450
     - 0
     - +0.024
     - 0
     - 0
     - 0.718
     - 55.7%
   * - `moves-17 <moves-17.rst>`_
     - 35ff007
     - route-17's layout timed on global routes, the layer table and the extraction: where the clock and the worst paths move
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `eco-1 <eco-1.rst>`_
     - fbf50c8
     - the ECO stage by hand on route-17's routed database, three trials
     - +0.440
     - 
     - 
     - 
     - 
     - 
     - 
   * - `cts-8 <cts-8.rst>`_
     - e64aa6d
     - clock tree and global routing on route-17's placement, trial d: default-rule clock nets, lane 1's flags moved, bins on the tree builder's trees
     - +0.15
     - 
     - -0.07
     - 
     - 
     - 
     - 
   * - `route-18 <route-18.rst>`_
     - 1a16d59
     - make signoff from a clean checkout with the new tree and the ECO stage (SIGNOFF PASS, 47.1 mW); own skew 0.434 ns, table timing missed
     - +0.289
     - 0
     - +0.061
     - 0
     - 0
     - 0.718
     - 55.7%
   * - `route-19 <route-19.rst>`_
     - 36dcca4
     - make signoff with the table refitted on route-18; the leaf skew step ran away, stopped in detailed routing
     - -0.03
     - 
     - +0.06
     - 
     - 
     - 
     - 
   * - cts-9
     - c491a1e
     - clock tree and global routing on route-19's placement with the leaf step's guard
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `route-20 <route-20.rst>`_
     - c491a1e
     - release 1.1 candidate, make signoff from a clean checkout with the refitted table (SIGNOFF PASS, 47.1 mW); own skew 0.498 ns, table timing missed, not released
     - +0.337
     - 0
     - +0.058
     - 0
     - 0
     - 0.711
     - 55.5%
   * - `x1 <moves-20.rst>`_
     - f4a4f5b
     - route-20's clock tree with the long-net step, to the GDS on 6 threads; every sign-off check passed but the record, table timing met
     - +0.300
     - 0
     - +0.061
     - 0
     - 0
     - 0.728
     - 55.9%
   * - `x2 <moves-20.rst>`_
     - f4a4f5b
     - route-20's global placement with port buffers on their pins, the clock-pin skew step and the long-net step, to global routing
     - +0.39
     - 0
     - 
     - 0
     - 
     - 
     - 56%
   * - `route-21 <moves-20.rst>`_
     - f4a4f5b
     - make signoff from a clean checkout with x2's changes; fast hold missed on four scan paths, stopped during DRC
     - 
     - 
     - -0.048
     - 0
     - 
     - 
     - 
   * - `route-22 <route-22.rst>`_
     - eac4163
     - release 1.1, make signoff from a clean checkout with the long-net step (SIGNOFF PASS, also --release, 47.2 mW); own skew 0.487 ns, table timing met, table share missed
     - +0.300
     - 0
     - +0.061
     - 0
     - 0
     - 0.728
     - 55.9%
   * - `route-23 <moves-20.rst>`_
     - 273a4a3
     - make signoff from a clean checkout with the unscaled table; every check that ran passed, table timing missed (-0.335 to +0.391 ns), stopped during DRC
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
   * - `eco-2 <eco-2.rst>`_
     - bb735c1
     - metal-only ECO route of changed nets on copies of route-22's routed databases, 4 threads; no other wire changed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `spares-1 <spares-1.rst>`_
     - bb735c1
     - route-22's global placement with 30 spare clusters, to global routing, 4 threads; every spare kept
     - +0.19
     - 0
     - +0.02
     - 0
     - 
     - 
     - 
   * - `p22b <route-25.rst>`_
     - bb735c1
     - route-22's global placement with the port buffers on their pins alone, to global routing, 4 threads
     - +0.388
     - 0
     - +0.100
     - 0
     - 
     - 0.730
     - 
   * - `v1 <route-25.rst>`_
     - 2e47b06
     - route-22's global placement with spares, port buffers, the pin step and a 2.72 ns long-net window, to global routing, 6 threads
     - +0.411
     - 0
     - +0.096
     - 0
     - 
     - 0.759
     - 
   * - `v2 <route-25.rst>`_
     - 4ab89d2
     - v1's clock tree with the 2.06 ns long-net window, to global routing, 6 threads
     - +0.410
     - 0
     - +0.096
     - 0
     - 
     - 0.745
     - 
   * - `route-24 <route-24.rst>`_
     - 2e47b06
     - make signoff from a clean checkout with spares, port buffers and the 2.72 ns window (SIGNOFF PASS, 47.4 mW); cell area over release 1.1's goal
     - +0.487
     - 0
     - +0.061
     - 0
     - 0
     - 0.762
     - 56.7%
   * - `route-25 <route-25.rst>`_
     - 4ab89d2
     - make signoff from a clean checkout with the 2.06 ns window; electrical failed on two long nets of the row buffer
     - +0.482
     - 0
     - +0.053
     - 0
     - 0
     - 0.747
     - 56.3%
   * - `route-26 <route-26.rst>`_
     - e68fa95
     - release 1.2, make signoff from a clean checkout with the ECO stage's design-rule repair (SIGNOFF PASS, also --release, 47.3 mW); own skew 0.421 ns, table timing met, table share missed
     - +0.483
     - 0
     - +0.056
     - 0
     - 0
     - 0.747
     - 56.3%
   * - `eco-3 <eco-3.rst>`_
     - e140096
     - release 1.3's change in metal on a copy of route-26's build, logic, timing and layout checks only (all passed but power and drop, whose workload still expected the old ID)
     - +0.482
     - 0
     - +0.056
     - 0
     - not run
     - 0.747
     - 56.3%
   * - `route-27 <route-27.rst>`_
     - 72b7174
     - release 1.3, release 1.2 rebuilt bit for bit and changed in metal (SIGNOFF PASS for both, frozen base layers, 47.3 mW); table share missed as before
     - +0.482
     - 0
     - +0.056
     - 0
     - 0
     - 0.747
     - 56.3%
   * - `crossings-1 <crossings-1.rst>`_
     - ac98724, 79f3c70
     - crossing check alone, reset entries limited to their own domains: fails on release 1.2's RTL, passes on release 2.0's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `route-28 <route-28.rst>`_
     - 79f3c70
     - release 2.0's first layout, ECO stage figures (sign-off stopped early: one pin 302.1 fF over its 300 fF limit); drive fix tried three times
     - +0.299
     - 
     - +0.038
     - 
     - 
     - 
     - 
   * - `route-29 <route-29.rst>`_
     - 3673525
     - release 2.0, new base layers with the reset change and the drop flag in the RTL, drive fix after the ECO stage (SIGNOFF PASS, 47.1 mW); table share missed as before
     - +0.894
     - 0
     - +0.056
     - 0
     - 0
     - 0.750
     - 56.4%

The runs in short:

- synth-1 is the first synthesis at full size (``NUM_BINS`` = 32). It gave 43,975 cells with the eight macros, of
  which 9,396 are buffers that ABC inserts and the floorplan removes, 2 ties and 6,026 flops. Without buffers and ties
  that is 34,569 logic cells. Its area includes the ABC buffers.
- place-1 is the first placement. The clocks had no bound between them, so every crossing was timed against a
  common edge that does not exist.
- place-2 bounds the crossings and stitches the scan chains after global placement. Its worst path was the lane 2
  forwarding select, whose launching flop was placed 500 um south of channel B.
- place-3 tried placement regions for the lanes and the readout. Global placement diverged.
- place-4 raised the placement density from 0.62 to 0.75 to pull the lanes into their channels. Lane 3 still had 38%
  of its flops in the south region, and the bin statistics path had 0.18 ns against more than 0.6 ns at 0.62, so
  the density stayed at 0.62.
- place-5 is the flow on the RTL with the readout skid buffer.
- place-6 is the CI run after the bin select became one-hot in the RTL.
- place-7 is the design at 24 bins, set from the synthesized cell count, and the current placement.
- route-1 is the first whole run, from an empty build folder to GDS and a full sign-off run. Routing was clean, and
  sign-off failed on setup and hold, clock skew and slew, electrical rules, one supply rail and missing
  configuration entries. Runs route-1 to route-3 use the RTL of a7f9756 and the flow of the working tree on top of
  c5c397d.
- route-2 feeds the lanes' clock gates from a trunk of our own up the west corridor. It was judged at global routing
  and stopped in detailed routing.
- route-3 is the second whole run from an empty build folder, with a layer table fitted to route-1's extraction,
  repair margins, the clock trunk, split clock fanout and a mended SRAM grid halo. Sign-off failed on setup in the
  bin statistics update, 20 ps of hold on four SRAM pins, clock-pin slew on seven readout flops and electrical
  rules on 42 pins; everything else passed, DRC, LVS and static drop included. Its figures are in signoff.csv.
- grt-4 takes the RTL with the bin statistics update split over two cycles (b2f0106) through global routing with
  the flow of route-3. The update path still sets the worst slack before repair.
- route-4 builds the same RTL as grt-4 from its placement to the GDS in the CI build folder and runs only the timing,
  clock and electrical checks of sign-off. Setup misses by 46 ps on 4 endpoints, and hold is met.
- route-5 turns lane 3 to face the south region, buffers slow SRAM inputs after global routing, repairs every net
  to 1.2 ns of slew and uses a layer table refitted to route-4's total net capacitance. It ran from the floorplan
  with the RTL of b2f0106 and the flow of 47704e0, except that its skew step had four rounds. Setup, slew, load and
  clock-pin slew pass at sign-off, hold misses by 10 ps on SRAM data pins, and the clock skew is 0.70 ns.
- route-6 gives the skew step eight rounds, from route-5's placement. Skew is 0.39 ns. Hold misses by 31 ps on
  SRAM data pins, and two pins are over their load limit.
- route-7 gives every SRAM pin at risk a cell beside it after global routing, from route-6's clock tree. Setup,
  hold, slew, load and clock-pin slew pass at sign-off (only those checks ran), and so does the own clock check.
- route-8 is ``make signoff`` from a clean checkout of d59dbb1. The sign-off command passes every check. Of the
  project's own checks only the flow results miss, on the layer table and on the slack move from global routing to
  sign-off.
- grt-5 is the flow split into ``flow/`` and ``block/``, with one procedure for the cells put beside pins, run to
  global routing at 4 threads. Every database from synthesis to global routing is bit-identical to route-7's.
- route-9 takes the layer table fitted to count the most nets within 10% and judges it after routing: 84.6% of nets,
  and the worst hundred setup endpoints move by -0.351 to +0.119 ns from the table to the extraction. Scaled by 1.048
  on the same database, the table moves them by -0.228 to +0.226 ns.
- route-10 fixes the lane clock gates before global placement. Their enables meet the budget without repair, but
  lane 3's clock comes early at sign-off: skew 0.631 ns and hold -0.033 ns.
- route-11 is ``make signoff`` from a clean checkout with the scaled table and route-10's gates. Hold, skew and one
  SRAM pin's slew miss, and the run was stopped.
- cts-6 fixes the gates right after global placement, with three other changes. The skew step did not converge.
- route-12 and route-13 move the gates at the tree but fix them on a site. The tree came out 0.33 ns later than
  route-9's from the same placement, and both runs were stopped.
- route-14 is release 1.0: ``make signoff`` from a clean checkout of 8102af2, with the gates placed as in route-9 and
  the scaled table. The sign-off command passes every check, and ``signoff run --release`` too. Of the project's own
  checks only the layer table's share of nets within 10% misses (83.7%); its slack move holds (-0.052 to +0.249 ns).
- route-15 rebuilds release 1.0 from a clean checkout and reproduces route-14 to the last digit. Its power report
  gives the breakdown by unit and by the tree's buffers that the clock gates of release 1.1 start from.
- cts-7 runs only the clock-tree stage on route-15's placement with the new tree steps. The skew step's
  ``sg13g2_buf_2`` fall from 692 at leaves to 29 ahead of subtrees. With the lanes' gates fixed on a site, the tree
  builder inserts 50 delay buffers instead of 31.
- route-16 adds the seven clock gates, the per-corner layer table and the tree steps. Power falls to 47.1 mW and
  area to 0.708 mm2, but hold misses by 0.034 ns on row-buffer scan paths and the own check reads 2.808 ns of
  insertion and 0.721 ns of skew, from a far leaf of lane 1 sized down behind a slow edge.
- route-17 is the release 1.1 candidate: ``make signoff`` from a clean checkout of 35ff007. The sign-off command
  passes every check with the power goal (47.1 mW, 0.718 mm2), but the own check reads 0.721 ns of clock skew and
  the layer table moves the worst hundred setup endpoints by up to +0.429 ns, two targets that release 1.0 met, so it
  is not released.
- moves-17 times route-17's layout three ways. The 70 clock nets with the tree builder's double spacing extract at
  0.65 of what the table and the global-route estimate give them, which left the deep branches 0.1 to 0.2 ns early;
  the worst paths' move lies in weak drivers on long, lightly coupled wires.
- eco-1 runs the ECO stage on route-17's routed database. Routing only the changed nets stopped on the router's own
  routes, so the stage routes every net again; it cut the skew in its extraction from 0.778 to 0.605 ns, and its
  overshoot and hold losses set the clock guard and the hold margin.
- cts-8 tries the tree fixes on route-17's placement. Moving lane 2's control registers out of the south region cost
  1.07 ns of setup, so only registers in another lane's channel move; the bins' own trees left 306 far sinks and went
  back to the tree builder.
- route-18 is ``make signoff`` from a clean checkout of 1a16d59: default-rule clock nets, lane 1's flags in channel
  A, the bins on the tree builder's trees and the ECO stage. The own check reads 0.434 ns of skew and 2.457 ns of
  insertion, the sign-off command passes with 47.1 mW, and the layer table still moves the worst hundred by up to
  +0.465 ns, on port paths behind ``readout_tready``. The table was refitted on it.
- route-19 builds the refitted table. Its leaf skew step delayed a leaf that also fed the latest sinks through a gate
  and ran away to 3.432 ns on global routes; it was stopped.
- cts-9 runs route-19's placement with the leaf step's guard: 2.099 to 2.592 ns on global routes.
- route-20 is ``make signoff`` from a clean checkout of c491a1e, with the table refitted on route-18 and the leaf
  step's guard. The sign-off command passes every check with the power goal (47.1 mW, 0.711 mm2), and the own clock
  check reads 0.498 ns of skew and 2.491 ns of insertion. The table now moves the worst hundred by -0.414 to
  +0.223 ns, on lane 1's read data, so release 1.1 is not released.
- x1 adds the long-net step to route-20's clock tree and runs it to the GDS. The sign-off command passes every check
  but the record, the own clock check reads 0.487 ns of skew, and the table moves the worst hundred by -0.285 to
  +0.050 ns, with no drive-1 cell on a net over 300 um left among them. The unscaled route-18 fit on the same wires
  moves them by -0.184 to +0.074 ns.
- x2 adds port buffers on their pins and a clock-pin skew step, from route-20's global placement to global routing.
- route-21 is ``make signoff`` from a clean checkout of f4a4f5b (x2's changes). Its ECO stage found 0.621 ns of clock
  spread on the extraction, delayed 22 subtrees and left 0.658 ns, and hold at the fast corner missed by 0.048 ns
  on scan paths from the bins into the delay correction. The port buffers and the clock-pin step were taken out.
- route-22 is release 1.1: ``make signoff`` from a clean checkout of eac4163, route-20's flow with the long-net step.
  It repeats x1 figure for figure: the sign-off command passes every check, and ``signoff run --release`` too, with
  47.2 mW and 0.728 mm2, the own clock check reads 0.487 ns of skew and 2.475 ns of insertion, and the table moves the
  worst hundred by -0.285 to +0.050 ns. Only the table's share of nets within 10% misses (82.6%).
- route-23 is ``make signoff`` from a clean checkout of 273a4a3, the long-net step with route-18's fit unscaled. The
  sign-off checks that ran passed, but the table moved its worst hundred by -0.335 to +0.391 ns, and the scaled table
  came back.
- eco-2 routes only the nets of a change in metal only on copies of route-22's routed databases. eco-1's DRT-1010
  comes from the router's reader, which takes a stored path that turns into a point with an extension as one
  diagonal segment, and route-22 stores no such path. ``make metal-eco`` holds every other net as special wires while
  it routes. One moved input routed in 12 s and twenty in 49 s of detailed routing, and no other wire changed.
- spares-1 adds the 30 spare clusters to route-22's global placement and runs to global routing: every spare kept
  through repair, the clock tree and global routing. It found EST-0104 in the long-net step when a size came ahead
  of the first buffer insertion.
- p22b, v1 and v2 judge this release's changes at global routing on route-22's placement (runs/route-25.rst): the
  port buffers alone (p22b), all changes with a 2.72 ns long-net window (v1) and with 2.06 ns (v2).
- route-24 is ``make signoff`` of 2e47b06 with spares, port buffers and the 2.72 ns window. It passed the sign-off
  command, but its cells took 0.7617 mm2 against release 1.1's goal of 0.7510 mm2. Its ECO stage met the router's
  misread wires (DRT-1010) on 59 short nets ending on pins and routed everything again.
- route-25 is the same with the 2.06 ns window. The table's move fell to -0.220 to +0.026 ns, but the electrical check
  failed on two long nets of the row buffer, which the ECO stage now repairs on its extraction.
- route-26 is release 1.2: ``make signoff`` from a clean checkout of e68fa95, route-25 with the ECO stage's repair of
  slew and capacitance on its extraction. The sign-off command passes every check, and ``signoff run --release``
  too, with 47.3 mW and 0.747 mm2 of cells, the own clock check reads 2.451 ns and 0.421 ns, and the table moves the
  worst hundred by -0.220 to +0.026 ns. Only the table's share of nets within 10% misses (82.5%). A spare buffer put
  into a net by ``make metal-eco`` on its final database passed the frozen check with ``base_layers`` kept.
- eco-3 tried release 1.3's change on a copy of route-26's build. The held route's first pass left four shorts against
  held wires over two spares' pins, which a second pass with those wires taken up cleared, and the sign-off command's
  frozen, equivalence, RTL, timing and layout checks passed.
- route-27 is release 1.3: release 1.2 rebuilt bit for bit from its inputs and changed in metal with ten spare cells.
  Both sign-off configurations pass, the base layers are unchanged, and only the table's share of nets within 10%
  misses, as before.
- crossings-1 limits the sign-off configuration's ``reset`` entries to each reset's own synchronizer. The crossing check
  then fails on release 1.2's RTL, whose resets reached the other domain's synchronizers, and passes on release 2.0's.
- route-28 is release 2.0's first layout, in the working build. One buffer that the ECO stage added before its final
  route drove 302.1 fF against its 300 fF limit at sign-off, and a drive fix in metal only with a spare buffer followed.
- route-29 is release 2.0: ``make signoff`` in a clean clone, with the drive fix.The sign-off command passes every check in both
  modes, and ``signoff run --release`` too, with setup +0.894 ns, 47.1 mW and 0.750 mm2 of cells. Only the table's
  share of nets within 10% misses (82.3%).
