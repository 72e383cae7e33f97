Spectrum accumulator specification
==================================

The spectrum accumulator sorts the spectra of one FEL spectrometer channel by corrected pump-probe delay and sums them point by point into ``NUM_BINS`` delay bins. Each shot brings one 96-bit metadata word and one spectrum frame of 8 to 128 points. The block pairs them by pulse ID, turns the metadata into a delay bin, and adds every sample and its square into SRAM histograms. A readout streams the histograms out and clears them.

The block is one flat level, ``spectrum_accumulator``, on IHP SG13G2. It closes at 103 MHz (9.708 ns) at the slow corner (1.08 V, 125 C) with on-chip variation, with about 32,000 standard cells and eight SRAM macros. The chip carries four of these blocks, one per spectrometer channel.

What is seen at the ports and registers, including the fixed-point formats of the delay correction and the readout packet, is specified in the *Spectrum accumulator interface*. This document covers the structure, the pipeline, the clocks and resets, the floorplan and the budgets behind them.

We keep the level flat because the design has one main clock, eight macros and a single clock tree, and because the bin index and the samples fan out across the whole block on every shot. A partition boundary inside that fan-out would add budgets without saving run time.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Cells (plan)
   * - ``spectrum_input``
     - input register at the west edge, beat count, pulse ID from ``spec_tuser``, frame length check, discard after reset
     - 1,500
   * - ``metadata_input``
     - input register, credit count for ``meta_ready``
     - 300
   * - ``delay_correction``
     - calibration, delay sum, range checks and binning, one word per cycle, then a four-entry queue of corrected shots
     - 5,700
   * - ``shot_matcher``
     - pairs queue head and frame by pulse ID, decides accumulate or drop, sends beats to the lanes
     - 900
   * - ``accumulator_lane`` (x4)
     - squarer, capture, forwarding, 32-bit and 48-bit adders, two SRAM wrappers
     - 4 x 2,200
   * - ``bin_statistics``
     - per-bin shot count (16 bits) and delay sum (42 bits) in flops, one clock gate per bin
     - 6,000
   * - ``readout_sequencer``
     - read and clear of lanes and bins, beat formatting, output buffer, reset marker beat
     - 2,500
   * - ``accumulator_control``
     - slot phase, full clear, enable and flush, readout start, lane command select, status
     - 500
   * - ``apb_interface``
     - APB slave in the ``pclk`` domain, ``ID`` and ``LINK_STATUS``, request/acknowledge handshake
     - 800
   * - ``register_file``
     - configuration, counters and status in the ``clk`` domain
     - 3,000
   * - wrappers
     - ``sram_sum`` (1024x32), ``sram_square`` (1024x64), ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     -

The plan's total is about 30,000 cells before scan. Cells are counted as the sign-off tool's ``logic_cells`` on the synthesized netlist, buffers and ties aside, because the flow later adds about 1,350 tie cells for the macros, about 1,700 buffers on ``scan_en`` and the resets, the clock tree and the hold cells.

Sizing
~~~~~~

``NUM_BINS`` is set once from the first synthesis, within 24 to 32, to come nearest 32,000 logic cells. At 32 bins the sign-off tool's size check gave 34,903 logic cells and 6,094 registers on the flow's netlist of run place-5. Each bin costs about 126 cells, so no value in the range reaches 32,000, and we set ``NUM_BINS`` to 24, the nearest. That is about 33,900 logic cells, which the runs table records as measured. Histogram rows of bins 24 to 31 stay unused in the SRAMs, because the row address keeps its 5 bin bits.

The split by unit below comes from a separate Yosys synthesis that keeps the hierarchy (generic ABC script, slow library). It gives fewer cells in total than the flow's flat synthesis with its area script, so the shares matter more than the numbers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 32 bins
     - Cells at 24 bins
   * - ``accumulator_lane`` (x4)
     - 10,100
     - 10,100
   * - ``delay_correction``
     - 7,661
     - 7,707
   * - ``bin_statistics``
     - 4,838
     - 3,730
   * - ``readout_sequencer``
     - 2,865
     - 2,930
   * - ``register_file``
     - 1,784
     - 1,781
   * - ``spectrum_input``
     - 513
     - 513
   * - ``shot_matcher``
     - 475
     - 477
   * - ``apb_interface``
     - 186
     - 186
   * - ``metadata_input``
     - 117
     - 117
   * - ``accumulator_control``
     - 77
     - 77
   * - wrappers and synchronizers
     - 72
     - 64
   * - total
     - 28,690
     - 27,684

Shot flow
---------

1. A metadata word passes through ``delay_correction`` ahead of its spectrum and waits in the queue of corrected shots. ``meta_ready`` follows a credit count, so a word is taken only when the queue has room for it and for every word still in the pipeline.
2. ``shot_matcher`` compares the pulse IDs of the queue head and the frame at the head of ``spectrum_input`` and applies the pairing table of the interface specification.
3. A shot that is out of range, or whose bin is full, has its frame consumed as a dropped frame, in two more cycles than it has beats (interface specification, Spectrum frames). An accepted shot updates ``bin_statistics`` once, and its beats go to the four lanes at one beat per two cycles.
4. Beat ``k`` of a frame carries points ``4k`` to ``4k+3``. Lane ``l`` takes point ``4k+l`` into entry ``{bin, k}`` (5 + 5 address bits).

Only beats 0 to ``ROI_LENGTH / 4 - 1`` reach the lanes, and the beat counter saturates, so an over-long frame can never write past its ROI or wrap into row 0.

Lane pipeline
-------------

``accumulator_control`` keeps one phase flop. Its output ``slot`` is high in every second cycle, and a lane command is issued only in a slot cycle (cycle ``c`` below). Reads reach the macros in the cycles between slots and writes in the slot cycles, on both macros of a lane together. The SRAM clock-to-output is 7.35 ns at the slow corner, so read data is captured two cycles after the read. ``A_DOUT`` holds through the write cycle in between because ``A_REN`` is low there.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``c``
     - command in a slot cycle; address ``{bin, row}`` and sample registered next to the macros
   * - ``c+1``
     - address, ``A_MEN`` and ``A_REN`` at the macro pins; squarer stage 1
   * - ``c+2``
     - SRAM access (write slot of another entry); squarer stage 2
   * - ``c+3``
     - capture registers load ``A_DOUT`` at the end of this cycle (two-cycle path)
   * - ``c+4``
     - forwarding select, 32-bit and 48-bit add, result registered
   * - ``c+5``
     - result held (read slot); a readout command's old value appears at the lane output
   * - ``c+6``
     - write of the result, five cycles after the address issues

At the minimum ROI a shot takes four cycles, so the next shot in the same bin reads an entry two slots (four cycles) after the previous read of it, one cycle before that result is written. The plan lets a frame that ends after one beat bring the same entry back one slot later. In this design the matcher takes no decision in the two cycles after an accepted shot, so the first beats of two shots are always at least four cycles apart and an entry never returns after one slot. The lane keeps both sources all the same, so that its correctness does not rest on the matcher's timing. The add stage compares its address with two results that its read could not see, and takes the newest match:

- the result waiting in the write slot (read one slot earlier, written in the current cycle), which has priority;
- the last write, held in a forwarding register that loads address and data at the end of every write cycle (read two slots earlier).

Every write updates the forwarding register, including the clearing writes of the readout and of the full clear, so a stale value is never forwarded across a clear. The lanes never stall, and a shot takes ``ROI_LENGTH / 2`` cycles.

The read path from ``A_CLK`` to the capture registers is a two-cycle path (``set_multicycle_path -setup 2``, ``-hold 1``). Assertions in ``accumulator_lane`` hold it in every simulation: the read strobe is never high in two consecutive cycles, and the capture registers load only in the second cycle after a read.

Memories
--------

Each lane holds one ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` for the sums and one ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` for the sums of squares, of which bits 47 to 0 are used. ``A_BM`` is tied high and ``A_DIN[63:48]`` low. The BIST port is tied off (``A_BIST_EN`` low), and ``A_DLY`` is tied high as the datasheet asks. ``A_MEN`` is forced low while ``scan_en`` is high, so scan shift never writes the arrays.

.. list-table:: Tied macro pins
   :header-rows: 1

   * - Pins
     - 1024x64
     - 1024x32
   * - ``A_BM`` (high)
     - 64
     - 32
   * - ``A_DIN`` upper bits (low)
     - 16
     - 0
   * - ``A_DLY`` (high)
     - 1
     - 1
   * - BIST controls, address, data and mask (low)
     - 143
     - 79
   * - total per macro
     - 224
     - 112

That makes 1,344 tie connections over the eight macros, placed along the pin edges.

Entries at or beyond the ROI stay zero. After ``rst_n``, and after every accepted ``ROI_LENGTH`` write, each lane writes zero into all 1,024 entries of both macros, one entry per cycle, and ``bin_statistics`` zeroes every count and delay sum. A readout clears every entry and bin statistic that it reads.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (``func``)
     - Period (``shift``)
     - Domain
   * - ``clk``
     - ``clk``
     - 9.708 ns (103 MHz)
     - 40 ns
     - everything but the APB slave
   * - ``pclk``
     - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns
     - ``apb_interface``

Both resets are active low. Each is asserted asynchronously only in its own clock domain and released there through a two-stage ``reset_synchronizer``:

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Asynchronous input
     - Clears
   * - ``u_core_reset_sync``
     - ``clk``
     - ``rst_n``
     - every core unit, including the core side of the handshake
   * - ``u_apb_reset_sync``
     - ``pclk``
     - ``presetn``
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``

The rest of the APB side has no asynchronous reset. Two plain two-stage synchronizers in ``pclk`` carry the end of ``u_apb_reset_sync``'s reset (``u_apb_reset_synchronizer``) and ``rst_n`` itself (``u_core_reset_synchronizer``, which gives ``LINK_STATUS.CORE_RESET``) into the APB side's transfer state, which therefore changes only on ``pclk`` edges. So no reset reaches, between clock edges, a flop that it does not clear, apart from the first stages of synchronizers, the latches of the clock gates and the core's read data and error flag, covered below. ``presetn`` never reaches the ``clk`` domain. The effect of each reset alone and together, and the minimum lengths, are given in the interface specification (Resets).

Every path between ``clk`` and ``pclk`` is bounded to one ``clk`` period with ``set_max_delay -ignore_clock_latency``, with no hold check. The request and acknowledge pass two-stage synchronizers, and the held address, data and response are stable for at least two cycles of the receiving clock before they are sampled, so one period of skew between the bits of a held word is safe.

The handshake crosses in four phases. The APB side loads the word address, write flag and write data into holding registers that have no reset, then raises ``request``. The core side synchronizes ``request`` in two stages and performs the access once, in the cycle in which the synchronized request is high and the flag ``taken`` is still low. It loads the read data and error flag into registers that have no reset, and raises ``acknowledge`` one cycle later. The APB side synchronizes ``acknowledge``, completes the APB transfer with that data, and drops ``request``; the core side drops ``acknowledge`` in turn, and the next core access waits for it.

The handshake is built so that a reset can only abandon an access as a whole:

- ``presetn`` leaves a raised ``request`` and the held fields alone, so an access that has been passed to the core finishes its handshake, and the next access waits for ``acknowledge`` to fall. The flag ``issued`` marks the request of the access in progress and is cleared by ``presetn``, so the response to a request left from before the reset answers no later access.
- ``rst_n`` sets ``taken`` and clears the rest of the core side, so it can only take the access strobe low. A reset that catches the cycle in which the read data loads lasts past the next edge and holds ``acknowledge`` low, so data that the reset may have corrupted is never used.
- The APB side drops ``request`` three to four ``pclk`` edges after ``rst_n`` falls, and refuses the access. The minimum length of ``rst_n`` (interface specification, Resets) makes the request low before the core leaves reset, so the core never takes it up afterwards.
- A read answered by the core before ``rst_n`` reached the APB side completes with its data, which the reset cannot change.

Clearing ``CTRL.ENABLE`` closes the inputs at the next frame boundary at the port. What has been taken is paired and accumulated as usual, and only a word or frame left without a partner is flushed. ``STATUS.IDLE`` is set when the block is disabled, no frame is open, the metadata path is flushed, the lanes have drained and no readout or clear runs. Configuration that shapes an accumulation is written only while ``STATUS.IDLE`` is set, so it can never change under a readout, an open frame or a word already in the correction pipeline.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 25 MHz from their own ports, and there is no clock mux. ``test_mode`` bypasses the reset synchronizers, and ``scan_en`` holds the clock gates open. Every flop is a scan flop. There are eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``: chains 0 to 6 hold the ``clk`` domain, balanced in length, and chain 7 the ``pclk`` domain. No chain ends on the first stage of a synchronizer. Scan flops replace the flops at the floorplan, and the chains are stitched after global placement in bands of 40 um, each band run in the opposite direction to its neighbour, with a buffer on each scan port. Clock gates (``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper) sit on every group of registers that holds its value for most of the workload (Clock gating).

Clock gating
~~~~~~~~~~~~

A register's power here is almost all internal power at its clock pin, whether its data changes or not: 4.2 to 4.7 uW for a scan flop clocked every cycle at the typical corner, and 0.3 uW behind a closed gate (run route-15, workload activity). Release 1.0 drew 63.4 mW at the workload, of which the flops took 18.2 mW and the clock tree 14.6 mW, while 1,545 of its flops were clocked every cycle and held their value in nearly all of them: the readout sequencer's 874 (3.67 mW, holding 98.9% of cycles) and the delay correction's 671 (3.14 mW, 88.3%). The register file's counters and read-data register (288 flops) and the metadata word register (96 flops) held in nearly every cycle too. Each such group now has its own gate, whose enable is the condition under which its registers load:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Open at the workload
   * - ``u_lane[0-3].u_clock_gate``
     - a lane's pipeline (418 flops)
     - a command taken, a fill started, or the lane busy
     - 92.3%
   * - ``u_bin_statistics.g_bin[b].u_clock_gate``
     - a bin's count and delay sum (58 flops)
     - the bin updated, read or cleared
     - 0.04%
   * - ``u_register_file.u_clock_gate``
     - configuration (146 flops)
     - a configuration write, or reset
     - 0.1%
   * - ``u_register_file.u_counter_gate``
     - counters and read data (288 flops)
     - a counter event or clear, an access strobe, or reset
     - 1.8%
   * - ``u_readout_sequencer.g_row[s].u_row_gate``
     - row-buffer slot ``s`` (320 flops)
     - a row arriving into slot ``s``
     - 2.4%
   * - ``u_readout_sequencer.u_header_gate``
     - header count and delay sum (58 flops)
     - a header arriving
     - 0.1%
   * - ``u_readout_sequencer.u_output_gate``
     - output and skid data (130 flops)
     - a beat or the reset marker loaded, or the skid entry valid
     - 32.1%
   * - ``u_delay_correction.u_pipeline_gate``
     - pipeline stages 1 to 6 and the queue entries (656 flops)
     - a word entering or in the pipeline
     - 5.1%
   * - ``u_metadata_input.u_word_gate``
     - the metadata word (96 flops)
     - a word accepted at the port
     - 0.7%

Where the enable equals the load condition (row-buffer slots, header), the registers load unconditionally behind the gate and have no load logic. Valid bits, pointers and counts stay on the free clock. The counter gate is also open during reset, so that a simulation that starts with ``rst_n`` low still clears the counters, which the APB side reads.

The lanes' gates sit at the right level: a lane is busy through a whole shot, and its registers hold in 92.8% of cycles against the gate's 92.3% open, so a finer gate would save little. The bins' gates open for one bin per shot, and the configuration gate only on writes. The spectrum input, the matcher and the control hold in 74% to 95% of cycles but change every other cycle while frames arrive, and together cost 2.4 mW in release 1.0, so they stay on the free clock.

An enable must settle before the gate's clock pin rises, and that pin sits above the gate's own tree, ahead of the registers that launch the enable. Each enable's budget is the period less the uncertainty (0.3 ns), the gate's setup (0.27 ns at the slow corner) and the lead of the gate's clock over the mean arrival at the registers (2.272 ns). The leads and slacks below are those of run route-17 at the slow corner on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable launched by
     - Lead
     - Budget
     - Slack at sign-off
   * - ``u_lane0`` to ``u_lane3``
     - the matcher's command and the lane's own control, in the south region, up to 1.7 mm from the gate
     - 0.79 to 1.31 ns
     - 7.83 to 8.35 ns
     - 3.17 to 5.19 ns
   * - ``g_bin[b]``
     - the statistics unit's request registers beside the gate
     - 0.79 to 1.05 ns
     - 8.09 to 8.35 ns
     - 5.48 to 6.14 ns
   * - ``u_register_file`` (both)
     - the synchronized APB request, the access decoder and the matcher's count events
     - 0.89 ns
     - 8.25 ns
     - 1.06 to 1.27 ns
   * - ``g_row[s]``
     - the four lanes' read-valid registers in the channels and the slot pointer
     - 1.24 ns
     - 7.90 ns
     - 4.66 to 4.90 ns
   * - ``u_header_gate``, ``u_output_gate``
     - the readout's own control registers
     - 0.73 to 0.78 ns
     - 8.36 to 8.41 ns
     - 6.30 to 7.66 ns
   * - ``u_pipeline_gate``
     - the metadata word's valid bit and the pipeline's valid bits
     - 0.99 ns
     - 8.15 ns
     - 6.58 ns
   * - ``u_word_gate``
     - the ``meta_valid`` port, 4.9 ns after the mean arrival, and the registered ``meta_ready``
     - 0.70 ns
     - 3.54 ns from the port (9.708 - 0.3 - 0.27 - 0.70 - 4.9)
     - 2.37 ns

The enables of the register file come through the most logic and keep the least slack. The metadata word's enable has the port's 4.9 ns taken from its budget.

Floorplan
---------

Utilization is standard-cell plus macro area over core area. The eight macros take 1.617 mm2 (4 x 1,201.1 um x 336.46 um). The plan expects about 0.60 mm2 of cells after synthesis with scan flops and 0.65 mm2 once ties, buffers and the tree are placed. At 53% this gives a core of about 4.2 mm2. We use a core 1.6 times as high as it is wide, near 1,620 um x 2,590 um. The outline is fixed at RTL freeze from the measured area.

- The macros form a stack in the north of the core, one lane a row, with the 1024x32 macro west of the 1024x64 macro (1,201.1 um a row). Their pins lie on one long edge, the south edge in orientation R0.
- From north to south: lane 0 (R0, pins facing south), channel A, lane 1 (MX, pins facing north), lane 2 (R0) back to back with lane 1, channel B, lane 3 (R0, pins facing the south region). Channels are about 150 um high, so the stack is 4 x 336.46 + 2 x 150 = 1,646 um high. The stack is centered, which leaves corridors of about 209 um to the west and the east. Rows snap to the 3.78 um row pitch, so the placed design has channels of 147.4 um (A) and 151.2 um (B) and corridors of 204.5 um and 204.8 um (run place-7).
- Each lane's capture, forwarding and adder logic sits along its own pin edge, the sum bits under the 1024x32 macro and the square bits under the 1024x64 macro. Lanes 0 and 1 share channel A. Lane 2 has channel B, which it shares with the readout's row buffer, and lane 3 uses the band of the south region along its row.
- Lane 3 faces south because channel B cannot hold two lanes beside the row buffer, which the placer draws there since it registers the read data of all four lanes. With lane 3 mirrored to face channel B (runs place-2 to route-4), about half of lane 3's registers went south of its row, and the wires to its data pins ran around the row (slew of 1.70 ns against the macros' 0.595 ns limit, run route-4).
- The south region (about 940 um high) holds ``delay_correction``, ``shot_matcher`` and ``bin_statistics`` in the center, ``apb_interface`` and ``register_file`` in the southwest, and ``readout_sequencer`` in the southeast.
- Pins: ``spec_*`` on the west edge beside the corridor, between channels A and B; ``meta_*`` on the west edge of the south region; ``readout_*`` on the east edge of the south region; APB, clocks and resets on the south edge within 500 um of the southwest corner; test ports on the south edge further east.
- Samples travel from the spectrum input register through the west corridor into the channels. Readout data leaves the channels through the east corridor.

Power: Metal1 rails are tied by via stacks to vertical TopMetal1 straps, which are the block's supply pins. Metal5 straps run only across the macro stack, where they cross the macros' Metal4 supply pins and meet TopMetal1. Metal5 runs horizontally like the rails, so straps over the logic would carry no cell current and would only take signal tracks. The block has no TopMetal2. Signals use Metal1 to Metal5.

Clock: ``clk`` enters at the southwest corner. The tree is a buffered trunk up the west corridor to the two channels and across the south region, with local clusters of at most eight, since the Liberty fanout limit of 8 binds clock nets too. Macro clock pins hang on the same branches as their capture registers. A clock gate drives a buffer, not eight flops directly.

As built (run route-7), the lanes' clock gates sit at the west ends of their channels, lane 3's at the west end of the band along its row, and are fed by a trunk of six ``sg13g2_buf_16`` up the west corridor. Each SRAM clock pin joins a leaf of its lane, on a leaf that clocks its capture registers where the fanout limit leaves room. A register whose clock pin sees more than 0.18 ns of slew at the slow corner on global routes, such as a lane's flop placed beside the readout's row buffer, gets a clock buffer beside it. A skew step on global routes then removes the tree builder's padding buffers and delays early leaves until every sink lies within 0.4 ns of the latest. The run gave 2.383 ns of insertion and 0.399 ns of skew at the slow corner (own check) and 86 ps of clock-pin slew at the typical corner (sign-off).

With the clock gates for workload power (run route-17), every gate but the lanes' goes to the middle of its registers before the tree is built, and the flow rebuilds the trees of the gates whose registers' box holds no macro: the bins, the configuration and counters, the readout's header and output data and the metadata word. Each tree has leaves over compact groups of eight and buffers above them only as the fanout limit needs (a bin's 58 registers take 9 buffers, where the tree builder had put 25, 17 of them ``sg13g2_buf_16``). Leaves take the smallest clock buffer that keeps their sinks within 0.15 ns of slew at the slow corner. A rebuilt gate takes its clock further up the tree builder's delay chain while that brings its registers nearer the free registers' middle arrival, and a subtree that arrives early as a whole is delayed once ahead of its top, where the skew step had padded each leaf (lane 3 took seven buffers ahead of its gate instead of seven ahead of each of 54 leaves). The tree gave 2.684 ns of insertion but 0.721 ns of skew (own check), over the limit.

The cause lay in the estimates, not in the gated trees as such (run moves-17). The tree builder had given 70 clock nets (its root, its delay chains and every gate's output) double spacing, which neither the layer table nor the global-route estimate knows, and those nets extract at 0.65 of the estimate. Branches that pass many of them (the bins, the free registers of the matcher and spectrum input, and the rebuilt trees behind the weak gate cells) therefore arrived up to 0.2 ns earlier than the tree had been balanced for, while the lanes, which set the insertion delay, pass few. Every clock net now keeps the default rule, and both estimates then hold for clock nets as for signal nets. The bins keep the tree builder's trees: their own trees hung small leaves behind slow edges, 306 of their registers needed a far-sink buffer, and the bins' gates are open in no cycle of the workload, so a larger tree there costs no power. A lane register that the placer puts in another lane's channel (lane 1's clear and valid flags beside the readout in channel B) is moved into its own before the tree is built, since its leaf otherwise runs around two macro rows. The ECO stage on the routed database delays a subtree that the extraction still shows early. Built so, route-18 gave 2.457 ns of insertion and 0.434 ns of skew at the slow corner (own check), with the same 6.8 mW in the tree, and route-20, with the refitted layer table, 2.491 ns and 0.498 ns. A last leaf step delays leaves that are still early, but never one with a sink below it, directly or through a gate, within 0.15 ns of the latest: in route-19 such a leaf was delayed round after round, and the latest sink rose from 2.59 to 3.43 ns on global routes.

Flow margins
~~~~~~~~~~~~

Each stage has a setup margin, derived from how far slack moves from that stage's own estimate to sign-off. ``make margins`` prints the moves of a routed run, and the release run route-14 gave:

.. list-table::
   :header-rows: 1

   * - Stage, estimate
     - Worst hundred endpoints at sign-off, move from the stage
     - Largest loss within 1 ns of failing at the stage
     - Margin
   * - placement, ideal clocks and placement parasitics
     - -0.55 to +0.16 ns, median -0.34 ns
     - 0.36 ns (6 endpoints)
     - 0.6 ns
   * - clock tree, propagated clocks and placement parasitics
     - -0.39 to +0.32 ns, median -0.05 ns
     - none lost (13 endpoints)
     - 0.3 ns
   * - global routing, its own routes
     - +0.17 to +0.94 ns, median +0.64 ns
     - none lost (254 endpoints)
     - 0.2 ns

The placement margin covers the largest loss of the worst hundred (0.55 ns), and a placement that leaves it is judged fit to go on. The clock-tree margin covers the median loss and the loss of every endpoint near failing there. Repair against both is left to global routing. In route-9 the placement and tree losses reached 3.2 ns on lane 3's address and command registers, whose paths take hold cells at global routing and keep over 0.5 ns of setup slack at sign-off. Global routing repairs setup to its margin. Every endpoint near failing there gained slack by sign-off in route-14, and in route-9 none lost more than 0.16 ns, so 0.2 ns covers them, and no endpoint that met the margin failed at sign-off (own flow-results check). The global-route estimate gives a net 1.54 times its extracted wire capacitance at the median (route-14). This comes from the global router's geometry and not from the layer table, which gives 0.96 of the extraction on the routed wires: nets under 10 um get 2.4 times their routed length from global cells, and nets over 300 um 1.0 times (route-7).

Hold is repaired to a margin of 0.1 ns at the fast corner on global routes, and once more at the end of global routing, since the placement and routes after the first repair move cells that it had timed (the worst hold slack fell from the margin to -0.05 ns in route-16). The layer table gives each corner its own capacitance (Layer table). With the slow corner's values at every corner, as up to release 1.0, the flow's fast corner saw wires 1.27 times heavier than sign-off, and the SRAM data pins lost up to 0.154 ns of hold slack from global routing to sign-off (route-15). Of that loss, the heavier capacitance gave up to 0.124 ns (63% of the summed loss over 424 pins), the global router's long estimate of short nets up to 0.055 ns (28%, nets under 10 um get 2.4 times their routed length), and the table's per-net error the rest.

With the per-corner values (route-17), the 424 timed SRAM input pins lost at most 0.084 ns from global routing to sign-off and kept at least +0.196 ns. Of the 7,721 endpoints under 0.3 ns of hold slack on global routes, the median lost 0.006 ns, the 99th percentile 0.048 ns, and two lost more than the margin: 0.117 ns, on scan paths from the readout's row buffer into lane 2, which had slack to spare. The worst hold slack at sign-off was +0.024 ns, on a scan path between the row-buffer slots that sat at the margin and lost 0.08 ns. The 0.1 ns margin therefore held on route-17 with little room, and covering every measured move would need 0.12 ns.

Since route-18 the ECO stage repairs hold once more on the extraction, to 0.08 ns, which covers the moves of its own full detailed route (up to 0.05 ns on route-17's layout). On the release candidate route-20 (``make margins``, fast corner, functional constraints), of the 8,175 endpoints under 0.3 ns of hold slack on global routes the median lost 0.004 ns, the 99th percentile 0.048 ns and the largest 0.113 ns (``readout_tdata[61]``, an output port, +0.290 to +0.177 ns); two lost more than 0.1 ns, both with over 0.17 ns left. The worst hold at sign-off was +0.058 ns (route-18: +0.061 ns, largest loss 0.100 ns). The global-route margin of 0.1 ns stays: what it misses by a few picoseconds, the ECO stage's repair on the extraction catches (26 endpoints in route-20, 78 in route-18). On release 1.1's route-22, the median lost 0.003 ns, the 99th percentile 0.045 ns and the largest 0.119 ns, again on ``readout_tdata[61]`` (+0.171 ns left), and the setup moves kept inside every margin: placement lost at most 0.485 ns within 1 ns of failing (the ``presetn`` release into its synchronizer, against 0.6 ns), and the clock tree and global routing lost nothing there.

The SRAM pins' own move is now inside the margin, but route-7's layout timed with the same per-corner values had one address pin that lost 0.138 ns, whose long net the table overestimates, so each SRAM pin under 0.25 ns of hold slack (the margin plus that move, rounded up) still gets a delay cell of its own. Slew and capacitance are repaired with 20% in hand, and every net to 1.2 ns of slew, well inside the cells' own 2.5 ns. After global routing, design rules are repaired once more, and every SRAM pin at risk gets a cell beside it: a delay cell on an input with less than 0.25 ns of hold slack at the fast corner, a buffer on an input over 80% of the 0.595 ns slew limit, and a buffer on an output whose net exceeds 38 fF of its 64 fF limit.

The lanes' clock gates go to the west ends of their channels when the tree is built, after placement has put their enable logic in the south region, and the detailed placer legalizes them there. The enable then crosses up to 1.7 mm against a budget of about 7.9 ns (Budgets). In route-14 the four enables kept at least 5.33 ns at placement, 2.82 ns on the tree with placement parasitics, 2.67 ns on the tree's global routes before any timing repair, and 3.12 ns at sign-off. In route-7, whose placer put lane 1's enable driver further away, that enable read -1.37 ns on the tree's global routes, and the global-route repair mended it. Fixing the gates before global placement met the budget without repair in every run (at least 2.22 ns, route-10), but the gates drew lane 3's control registers to the channel's end, lane 3's clock then arrived 0.6 ns ahead of the latest sink at sign-off, and skew (0.631 ns) and hold (-0.033 ns) failed. In a run that fixed them right after global placement, together with three other changes, the skew step did not converge (insertion 3.68 ns, run cts-6). Fixed on a site at the tree, and not legalized by the detailed placer, they gave a tree 0.33 ns later on global routes from the same placement (route-13 against route-9). The gates are therefore moved at the tree and legalized.

Layer table
~~~~~~~~~~~

The flow estimates every net from one resistance and one capacitance per micron of each routing layer, in ``flow/tech/layer_rc.tsv``, with the capacitance scaled for each corner as the sign-off extraction scales it (1.12 at the slow corner, 1.0 at the typical, 0.88 at the fast) and the resistance the same at every corner. ``flow/tech/fit_layer_rc.py`` fits them to a routed run's OpenRCX extraction at the slow corner (``make layer-rc``). The capacitance is the per-layer set that puts the most signal nets within 10% of their extracted total, found by a search that starts from a bounded least-squares fit. A layer that carries no signal wire in the run (Metal1, since signals use Metal2 to Metal5) takes the technology LEF's values.

The table in use was fitted on route-18 and scaled by 0.93, the factor that centred route-18's slack move of the worst hundred setup endpoints (-0.242 to +0.266 ns on route-18's wires, against -0.056 to +0.387 ns unscaled). That move was set by long, lightly coupled port nets with small drivers behind ``readout_tready``, which the table overestimated. Judged on route-20, built with it, the table moved that run's worst hundred by -0.414 to +0.223 ns, with 82.6% of nets within 10%. The worst hundred of route-17, route-18 and route-20 moved over spans of 0.65, 0.43 and 0.64 ns, and on route-20 five long nets with drivers of drive 1 and 2 carried -0.27 ns of the worst path's -0.41 ns (runs/moves-20.rst). No scale holds such spans within 0.3 ns.

The flow now sizes the drivers of long nets on paths near critical, so that a 35% error in a net's capacitance moves a path by at most 0.02 ns (*Implementation flow*, Long nets). Release 1.1's run route-22, route-20's layout with that step, moves the worst hundred by -0.285 to +0.050 ns with the same table, a span of 0.34 ns, and no path of the hundred has a cell of drive 1 on a net over 300 um. The unscaled fit did better on route-22's wires (-0.184 to +0.074 ns, 84.4% of nets within 10%, measured on trial x1, which route-22 repeats), but a run built with it, route-23, moved its own worst hundred by -0.335 to +0.391 ns, so the scaled table stays. Release 1.2's run route-26, with the window at 2.06 ns and a second pass of the step after the hold repair, moves its worst hundred by -0.220 to +0.026 ns, with 82.5% of nets within 10%.

No table of one value per layer reaches the nine in ten nets that the flow results ask for. The extracted capacitance per micron of segments over 20 um on one layer spreads from 98 to 214 aF on Metal4 (10th to 90th percentile, route-7), with the neighbouring wires, and a search over the four layers' values found none above 84.8% on route-7.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - SRAM read
     - 7.35 ns clock-to-output, derated by 5%, plus capture setup, against two periods less uncertainty
     - about 8.0 ns against 19.1 ns
   * - forwarding and add
     - address compare, two-source select fanning out to 80 bits, 48-bit add, at the slow corner
     - 4.5 to 5 ns against 9.4 ns planned; about 7 ns of logic in run place-7, which still met with 1.1 ns to spare
   * - SRAM hold
     - 1.02 to 1.09 ns on ``A_DIN`` of the 1024x64 macro at the slow corner, less 0.36 ns from the launching flop
     - two delay cells on each of about 110 pins per lane, about 880 in all
   * - ``spec_tdata`` input
     - 9.708 - 3.9 (budget) - 0.3 (uncertainty)
     - 5.5 ns to the input register
   * - ``meta_data`` input
     - 9.708 - 4.9 - 0.3
     - 4.5 ns to the input register
   * - ``readout_*`` output
     - 9.708 - 4.4 - 0.3
     - 5.0 ns from the output register
   * - APB ports
     - 20 - 8 - 0.6
     - 11.4 ns
   * - lane clock-gate enable
     - 9.708 - 0.3 (uncertainty) - 1.3 (the gate's clock pin at the trunk's end, ahead of the leaves that launch the enable) - 0.2 (gate setup)
     - about 7.9 ns for the launching register, the enable logic and up to 1.7 mm of buffered wire from the south region
   * - bin index
     - registered at ``delay_correction`` and again in each lane and in ``bin_statistics``
     - about 1.4 ns of wire and buffering, no logic
   * - clock insertion
     - about 1.0 ns of trunk to the farthest sink (3.5 mm) and 1.1 ns for a gate and three fanout-8 levels, with derate
     - about 2.3 ns against 2.7 ns
   * - static drop
     - see the power-grid sizing in the flow
     - within 3% of 1.2 V per rail

Inputs are registered at their pins, and every output comes straight from a register next to its pin. The multipliers in ``delay_correction`` are split over at least two stages each.

Throughput
----------

A shot takes ``ROI_LENGTH / 2`` cycles: 64 at ROI 128 and 4 at ROI 8. The bench measures both as the mean interval between the first beats of consecutive accepted shots, over at least 100 shots from sources that never wait, and prints them as ``FIGURE shot_cycles`` and ``FIGURE short_shot_cycles``. They must not exceed 64 and 4.

Changes in metal
----------------

Release 2.0 is the base for tape-out. Later functional changes are made in the metal layers alone, with its spare clusters and new wires, so that its base-layer masks stay valid. Each such change steps the low byte of ``ID`` (*Spectrum accumulator interface*, Registers).

Release 1.3 (``ID`` 0x53410101) added ``STATUS.DROPPED`` this way on release 1.2, with ten spare cells of three clusters and 34 nets routed again (run route-27). Release 2.0 has the flag in the RTL: one register in ``register_file`` beside the counters, on their gated clock and their reset. It is cleared by ``COUNTER_CLEAR``, which wins over an event in the same cycle as it does for the counters, and otherwise set by any of ``count_event[7:1]``.
