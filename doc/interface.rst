Spectrum accumulator interface
==============================

The spectrum accumulator takes one metadata word and one spectrum frame per FEL shot, pairs them by pulse ID, corrects the pump-probe delay and adds every sample and its square into the histogram of the shot's delay bin. A readout streams the histograms out and clears them. Software controls the block over APB. This note gives everything that is visible at the ports and registers, in enough detail to verify the block from it.

Ports
-----

All ports are synchronous to ``clk`` except the APB ports, which are synchronous to ``pclk``, and the two resets. Either clock may run at any frequency up to its rated one, at any ratio and phase to the other. ``pclk`` may stop between APB transfers, but must run for at least four cycles while ``rst_n`` is low (Resets).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 103 MHz (9.708 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``spec_tvalid``
     - in
     - 1
     - spectrum beat valid
   * - ``spec_tready``
     - out
     - 1
     - spectrum beat accepted when high together with ``spec_tvalid``
   * - ``spec_tdata``
     - in
     - 64
     - four signed 16-bit samples, point ``4k`` in bits 15:0 up to point ``4k+3`` in bits 63:48
   * - ``spec_tlast``
     - in
     - 1
     - last beat of a frame
   * - ``spec_tuser``
     - in
     - 32
     - pulse ID, read on the first beat of a frame only
   * - ``meta_valid``
     - in
     - 1
     - metadata word valid
   * - ``meta_ready``
     - out
     - 1
     - metadata word accepted when high together with ``meta_valid``
   * - ``meta_data``
     - in
     - 96
     - metadata word (see below)
   * - ``readout_tvalid``
     - out
     - 1
     - readout beat valid
   * - ``readout_tready``
     - in
     - 1
     - readout beat taken when high together with ``readout_tvalid``
   * - ``readout_tdata``
     - out
     - 64
     - readout beat
   * - ``readout_tlast``
     - out
     - 1
     - last beat of a readout packet
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid in the cycle with ``apb_pready`` high
   * - ``apb_pready``
     - out
     - 1
     - transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - transfer refused, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; must be low in functional operation
   * - ``test_mode``
     - in
     - 1
     - scan test mode; must be low in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Every output is driven straight from a register. The valid/ready ports follow the AXI4-Stream rules: a source holds its data stable while valid is high and ready is low, and the block never lowers ``readout_tvalid`` before the beat is taken.

Metadata word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 95:64
     - pulse ID
     - unsigned, compared modulo 2\ :sup:`32`
   * - 63:40
     - nominal delay
     - 24-bit signed, delay units
   * - 39:24
     - edge position ``e``
     - 16-bit unsigned, pixels
   * - 23:0
     - arrival-monitor value
     - 24-bit signed, delay units

Delay correction
----------------

Each metadata word is converted into a 26-bit signed delay and a delay bin. Every step is exact integer arithmetic in two's complement, and ``>>>`` is an arithmetic shift right (rounding towards minus infinity):

.. code-block:: text

   q      = (CAL_C2 * e) >>> 16            CAL_C2 16-bit signed, e 16-bit unsigned
   s      = CAL_C1 + q                     CAL_C1 24-bit signed, s fits 25 bits signed
   t      = CAL_C0 + ((e * s) >>> 16)      CAL_C0 24-bit signed, t fits 26 bits signed
   full   = nominal + arrival + t          28 bits signed
   delay  = full                           valid only if -2^25 <= full <= 2^25 - 1
   offset = delay - BIN_ORIGIN             BIN_ORIGIN 26-bit signed
   bin    = (offset * BIN_SCALE) >> 24     only if offset >= 0; BIN_SCALE 16-bit unsigned

A shot is out of range when ``full`` does not fit 26 bits, when ``offset`` is negative, or when ``bin`` is ``NUM_BINS`` or more. One bin therefore spans ``2^24 / BIN_SCALE`` delay units, and bin 0 starts at ``BIN_ORIGIN``.

Spectrum frames
---------------

A frame is a sequence of beats that ends with ``spec_tlast``. Beat ``k`` carries points ``4k`` to ``4k+3``. A frame is expected to hold exactly ``ROI_LENGTH / 4`` beats.

- A frame with ``spec_tlast`` on an earlier beat ends there and counts one frame error. Points already added stay added, and an accumulated shot still counts as accepted.
- A frame without ``spec_tlast`` on beat ``ROI_LENGTH / 4 - 1`` counts one frame error. Its later beats are consumed without being added, up to and including the beat with ``spec_tlast``.
- Frame errors are counted for every frame that the block consumes, whether it is accumulated or dropped.
- After ``rst_n``, beats are discarded up to and including the first beat with ``spec_tlast``, because the source may be in the middle of a frame. That frame is not counted anywhere.

While a frame is accumulated, ``spec_tready`` is high in every second cycle, so a frame of ``ROI_LENGTH / 4`` beats takes ``ROI_LENGTH / 2`` cycles. A dropped frame of ``n`` beats takes ``n + 2`` cycles, and one more after an accepted frame: two beats, a pause of two cycles, then one beat per cycle. Consecutive accepted frames follow each other without a gap when both sources keep up, so the block accumulates one shot every ``ROI_LENGTH / 2`` cycles (64 cycles at ROI 128, 4 cycles at ROI 8). With accepted and dropped frames mixed, no frame takes longer than that.

Pairing
-------

The oldest corrected metadata word is compared with the pulse ID of the oldest frame, taken from ``spec_tuser`` on its first beat. With ``d`` the difference frame ID minus metadata ID, modulo 2\ :sup:`32` and read as a signed 32-bit number, and ``W`` the value of ``ID_WINDOW``:

.. list-table::
   :header-rows: 1

   * - Difference
     - Outcome
     - Counter
   * - ``d = 0``
     - the pair is a shot
     - see below
   * - ``0 < d <= W``
     - the metadata word is older; it is dropped and the frame waits for the next word
     - ``DROP_META``
   * - ``-W <= d < 0``
     - the frame is older; it is consumed and dropped, and the word waits for the next frame
     - ``DROP_FRAME``
   * - ``|d| > W``
     - both are dropped, so that one bad ID costs one shot in either direction
     - ``DROP_ID_ERROR`` (once)

``ID_WINDOW`` must exceed the number of pulses that either source can hold back. A shot is then handled as follows:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
     - Counter
   * - out of range
     - frame consumed as a dropped frame (Spectrum frames), nothing added
     - ``DROP_OUT_OF_RANGE``
   * - the bin's shot count has reached ``SHOT_LIMIT``
     - frame consumed as a dropped frame (Spectrum frames), nothing added
     - ``DROP_FULL_BIN``
   * - otherwise
     - the bin's count goes up by one, its delay sum by the delay, and the frame's points are added
     - ``SHOTS_ACCEPTED``

Accumulation
------------

For point ``p`` of an accepted shot in bin ``b`` with sample ``x``, the histogram entry ``(b, p)`` gets ``sum += x`` (32-bit two's complement) and ``square += x * x`` (48-bit unsigned). Every entry and every bin statistic is zero after reset and after each readout or full clear. ``SHOT_LIMIT`` is at most 65,535, so neither sum can overflow. Entries for points at or beyond ``ROI_LENGTH`` stay zero.

Consecutive shots may hit the same entry while an earlier addition to it is still in the pipeline. This happens in one bin at ROI 8, where a shot takes four cycles, and after a frame that ends early after one beat. The outcome is always the sum of all accepted samples; the block never stalls for it.

Readout packet
--------------

A readout sends one packet. For each bin ``b`` from 0 to ``NUM_BINS - 1`` it sends a header beat, then six beats for each row ``r`` from 0 to ``ROI_LENGTH / 4 - 1``. Row ``r`` holds points ``4r`` to ``4r+3``, one per lane (lane ``l`` holds point ``4r+l``).

.. list-table::
   :header-rows: 1

   * - Beat
     - ``readout_tdata``
   * - header
     - bits 63:58 bin number, 57:42 shot count, 41:0 delay sum (signed)
   * - row beat 0
     - bits 63:32 sum of lane 1, 31:0 sum of lane 0
   * - row beat 1
     - bits 63:32 sum of lane 3, 31:0 sum of lane 2
   * - row beats 2 to 5
     - sum of squares of lanes 0 to 3, zero-extended from 48 bits

``readout_tlast`` marks the last beat of the packet, so a packet has ``NUM_BINS * (1 + 6 * ROI_LENGTH / 4)`` beats (6,176 at ROI 128 with 32 bins). Every entry and bin statistic that is read is cleared. Back-pressure on ``readout_tready`` may stop the packet at any beat.

After every ``rst_n``, before any other beat, the block sends a single reset marker beat with ``readout_tlast`` high and ``readout_tdata`` equal to ``{6'd63, 58'd0}``. A receiver discards the packet that this beat ends, which may hold the beats of a packet cut short by the reset.

Registers
---------

Registers are 32 bits wide. Fields sit in the low bits, and read back zero-extended; bits above a field are ignored on writes. ``ID`` and ``LINK_STATUS`` are held in the APB clock domain and always answer. All others are core registers in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53410200
     - bits 31:16 block (0x5341); bits 15:8 base-layer revision; bits 7:0 metal revision
   * - 0x004
     - ``LINK_STATUS``
     - RO
     - 0x1
     - bit 0 ``CORE_RESET``: ``rst_n`` as seen in the ``pclk`` domain, two to three ``pclk`` rising edges late
   * - 0x010
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ``ENABLE``; bit 1 ``READOUT`` (write 1 to request, reads 1 while a request is pending); bit 2 ``COUNTER_CLEAR`` (write 1 to clear every counter, reads 0)
   * - 0x014
     - ``STATUS``
     - RO
     - 0x0
     - bit 0 ``IDLE``; bit 1 ``ACTIVE``; bit 2 ``FRAME_OPEN``; bit 3 ``CLEARING``; bit 4 ``READOUT_BUSY``; bit 5 ``DROPPED``
   * - 0x020
     - ``ROI_LENGTH``
     - RW, idle only
     - 128
     - bits 7:0, a multiple of 4 from 8 to 128
   * - 0x024
     - ``CAL_C0``
     - RW, idle only
     - 0
     - bits 23:0, signed
   * - 0x028
     - ``CAL_C1``
     - RW, idle only
     - 0
     - bits 23:0, signed
   * - 0x02C
     - ``CAL_C2``
     - RW, idle only
     - 0
     - bits 15:0, signed
   * - 0x030
     - ``BIN_ORIGIN``
     - RW, idle only
     - 0
     - bits 25:0, signed
   * - 0x034
     - ``BIN_SCALE``
     - RW, idle only
     - 0x0001
     - bits 15:0, unsigned
   * - 0x038
     - ``SHOT_LIMIT``
     - RW, idle only
     - 0xFFFF
     - bits 15:0
   * - 0x03C
     - ``ID_WINDOW``
     - RW, idle only
     - 256
     - bits 15:0
   * - 0x040
     - ``NUM_BINS``
     - RO
     - ``NUM_BINS``
     - number of delay bins
   * - 0x080
     - ``SHOTS_ACCEPTED``
     - RO
     - 0
     - shots accumulated
   * - 0x084
     - ``DROP_META``
     - RO
     - 0
     - metadata words dropped as older than their frame
   * - 0x088
     - ``DROP_FRAME``
     - RO
     - 0
     - frames dropped as older than their metadata
   * - 0x08C
     - ``DROP_ID_ERROR``
     - RO
     - 0
     - pairs dropped with IDs further apart than ``ID_WINDOW``
   * - 0x090
     - ``DROP_OUT_OF_RANGE``
     - RO
     - 0
     - shots out of range
   * - 0x094
     - ``DROP_FULL_BIN``
     - RO
     - 0
     - shots whose bin had reached ``SHOT_LIMIT``
   * - 0x098
     - ``DROP_FLUSHED``
     - RO
     - 0
     - metadata words and unpaired frames flushed when the block stops
   * - 0x09C
     - ``FRAME_ERRORS``
     - RO
     - 0
     - frames whose length differed from ``ROI_LENGTH / 4`` beats

Counters are 32 bits wide and wrap. ``STATUS.ACTIVE`` is high while ``ENABLE`` is set and neither a clear nor a readout runs; a pending readout request leaves it high. ``STATUS.FRAME_OPEN`` is high while a frame whose outcome is decided is consumed, from its first beat to its last, whether it is accepted, dropped (out of range, full bin, older than its word or ID error) or flushed. It stays low for a frame that waits for its metadata and for the frame discarded after ``rst_n``. ``STATUS.IDLE`` is high when ``ENABLE`` is low and the block has stopped: no frame is open, the lanes have drained, the metadata path is flushed, and no readout or clear runs.

``STATUS.DROPPED`` is 1 once any of ``DROP_META``, ``DROP_FRAME``, ``DROP_ID_ERROR``, ``DROP_OUT_OF_RANGE``, ``DROP_FULL_BIN``, ``DROP_FLUSHED`` or ``FRAME_ERRORS`` has counted since the last ``CTRL.COUNTER_CLEAR`` or ``rst_n``, so a run can be checked for lost shots and frames by one read. ``SHOTS_ACCEPTED`` does not set it, and it stays 1 when a counter wraps to 0. The flag is set on the same ``clk`` edge as the counter, so a ``STATUS`` read that starts after a counter read has returned the new count reads ``DROPPED`` as 1. A read that is in flight when the event happens may return either value.

From release 1.3 on, the low byte of ``ID`` is the metal revision. It steps with each change made in the metal layers alone on the same base layers, and returns to 0 when bits 15:8 step for new base layers. Releases 1.0 to 1.2 all read 0x53410100, release 1.3 reads 0x53410101 and release 2.0 0x53410200. ``ID`` 0x53410100 is the only value whose ``STATUS`` has no ``DROPPED`` flag, and there bit 5 reads 0.

An APB transfer ends with ``apb_pslverr`` high, and changes nothing, when it:

- addresses no register in the table;
- writes a read-only register;
- writes ``ROI_LENGTH``, ``CAL_C0``, ``CAL_C1``, ``CAL_C2``, ``BIN_ORIGIN``, ``BIN_SCALE``, ``SHOT_LIMIT`` or ``ID_WINDOW`` while ``STATUS.IDLE`` is low;
- writes ``ROI_LENGTH`` with a value whose bits 7:0 are not a multiple of 4 from 8 to 128 (0, 4, 10, 132 and 256 are all refused);
- reads or writes a core register while ``LINK_STATUS.CORE_RESET`` is high.

A refused read returns 0. ``ID`` and ``LINK_STATUS`` complete after one wait state. A core register takes about six ``pclk`` cycles, because the access crosses into the ``clk`` domain with a request/acknowledge handshake.

Operation
---------

After ``rst_n`` the block writes zero into every histogram entry (1,024 cycles) with ``STATUS.CLEARING`` high, and sends the reset marker beat. Software then sets the calibration, binning, ``ROI_LENGTH``, ``SHOT_LIMIT`` and ``ID_WINDOW`` while the block is idle, and sets ``CTRL.ENABLE``. The block takes metadata and frames while ``STATUS.ACTIVE`` is high. A readout request returns the histograms and clears them, and accumulation then goes on.

- Setting ``ENABLE`` makes the block active once no clear runs. Setting ``ENABLE`` while the block stops takes effect once the stop is complete.
- Clearing ``ENABLE`` closes both inputs to new transfers at once, except that a frame whose first beat has been taken is taken up to and including its last beat. Every word and frame already taken is then paired and handled as while enabled. A word left over once no frame remains, and a frame left over once no word remains in the correction pipeline or the queue, is flushed, and a flushed frame is consumed up to and including its last beat. Each flushed word and frame counts once in ``DROP_FLUSHED``. ``meta_ready`` and ``spec_tready`` then stay low, and ``STATUS.IDLE`` rises.
- A write of ``ROI_LENGTH`` that is accepted starts a full clear of every entry and every bin statistic (1,024 cycles), even if the value is unchanged.
- ``CTRL.READOUT`` sets a pending request, which is held in every state until its readout starts. Several requests before the start give one readout. While a request is pending, ``meta_ready`` is low and ``spec_tready`` only completes a frame whose first beat has been taken. Words and frames already taken are paired as usual until one side has nothing left, so every pair taken before the request is in the packet. The readout then starts once no frame is open, the lanes have drained and no clear runs, whether or not the block is enabled. A frame that waits for its metadata, or a word that waits for its frame, does not hold the readout back and is kept for after it. ``meta_ready`` and ``spec_tready`` stay low until the readout ends. A request written during a readout is held and gives one more readout after it.
- ``CTRL.COUNTER_CLEAR`` clears every counter and ``STATUS.DROPPED``. If a counter would count in the same cycle, the clear wins and that event is lost, so ``DROPPED`` stays 0 as well.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves running
     - Minimum length
   * - ``rst_n`` alone
     - every core register (configuration to reset values, counters, status including ``DROPPED``), the pipelines, the histograms (by the clear that follows), the readout, the core side of the handshake
     - the APB side: ``ID`` and ``LINK_STATUS`` answer, core registers answer with ``apb_pslverr``
     - two ``clk`` cycles and four ``pclk`` cycles, with both clocks running
   * - ``presetn`` alone
     - the APB side; a transfer in flight is abandoned
     - accumulation, the readout, configuration, counters, ``STATUS.DROPPED`` and a core access already passed to the core
     - two ``pclk`` cycles
   * - both
     - everything
     - nothing
     - two ``clk`` cycles and four ``pclk`` cycles, with both clocks running

Each reset acts at once when asserted in its own clock domain, ``rst_n`` in ``clk`` and ``presetn`` in ``pclk``, and is released there by a two-stage synchronizer. ``presetn`` never reaches the ``clk`` domain. The APB side sees ``rst_n`` through a two-stage synchronizer, two to three ``pclk`` rising edges after it falls or rises, and drops a pending core access then. The minimum length of ``rst_n`` lets that happen before the core leaves reset, so ``pclk`` must run for at least four cycles while ``rst_n`` is low; at the functional clocks it is 80 ns, and in scan shift 160 ns. The minimum length of ``presetn`` is 40 ns, and 80 ns in scan shift. While ``rst_n`` acts, ``spec_tready``, ``meta_ready`` and ``readout_tvalid`` are low, and while ``presetn`` acts, ``apb_pready`` is low, so no port accepts a transfer while the logic behind it is in reset. At power-up both resets are asserted for at least their minimum lengths, with both clocks running.

- A core write in flight when ``presetn`` falls is either done in full or not at all. Once passed to the core it is done in full, because the held address and data have no reset and the handshake finishes in both domains.
- An access to a core register in flight when ``rst_n`` falls ends with ``apb_pslverr`` and read data 0, or, where the core answered it before the reset, with that answer. A read therefore either returns the register's value or ends with ``apb_pslverr``.
- ``LINK_STATUS.CORE_RESET`` falls two to three ``pclk`` rising edges after ``rst_n`` rises. A core access whose setup phase falls in a cycle with ``CORE_RESET`` high ends with ``apb_pslverr`` and changes nothing, even where the bit falls before its access phase. A core access started after it follows the other rules, so a configuration write is refused while the clear that follows ``rst_n`` runs.
- After ``presetn`` rises, a transfer that starts in the first ``pclk`` cycle is held with wait states and completes normally.
- ``presetn`` must reset the APB requester as well, as in the AMBA APB protocol, so that no transfer is held through it. A transfer held through ``presetn`` is taken as a new one afterwards.
- After ``rst_n`` rises, ``meta_ready`` and ``spec_tready`` stay low until the clear is done and ``ENABLE`` has been set, and the first frame is discarded as described above.

Test mode
---------

With ``test_mode`` high the two reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` clear their domains directly, and ``scan_en`` holds every clock gate open. The eight scan chains run from ``scan_in[n]`` to ``scan_out[n]``: chains 0 to 6 on ``clk`` and chain 7 on ``pclk``. ``scan_en`` also holds the SRAMs disabled.
