Design review
=============

The plan was reviewed before any design work by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the area, pin, timing, clock and power budgets. A second round worked further cases through the plan and the requirements. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A frame longer than the ROI wrote past it: at ROI 128 beat 32 has row 0 and added points 128 to 131 into points 0 to 3 of the same bin.
     - serious
     - Only beats 0 to ROI/4-1 reach the lanes; later beats are consumed up to TLAST and counted as a frame error; the beat counter saturates.
     - bench ``frames`` (long frames at ROI 128 and ROI 8, every entry checked, rows beyond the ROI included)
   * - R2
     - A one-beat frame brought an entry back two cycles later, and a single forwarding register missed it, so the first frame's points were lost.
     - serious
     - The add stage compares with the result in the write slot (newest first) and with the last-write register.
     - bench ``frames`` (one-beat and two-beat error frames in one bin at ROI 8); a cover property in the lane for each forwarding source, which only a coverage run reports (not yet run)
   * - R3
     - The forwarding register's load edge was open; loaded with the write address it held the wrong write, failing every same-bin shot at ROI 8.
     - serious
     - The register loads at the end of each write cycle.
     - bench ``short_shot`` (ROI 8, one bin, every entry checked)
   * - R4
     - Guarding configuration on ENABLE alone let ROI change during a readout or an open frame.
     - serious
     - ENABLE low takes effect at a frame boundary; ``STATUS.IDLE``; configuration writes refused with PSLVERR unless idle.
     - bench ``registers`` (writes during a readout under back-pressure and during an open frame)
   * - R5
     - Words queued before a calibration change were binned after it, some with mixed coefficients.
     - serious
     - With ENABLE low the inputs close, and every word and frame left without a partner is flushed and counted before ``STATUS.IDLE`` rises, so configuration can only change with nothing queued.
     - bench ``flush`` (calibration change with metadata queued ahead)
   * - R6
     - One outlying pulse ID stopped pairing for up to 2\ :sup:`31` shots.
     - serious
     - ``ID_WINDOW``; after ``rst_n`` beats are discarded through the first TLAST; both items dropped beyond the window (see S1).
     - bench ``pairing`` (corrupted IDs, ``rst_n`` alone in mid-frame)
   * - R7
     - The clear after a ROI change left the bin counts and delay sums.
     - minor
     - The full clear also zeroes every bin's count and delay sum.
     - bench ``registers`` (ROI change without a readout)
   * - R8
     - The delay sum was only correct if the delay fitted 26 bits.
     - minor
     - A shot whose full-precision delay does not fit 26 bits is out of range.
     - bench ``model`` (the model's delay-edge cases) and bench ``flush`` (both ends of the delay range)
   * - R9
     - The metadata queue stood ahead of the correction pipeline, so ROI 8 could not reach four cycles a shot.
     - minor
     - The queue holds corrected shots after the pipeline; ``meta_ready`` follows a credit count.
     - bench ``short_shot`` (``short_shot_cycles`` at most 4)
   * - R10
     - A ROI that is not a multiple of 4 was undefined.
     - minor
     - ``ROI_LENGTH`` takes multiples of 4 from 8 to 128; other writes end with PSLVERR.
     - bench ``registers`` (0, 4, 10, 132, 256)
   * - R11
     - SRAM hold at the slow corner is about 1.05 ns, not 0.85 ns, so one delay cell per pin falls short.
     - minor
     - Budget 1.1 ns and two delay cells per pin.
     - hold at the slow and fast corners in the routed sign-off runs: route-3 to route-6 miss by 10 to 31 ps on SRAM data pins at the fast corner; route-8, with a delay cell beside every SRAM input under 0.25 ns of hold slack after global routing, passes (+0.071 ns)
   * - R12
     - The cell area of 0.55 mm2 was low for this kit, so the first outline sat at 54 to 55%.
     - minor
     - The outline is derived from the measured area.
     - the project's floorplan check on the placed design
   * - R13
     - Tied macro pins were undercounted.
     - minor
     - 224 per 1024x64 and 112 per 1024x32 macro, 1,344 in all.
     - tie count in the placed run's record
   * - R14
     - The ``NUM_BINS`` rule did not say which cell count it meets.
     - minor
     - The count is ``logic_cells`` on the synthesized netlist, buffers and ties aside.
     - first synthesis, recorded in the specification
   * - R15
     - Metal5 straps over the logic connected nothing, since Metal5 and Metal1 are both horizontal.
     - minor
     - Metal5 only across the macro stack; the rails reach TopMetal1 by via stacks.
     - sign-off grid and drop checks: both pass on route-3 (worst drop 0.12%) and route-8 (0.06%)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A metadata ID far behind its frame made every later frame look further ahead; all were dropped and the bad word was never dropped.
     - serious
     - Beyond ``ID_WINDOW`` both items are dropped and one ID error is counted; ``ID_WINDOW`` must exceed what either source can hold back.
     - bench ``pairing`` (bad IDs in both directions)
   * - S2
     - A frame whose metadata never arrives blocked the readout and the disable, so the run's data could only be lost by a reset.
     - serious
     - A waiting unpaired frame does not hold a readout back and is kept; on disable it is consumed through TLAST and counted as flushed before IDLE.
     - bench ``flush`` (a frame whose metadata does not come)
   * - S3
     - A reset during an APB transfer could write a partly cleared address or data word, or return cleared read data without PSLVERR.
     - serious
     - The crossing's held address, write flag, write data and read data have no reset and are loaded only while the handshake is idle or answering; either reset clears the handshake on both sides.
     - bench ``reset_sweep`` (each reset in each cycle of a write and a read)
   * - S4
     - A readout request written while the block was stopping, neither enabled nor idle, could be lost.
     - serious
     - A request is held in every state until its readout starts; a request during a readout gives one more readout.
     - bench ``registers`` (request while the block drains, during a readout and during a full clear)
   * - S5
     - A core reset in the middle of a readout left the receiver with an open packet, to which the next packet was appended.
     - serious
     - After every ``rst_n`` the block first sends one beat with TLAST and bin number 63; the receiver discards the packet it ends.
     - bench ``resets`` (``rst_n`` in the middle of a readout packet)

Changes after layout
--------------------

Each row is a fault that a layout run showed in the plan, with the change that followed. The change is checked against the same floorplan budgets as the plan (area of the channels and of the south region, pin edges, clock entry).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Channel B (245,000 um2, room for about 152,000 um2 of cells at the placement density of 0.62) held lanes 2 and 3 (46,900 um2 each as synthesized, before scan flops and hold cells) and the readout's row buffer (about 30,000 um2 of its registers were placed there). Half of lane 3's registers went south of lane 3's row, and its SRAM data pins on the north edge were driven around the row (1.70 ns of slew against 0.595 ns, run route-4).
     - serious
     - Lane 3 is placed in R0 with its pins facing the south region, and its logic takes the band of the south region along its row. Channel B keeps lane 2 and the row buffer. The south region (1.49 mm2) then holds about 0.42 mm2 of cells as synthesized.
     - ``check-floorplan`` (orientation of every macro); run route-5
   * - L2
     - Each lane's clock gate is moved to the west end of its channel when the tree is built, after placement has put its enable logic in the south region. Lane 1's enable net then ran 1.7 mm unbuffered from a ``nand3_1`` (4.2 ns of slew) and missed the gate's setup by 1.37 ns on the tree's global routes (route-7), which the global-route repair mends.
     - minor
     - The enable has a budget of about 7.9 ns in the specification. Gates fixed before global placement met it without repair (at least 2.22 ns), but drew lane 3's control registers away and broke skew and hold at sign-off (route-10, route-11). In a run that fixed them right after global placement, with three other changes, the skew step did not converge (cts-6), and fixed on a site at the tree they gave a tree 0.33 ns later (route-13). The gates are moved at the tree and legalized. In the release run route-14 the four enables met the budget without repair at every stage (at least 2.67 ns on the tree's global routes), and where a placement leaves them short, as in route-7, the global-route repair mends them.
     - runs route-10 and route-14, enable slack at placement, clock tree, global routing and sign-off
   * - L3
     - Hold at the fast corner was +0.071 ns at sign-off (route-8, +0.060 ns in route-14) against a flow margin of 0.1 ns, set by the ``meta_data`` port registers, whose clock arrives up to 0.03 ns after the mean arrival from which the input delays count.
     - minor
     - None to the design. The margin covers the 0.03 ns that these paths lose from the global-route estimate to extraction, and the specification now says which endpoints set the figure and why.
     - sign-off slack check (hold at the fast corner)
   * - L4
     - The lane's write-slot forwarding source cannot be reached from the block's ports, since the matcher spaces shots by at least four cycles, so its mutant survives and its cover property is never hit by the block bench.
     - minor
     - The logic stays, so that the lane does not rely on the matcher's timing. A lane bench drives the lane directly with an entry returning one slot after its read; it forwards from the write slot in every run and fails on a lane with that source broken. The sign-off mutant check mutates only the flattened block, so the mutant still survives there.
     - lane bench ``accumulator_lane_tb`` (extra bench of the sign-off configuration)
   * - L5
     - Three hooks each put a buffer ahead of a pin with their own code (far clock sinks, skew buffers, SRAM pin cells), and the SRAM hook was named for inputs while it also treats outputs.
     - minor
     - One procedure in the flow's netlist hook serves all three, and the SRAM hook is named for macro pins. With that change alone every database to global routing was bit-identical to route-7's.
     - run grt-5 (global routing on the split flow) against route-7
   * - L6
     - With the layer table's values on route-20's routed wires, the worst hundred setup paths moved by -0.414 to +0.223 ns to the extraction, against 0.3 ns. Five long nets of one path, driven by a flop and three buffers of drive 1 and a ``nand2_2`` (107 to 668 um), carried -0.27 ns of its -0.41 ns, and two buffers of drive 1 on 334 and 395 um carried +0.19 ns of another's +0.22 ns. The table misses a long wire's capacitance by up to 35%, and 70 of the hundred paths had a drive-1 cell on a net over 300 um.
     - serious
     - A driver on a path with less than 2.0 ns of setup slack at global routing is sized, or buffered, so that a 35% error in its wire capacitance moves the path by at most 0.02 ns (flow notes, Long nets).
     - release run route-22: -0.285 to +0.050 ns (``own-flow-results``), no drive-1 cell on a net over 300 um among the worst hundred (``make path-moves``)
   * - L7
     - Global placement left the port buffers up to 1.38 mm from their pins (``readout_tvalid``, 153 fF on an ``sg13g2_buf_2``), so the chip's drivers and loads saw that wire and the Liberty models carried up to 150 fF of pin capacitance. The ``readout_tready`` buffer stood 1.31 mm away on a port net of 143 fF, where route-18's hold repair put a 1 ns delay cell, which became that run's worst setup path (+0.289 ns). The hold repair also put a delay cell between 108 input pins and their buffers (route-22).
     - minor
     - Every port buffer goes onto its pin before repair and must stand within 40 um of it, which the placement stage checks (flow notes, Port buffers). Hold delay cells on input ports' nets or behind their buffers are moved to the middle of what they drive; the repair still puts most of them ahead of the buffer, at the pin, where this block's input registers also sit (open for blocks with registers far from their pins). Judged alone at global routing on route-22's placement (trial p22b): port slacks within 0.18 ns of route-22's or better, fast hold +0.100 ns, overflow 0; its clock spread of 0.667 ns came from L8.
     - trial p22b (runs/route-25.rst) and run route-26; integration notes, pin capacitance before and after
   * - L8
     - The tree builder hung one lane 2 register on an inner buffer of the lane's tree, 0.22 ns ahead of the rest of the lane. The leaf step skips a leaf with a late sink below it, so the spread stayed at 0.667 ns on global routes (trials x2 and p22b), and the register was route-22's earliest sink at sign-off.
     - minor
     - A leaf with a late sink below it gives its early sinks a delay buffer at their own clock pins. With the port buffers of L7, trial v1 had 0.404 ns of spread on global routes, and route-24's ECO stage ended at 0.466 ns.
     - trials p22b and v1, run route-24; own clock-tree check on runs route-25 and route-26
   * - L9
     - Release 1.1 held no spare cells, so a functional change after the base layers are committed could not be made in metal only.
     - serious
     - 30 clusters of spare cells (900 cells, 11,431 um2), each sized for one late change, placed by region in proportion to the cells after global placement, inputs tied and outputs open, kept through repair and the ECO stage (flow notes, Spare cells).
     - trial spares-1; ``make spare-report`` and the sign-off command on run route-26
   * - L10
     - The ECO stage took up and routed every wire again, because the detailed router stopped on reading back a wire that it had not changed (DRT-1010, eco-1). The cause is the router's reader, which takes a stored path that turns onto a pin as one diagonal segment. Route-22 held no such path, route-24 held 59, all short nets that end on a pin.
     - serious
     - The ECO stage routes only the nets that it changed and falls back to the full route when the router stops, as on route-24. A change in metal only uses ``make metal-eco``, which holds every other net as special wires, so the router neither reads nor moves them (flow notes, Metal-only ECO).
     - runs eco-2 and route-24; the metal-only trial on run route-26 (frozen check with ``base_layers``)
   * - L11
     - The long-net step stopped with EST-0104 when a size came ahead of the first buffer insertion, which route-22 escaped only because its first net took a buffer.
     - minor
     - Buffers go in ahead of sizes, and a placement estimate clears the sizes before the routed one.
     - trial spares-1, runs route-24 to route-26
   * - L12
     - The long-net step's 2.0 ns window left out ``u_lane0.read_sum[31]``, whose slack fell into it only when the hold repair that followed put a 0.63 ns delay cell ahead of its buffer, and it became route-22's largest table move (-0.294 ns).
     - minor
     - The window is 2.06 ns, from the moves of route-20 and route-22 (flow notes, Long nets), and the step runs again after the hold repair.
     - table move of the worst hundred (``own-flow-results``) on runs route-25 and route-26
   * - L13
     - The tied clock pins of the spare flops stopped the placement stage's own check of unclocked registers, and the floorplan and scan-shift checks counted the spare flops as scan flops off every chain.
     - minor
     - The placement check leaves out pins held constant, as the sign-off command does, and the scan checks pass over spare flops by name.
     - trial spares-1; CI's floorplan check and its bad case, and the own scan shift on run route-26
   * - L14
     - Two long nets of the row buffer left the global routing within their limits and extracted over them after the detailed route: an ``sg13g2_buf_1`` drove 400 fF against 300 fF, and its loads saw 2.549 ns of slew against 2.507 ns. Both nets had slack enough to stay outside the long-net window (route-25).
     - serious
     - The ECO stage repairs slew and capacitance on its extraction with the flow's margins before it repairs timing.
     - trial e25 and the sign-off command's electrical check on run route-26

Workload power
--------------

The clock gates added for workload power change the architecture, so the change was worked through the same cases: each new gate's enable against its budget and the reset behaviour of the registers behind it, the trees below the gates against the insertion and skew limits, and the area against the outline.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - At the workload, release 1.0 drew 63.4 mW against the 55 mW now asked. The readout sequencer's 874 flops and the delay correction's 671 were clocked every cycle while they held their value in 98.9% and 88.3% of cycles, at 4.2 to 4.7 uW each, almost all of it internal power at the clock pin (route-15).
     - serious
     - Seven gates behind the ``clock_gate`` wrapper: two on the row-buffer slots, one each on the readout's header and output data, the delay-correction pipeline and queue, the register file's counters and read data, and the metadata word. The specification gives each enable and its budget.
     - sign-off power check (``power_mw`` goal of the configuration) on each routed run
   * - P2
     - The counters had taken their reset value on any clock edge under reset. Behind a gate that opens only on events, a simulation that starts with ``rst_n`` low never clocks them, and the APB side reads them.
     - minor
     - The counter gate is also open while ``rst_n`` is low, as the configuration gate already was.
     - sign-off ``gatesim`` from random starts and from all ones
   * - P3
     - The metadata word's enable comes from the ``meta_valid`` port, 4.9 ns after the mean clock arrival, while the gate's clock pin arrives ahead of the registers by the depth of its tree.
     - minor
     - The enable is one AND of the port and the registered ``meta_ready``, and its budget is in the specification.
     - sign-off slack check (clock-gating setup at the gate)
   * - P4
     - A mutant that inverts the clock at the counter gate survives: the counters and read data then load half a cycle early, which only the APB handshake reads, long after, so no zero-delay test sees it.
     - minor
     - None to the design. The testbench is fixed for this release, so the survivor stands; the mutant score holds its bar (27 of 30).
     - sign-off mutant check, listed survivor
   * - P5
     - The flow's own tree for a gate grouped the row buffer's registers, which lie on both sides of lane 3's macro row, and put level buffers on the row: the latest sink arrived at 5.0 ns on global routes (route-16, first attempt).
     - serious
     - A gate whose registers' box holds part of a macro keeps the tree builder's tree, which routes its levels around the macro rows, and the gate stays where the placer put it.
     - run route-16, tree figures on global routes and own clock-tree check
   * - P6
     - The bins' own trees hang eight leaves on wires of up to 300 um from one root, which the global-route estimate makes about 0.3 ns slower than extraction. The skew step balanced them within 0.4 ns on global routes, and they arrived first at sign-off: skew 0.721 ns against 0.6 ns (route-17).
     - serious
     - The bins keep the tree builder's trees, and no clock net gets the tree builder's double spacing, which the estimates did not know (runs/moves-17.rst). The ECO stage delays subtrees that are still early on the extraction.
     - own clock-tree check on runs route-18 (0.434 ns) and route-20 (0.498 ns)


Release 1.3 change in metal
---------------------------

``STATUS.DROPPED`` and the ``ID`` revision change the register file and the APB interface, so the change plan was worked through before the RTL was written: the flag's behaviour against the counters, each domain's reset, the read path across the handshake, scan, and the spares, nets and clock leaf that the layout change uses. The plan's RTL behaved as the interface specification asks in every case worked, among them a count and a clear in one cycle, a counter that wraps, several events in one cycle, a read in flight when an event comes, and reads around each reset. Each gate-level equation of the plan was checked with the kit's cell models over all its inputs. The testbench change for this release only adds tests and changes the expected ``ID`` and ``STATUS`` values.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan joined the new term to the A pair of the a22oi that loads ``response_rdata[5]``. That pair is the hold term (the register's own inverted output and not-strobe), so a ``STATUS`` read with the flag set returned 0, and an event while ``acknowledge`` was high flipped the held read data.
     - serious
     - The change joins the term to B2, beside the strobe, and checks every pin of that gate by name before it moves one.
     - sign-off equivalence on trial eco-3 and the release run (every register's next state proved against the synthesized RTL), gate simulation of the bench on the changed netlist
   * - M2
     - The flag register lengthens scan chain 0 to 804 flops, while the scan report of the base placement gives 803, so the project's scan-shift check fails on the changed netlist.
     - serious
     - The change script writes the chain that it lengthened, and the check takes it (``--added``).
     - ``own-checks-eco`` on eco-3 (PASS), and the same check without the record failed (runs/eco-3.rst)
   * - M3
     - The bench's wait for idle expected ``STATUS`` to read exactly 0x1. A word flushed at the disable sets ``DROPPED``, so the plan's RTL failed almost every run.
     - serious
     - The bench predicts ``DROPPED`` from its own counter model on every ``STATUS`` read.
     - every bench run on the changed RTL
   * - M4
     - The plan's first choice of clock for the flag, a leaf of the counter gate, has no room: all 36 leaves drive eight registers, the kit's fanout limit.
     - minor
     - The flag register is clocked from a free-running leaf with room and loads its next state in every cycle. The RTL keeps it beside the counters on their gate.
     - sign-off equivalence (the gate proved as an enable) on eco-3 and the release run
   * - M5
     - Written into ``rtl/`` in place, the change would rebuild the base from the new RTL, and the frozen start would no longer be release 1.2.
     - minor
     - The RTL and bench change is a patch applied to a copy, and the change stops unless the rebuilt base's final DEF has release 1.2's checksum.
     - ``make signoff`` of the release run (base checksum matched, base signed off unchanged)
   * - M6
     - ``ID`` was described as a 24-bit identification with a revision byte, while the revision rule steps bits 15:8 for new base layers. Releases 1.0 to 1.2 all had new base layers and all read 0x53410100.
     - minor
     - ``ID`` has block, base-layer revision and metal revision fields, the rule starts with release 1.3, and 0x53410100 is named as the only value without ``DROPPED``.
     - interface specification, bench ``registers`` (``ID`` reads the release's value)
   * - M7
     - The bench cannot place a clear and an event in one cycle from the ports, so a test of that case could pass without the two meeting, and the mutant that lets the event win would survive.
     - minor
     - The bench sweeps an event against the clear one ``clk`` cycle at a time with both clocks in phase, checks at every step that the flag agrees with the counters, and fails unless both outcomes are seen. An assertion in the register file holds the flag low after every clear.
     - bench ``frames`` (the clear takes the event at step 8); a hand-made set-over-clear mutant was caught only there
   * - M8
     - A test that ``rst_n`` clears the flag, or that ``presetn`` leaves it, proves nothing unless the flag is 1 before the reset.
     - note
     - Both tests set the flag first and read it as 1.
     - bench ``resets``

Reset crossings
---------------

Release 2.0 changes how the two resets reach the APB handshake, which is part of the clock and reset plan, so the change was worked through the same way: each reset alone in every phase of a core write and read, both together, an access in the first ``pclk`` cycle after each, ``clk`` much slower and much faster than ``pclk``, metastable first stages resolving either way, skew of the reset nets, glitches on the access strobe and on the clock-gate enables, and the unknown state of flops without reset at power-up. The first three rows are the faults of releases 1.0 to 1.3 that led to the change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``presetn`` fell just before the ``clk`` edge that ended a core write's strobe cycle. The handshake's ``clk`` side was cleared by ``rst_n & presetn`` asserted at once, so ``strobe`` and the enables of the configuration registers changed while that edge sampled them: ``ROI_LENGTH`` could take a mix of old and new bits (0xFC from 0x80 and 0x7C) and the full clear could be skipped.
     - serious
     - ``presetn`` no longer reaches the ``clk`` domain. A request that has been raised finishes its handshake, and the held fields have no reset.
     - the crossing check, with each ``reset`` entry limited to its own domain's synchronizer (fails on release 1.2's RTL, passes on release 2.0, run crossings-1); bench ``reset_sweep``
   * - C2
     - After an access, with both ``request_sync`` and ``acknowledge`` high, ``presetn`` cleared both. Where ``acknowledge`` cleared first, ``strobe`` pulsed and repeated the last write (a second readout, full clear or counter clear).
     - serious
     - As C1. ``rst_n``, which the core side still takes at once, sets ``taken`` and clears the rest, so it can only take ``strobe`` low.
     - as C1
   * - C3
     - ``rst_n`` fell before a ``pclk`` edge while the APB side waited for ``acknowledge``. ``core_reset`` and the clear of ``request`` acted at once, so ``answer`` and ``error`` rose through different gates and the edge could register ``apb_pready`` with ``apb_pslverr`` low and read data 0. In the answering cycle read data could be zeroed bit by bit with OKAY.
     - serious
     - The APB side sees ``rst_n`` through a plain two-stage synchronizer, so its decode changes only on ``pclk`` edges. The core raises ``acknowledge`` one cycle after the read data loads, so a reset that catches the load holds it low.
     - as C1
   * - C4
     - With ``clk`` slower than about 1.2 ``pclk`` periods, a read was in flight when ``presetn`` fell for 40 ns. Its request stayed high, as planned, and the next access, started in the first ``pclk`` cycle after the reset, was answered with the old read's data (0x00AAAAAA for ``ROI_LENGTH``), or a write was answered OKAY and never passed to the core.
     - serious
     - The flag ``issued`` marks the request of the access in progress and is cleared by ``presetn``. Only an issued request is answered, so a request from before the reset finishes unanswered and the next access waits for it.
     - bench ``resets`` (a read abandoned by ``presetn``, then another register read and written in the first cycle, with ``clk`` at 40 ns)
   * - C5
     - ``rst_n`` held for 40 ns, the earlier minimum. The APB side raised a request while the core was in reset, refused it once it saw the reset, and the core, out of reset first, took the request up and wrote the register that the APB side had refused.
     - serious
     - The minimum length of ``rst_n`` is two ``clk`` cycles and four ``pclk`` cycles (80 ns), so the APB side drops the request before the core leaves reset while ``pclk`` runs (C10). The integration notes give the new lengths.
     - benches ``resets`` and ``reset_sweep`` at the new minimum; four-state check at 80 ns
   * - C6
     - A requester that ``presetn`` does not reset held a ``CTRL`` write through it. The transfer was performed, ``presetn`` cleared the APB side's record of its answer, and the held access phase was taken as a new transfer and performed again.
     - minor
     - None in the design. The interface requires ``presetn`` to reset the requester, as the AMBA APB protocol does.
     - not tested: the bench's requester is reset with ``presetn``
   * - C7
     - Both resets released together, and a read in the first ``pclk`` cycle. ``CORE_RESET`` was high in its setup phase, but the setup sample was held clear during ``presetn``'s synchronizer, so the read completed with OKAY instead of ``apb_pslverr``.
     - minor
     - The setup phase is sampled whatever the state of ``presetn``, and that register has no reset.
     - not in the bench; a stand-alone simulation of the two handshake modules, both resets released together and a read in the first cycle, ended with ``apb_pslverr`` after the fix
   * - C8
     - The specification said that the APB side drops ``request`` two to three ``pclk`` edges after ``rst_n`` falls. It is three to four, since ``core_reset`` takes two to three and ``request`` one more.
     - note
     - Corrected. The four-cycle minimum still covers it.
     - specification
   * - C9
     - Besides the core's read data, two more places are reached by a reset between clock edges: the first stages of the synchronizers and the clock-gate latches through their ``!rst_n`` term.
     - note
     - The specification says so. Each of those places is safe by construction (a synchronizer's first stage, a latch whose output only opens a gate).
     - specification
   * - C10
     - ``pclk`` stopped after a ``CTRL`` write abandoned by ``presetn``, with ``request`` still high, and ``rst_n`` pulsed for 95 ns. The APB side never saw the reset, and the core took the held request up again after it: ``ENABLE`` was set and a readout packet followed the reset marker. From the RTL, not simulated, the same holds for a ``request`` flop that powers up high with ``pclk`` stopped.
     - serious
     - None in the design. ``pclk`` must run for at least four cycles while ``rst_n`` is low, at power-up too (interface, Resets).
     - not in the bench, which runs ``pclk`` throughout; a stand-alone simulation of the block's RTL repeated the write with ``pclk`` stopped and not with it running
