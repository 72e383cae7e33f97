Spectrum accumulator integration notes
======================================

The spectrum accumulator is a hard block of the FEL data-reduction chip, placed four times, once per spectrometer channel. It is one flat level, ``spectrum_accumulator``, on IHP SG13G2, with eight SRAM macros, a core clock ``clk`` at 103 MHz and an APB clock ``pclk`` at 50 MHz. The function and the ports are specified in the *Spectrum accumulator interface*, and the structure and budgets in the *Spectrum accumulator specification*.

The figures come from run route-29, release 2.0, unless a table names another run. Release 2.0 has new base layers: it keeps each reset's asynchronous assertion in its own clock domain (see Resets), and it carries ``STATUS.DROPPED`` and ``ID`` 0x53410200 in the RTL (*Spectrum accumulator interface*, Registers). Its outline, its 410 pin shapes and its 8,797 supply straps on Metal5, TopMetal1 and TopMetal2 are identical to those of release 1.2's flow, placed again at commit ac98724 and compared shape by shape. It has the 30 clusters of spare cells of release 1.2, of which the flow's drive fix uses one buffer (``spare_2_buf_2_0``).

Release 1.3 (run route-27) was release 1.2 changed in metal only, with ``ID`` 0x53410101 and ``STATUS.DROPPED``. Its views are no longer built.

Views
-----

``make views`` writes the hand-off views of the routed block into ``build/views/``. It reads the final database and GDS of the flow, and ``make gds`` must have run first. The corners are those of sign-off: slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C).

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/``
     - Contents
   * - GDS
     - ``spectrum_accumulator.gds``
     - the final layout, SRAM macros included
   * - LEF abstract
     - ``spectrum_accumulator.lef``
     - outline on the ``CoreSite`` grid, signal pins, supply pins on TopMetal1, obstructions over the whole die on Metal1 to TopMetal1
   * - Liberty, mode ``func``
     - ``spectrum_accumulator.CORNER.lib``
     - setup and hold of each input, clock to output, clock insertion of ``clk`` and ``pclk``, supply pins
   * - logical netlist
     - ``spectrum_accumulator.v``
     - the routed netlist without fill cells
   * - netlist with supply pins
     - ``spectrum_accumulator.pg.v``
     - the same, with ``VDD`` and ``VSS`` on every cell and macro
   * - SPEF
     - ``spectrum_accumulator.CORNER.spef``
     - OpenRCX with the kit's rules, capacitance scaled by 1.12 at slow and 0.88 at fast as at sign-off
   * - standalone SDC, modes ``func`` and ``shift``
     - ``spectrum_accumulator.MODE.CORNER.sdc``
     - the block's constraints with numeric port delays from the clock edge at the port

Every view is read back by the tool that integration uses, and ``make views`` stops when one does not match:

- KLayout reads the GDS, which must have the one top cell and each macro with exactly the kit's geometry.
- OpenROAD reads the abstract with the kit's LEF. Its pins must have the layout's shapes, each interface must sit on its specified edge, the supply pins must be on TopMetal1 alone, and the obstructions must cover the block on Metal1 to TopMetal1 and name no TopMetal2.
- OpenSTA times the logical netlist with its SPEF under the standalone SDC, in each mode at each corner. Every port must get the slack of the constraints as signed off, within 1 ps.
- OpenSTA and Yosys read the Liberty model, which must have exactly the netlist's ports, with ``clk`` and ``pclk`` as clock pins. The model is then timed in a top of its own under the standalone port budgets. Each port's setup slack at the slow corner and hold slack at the fast corner must match the flat timing of the netlist within 20 ps. The comparison by interface is written to ``port_slacks.tsv``.

On route-29 every view read back. The standalone SDC gave all 365 ports the slack of the signed-off constraints within 1 ps in both modes at the three corners, and the Liberty models matched flat timing within 0.8 ps on every port. The models' worst port slacks are 1.906 ns of setup (``readout_tready``) and 0.086 ns of hold (``spec_tdata[34]``), both on data interfaces.

The standalone SDC exists because the block's constraints count each port delay from the mean clock arrival at its registers (see Clocks), which a tool without the routed database cannot measure. The view adds the arrival at the reference register to each input delay and takes it from each output delay, the early arrival for minimum delays and the late one for maximum delays. Its header names the reference register and both arrivals.

Outline and orientation
-----------------------

.. list-table:: Outline (runs route-14, route-22, route-26 and route-29)
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 1,640.16 um x 2,611.98 um (4.284 mm2), origin at its southwest corner
   * - core
     - (10.08, 11.34) to (1,630.08, 2,600.64) um, 1,620.00 um x 2,589.30 um (``CORE_AREA`` of the block's configuration)
   * - layers used
     - signals on Metal1 to Metal5, supply straps on TopMetal1, nothing on TopMetal2
   * - obstructions of the abstract
     - Metal1 to TopMetal1 over the whole block

The abstract states no symmetry, so it allows R0 only, and the block was built, extracted and checked in R0 only. The chip places all four instances in R0. A mirrored instance would keep each layer in its direction, but we have not checked one. A rotated instance would turn the TopMetal1 straps and the pins across their layers' directions and is not supported.

The chip may route over the block on TopMetal2 only.

Pins
----

Every signal pin is a rectangle of 0.20 um x 0.72 um that reaches the die edge, on Metal2 on the south edge and on Metal3 on the west and east edges, on the routing tracks of its layer (0.48 um and 0.42 um). The north edge has no pins. Within a group the single-bit ports come first and then the buses from bit 0 up, from south to north on the west and east edges and from west to east on the south edge.

.. list-table:: Pins by edge (runs route-7, route-14, route-22, route-26 and route-29); spans are the pin centres along the edge from the die origin
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
   * - spectrum (``spec_*``)
     - west
     - Metal3
     - 99
     - y 1,432.2 to 2,102.1
     - 6.7 to 7.1
   * - metadata (``meta_*``)
     - west
     - Metal3
     - 98
     - y 35.7 to 916.9
     - 8.8 to 9.2
   * - readout (``readout_*``)
     - east
     - Metal3
     - 67
     - y 37.8 to 914.8
     - 13.0 to 13.4
   * - clocks and resets
     - south
     - Metal2
     - 4
     - x 23.0 (``clk``), 28.3 (``rst_n``), 34.1 (``pclk``), 39.4 (``presetn``)
     - 5.3 to 5.8
   * - APB (``apb_*``)
     - south
     - Metal2
     - 81
     - x 45.1 to 487.2
     - 5.3 to 5.8
   * - test (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - south
     - Metal2
     - 18
     - x 575.5 to 764.6
     - 11.0 to 11.5

That is 367 signal pins. The spectrum budget assumes that the frame receiver sits next to the block, beside the spectrum pins on the west edge. The metadata pins lie on the same edge further south, and the readout pins on the east edge opposite them. The clocks, the resets and the APB bus come in at the southwest corner, where the chip's clock root is planned.

Every data port has a buffer of its own standing at its pin, within 40 um of it: ``sg13g2_buf_1`` or ``sg13g2_buf_2`` on most, ``sg13g2_buf_4`` on two scan inputs and ``sg13g2_buf_8`` on ``rst_n``, ``test_mode`` and ``readout_tready``, whose wires inside are long. On 139 inputs (``meta_data``, 34 bits of ``spec_tdata``, two of ``spec_tuser``, six ``scan_in`` and ``rst_n``) a hold delay cell stands between the pin and the buffer, beside both. In release 1.1 global placement had left the buffers beside the logic behind the ports, up to 1.38 mm from the pins on the readout side, so the chip's drivers and loads saw that wire. The Liberty models give each pin's capacitance, the buffer's input or the wire that an output drives, at the slow corner:

.. list-table:: Pin capacitance in the slow Liberty model, fF (release 1.1, run route-22, and release 2.0, run route-29)
   :header-rows: 1

   * - Port
     - Direction
     - Release 1.1
     - Release 2.0
   * - ``spec_tvalid``
     - input
     - 4.7
     - 3.6
   * - ``spec_tready``
     - output
     - 7.1
     - 1.9
   * - ``spec_tdata``
     - input
     - 2.9 to 103.4
     - 2.4 to 7.4
   * - ``spec_tlast``
     - input
     - 5.3
     - 4.4
   * - ``spec_tuser``
     - input
     - 3.6 to 73.8
     - 2.7 to 6.1
   * - ``meta_valid``
     - input
     - 3.8
     - 3.5
   * - ``meta_ready``
     - output
     - 1.9
     - 1.8
   * - ``meta_data``
     - input
     - 2.4 to 19.6
     - 2.4 to 4.7
   * - ``readout_tvalid``
     - output
     - 150.5
     - 2.4
   * - ``readout_tready``
     - input
     - 142.0
     - 10.0
   * - ``readout_tdata``
     - output
     - 49.3 to 139.4
     - 1.0 to 2.9
   * - ``readout_tlast``
     - output
     - 117.0
     - 2.6
   * - ``apb_paddr``
     - input
     - 3.9 to 43.1
     - 4.0 to 7.3
   * - ``apb_psel``
     - input
     - 36.9
     - 6.2
   * - ``apb_penable``
     - input
     - 5.6
     - 8.8
   * - ``apb_pwrite``
     - input
     - 41.3
     - 5.6
   * - ``apb_pwdata``
     - input
     - 3.6 to 38.6
     - 4.6 to 8.2
   * - ``apb_prdata``
     - output
     - 1.2 to 7.5
     - 1.2 to 3.0
   * - ``apb_pready``
     - output
     - 5.4
     - 4.3
   * - ``apb_pslverr``
     - output
     - 49.1
     - 3.5
   * - ``clk``
     - input
     - 239.3
     - 241.3
   * - ``pclk``
     - input
     - 60.7
     - 53.9
   * - ``rst_n``
     - input
     - 33.3
     - 5.6
   * - ``presetn``
     - input
     - 45.5
     - 5.2
   * - ``scan_en``
     - input
     - 24.4
     - 4.0
   * - ``test_mode``
     - input
     - 30.6
     - 9.8
   * - ``scan_in``
     - input
     - 2.7 to 6.9
     - 2.7 to 6.0
   * - ``scan_out``
     - output
     - 1.4 to 5.1
     - 1.4 to 4.0

``readout_tready`` and ``test_mode`` keep more than the others, because their buffers are sized for the long wires inside. The clock pins load the chip much as before (see Clocks).

Supply
------

The block's supply pins are its TopMetal1 straps. They are vertical and run the full core height, and the Metal1 rails of the cells reach them by via stacks. Over the macro stack, Metal5 straps join the macros' Metal4 supply pins to TopMetal1. The block has no TopMetal2 and no ring.

.. list-table:: Supply pins (runs route-7, route-14, route-22, route-26 and route-29)
   :header-rows: 1

   * - Item
     - ``VDD``
     - ``VSS``
   * - straps on TopMetal1
     - 21
     - 22
   * - width
     - 4.0 um
     - 4.0 um
   * - pitch of one net
     - 75.6 um
     - 75.6 um
   * - centre of the first and last strap
     - x 67.88 and 1,579.88 um
     - x 30.08 and 1,617.68 um
   * - extent
     - y 11.12 to 2,601.27 um
     - y 10.71 to 2,600.86 um
   * - neighbour of the other net
     - ``VSS`` strap 37.8 um west
     - ``VDD`` strap 37.8 um east

The chip feeds the straps from horizontal TopMetal2 lines that cross every strap of their net and drop onto it with TopVia2, at most 150 um apart for each net. Because the pin covers the whole strap, the feeds can fall anywhere along it.

.. list-table:: Current and static drop at the workload (run route-29, the two drops along a strap from run route-26)
   :header-rows: 1

   * - Item
     - Figure
   * - power at the workload, typical corner (estimate)
     - 47.1 mW
   * - current per rail, power / 1.2 V (estimate)
     - 39.2 mA into ``VDD`` and out of ``VSS``
   * - current per strap, on average
     - 1.9 mA, against 60 mA allowed by TopMetal1's DC limit
   * - four instances
     - 188 mW, 157 mA per rail
   * - static IR drop in the block, worst rail (estimate)
     - 0.055% (0.663 mV)
   * - left to the chip of the 3% limit
     - 2.94% (35.3 mV)
   * - drop along a strap fed every 150 um (estimate)
     - under 0.02 mV
   * - drop along a strap fed only at its two ends (estimate)
     - 3.2 mV (0.27%)

The current is the power over the supply voltage, because the sign-off IR analysis reports the power of each rail but not its current. The static drop inside the block is measured with each TopMetal1 strap held at the ideal supply over its full length. The drop along a strap between two TopMetal2 feeds therefore belongs to the chip's share, since the two drops add. The two estimates of that drop are hand calculations with the current spread evenly along the strap, not sign-off figures.

TopMetal2 lines wider than 5 um that run side by side for over 50 um must be 5 um apart (the kit's TM2.bR).

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other, and each has its own tree inside the block. ``clk`` reaches the core registers and the eight SRAM clock pins through the clock gates, and ``pclk`` reaches the registers of the APB slave.

.. list-table:: Clock insertion and skew (run route-29, insertion and skew at the typical and fast corners and of ``pclk`` from run route-26)
   :header-rows: 1

   * - Clock, corner
     - Latest arrival (insertion)
     - Skew
     - Mean arrival at the registers
     - Port registers from the mean
   * - ``clk``, slow
     - 2.547 ns
     - 0.465 ns
     - 2.222 ns
     - 0.211 ns
   * - ``clk``, typical
     - 1.684 ns
     - 0.370 ns
     - 1.417 ns
     - 0.136 ns
   * - ``clk``, fast
     - 1.255 ns
     - 0.341 ns
     - 0.967 ns
     - 0.086 ns
   * - ``pclk``, slow
     - 0.563 ns
     - 0.019 ns
     - 0.514 ns
     - 0.010 ns
   * - ``pclk``, typical
     - 0.369 ns
     - 0.017 ns
     - 0.329 ns
     - 0.007 ns
   * - ``pclk``, fast
     - 0.253 ns
     - 0.017 ns
     - 0.220 ns
     - 0.006 ns

Insertion and skew come from the project's clock-tree check, which takes the late rise arrival at every sink with the 5% derate, on its own extraction with the platform's rules. Its limits are 2.7 ns and 0.6 ns at the slow corner. The mean arrival and the spread of the port registers about it are the sign-off command's, on its extraction at each corner. Modes ``func`` and ``shift`` give the same arrivals.

.. list-table:: Clock pins (run route-29)
   :header-rows: 1

   * - Pin
     - Sinks
     - Load on the chip's driver at the slow corner
     - Driver in the constraints
   * - ``clk``
     - 5,635, eight of them SRAM clock pins, behind 36 clock gates
     - 0.24 pF (two ``sg13g2_buf_16`` inputs, one ``sg13g2_buf_2`` input, four antenna diodes and 202 fF of wire)
     - ``sg13g2_buf_8``
   * - ``pclk``
     - 83
     - 0.054 pF (one ``sg13g2_buf_16`` input and 38 fF of wire)
     - ``sg13g2_buf_8``

The loads are those of the sign-off extraction at the slow corner, read with OpenSTA's ``report_net`` on its SPEF, whose capacitance carries the factor of 1.12.

The block's port delays count from the mean arrival of the clock at its own registers, not from the clock pin. The constraints take the reference from the sign-off command's ``at_mean_arrival``. At each corner, it averages the midpoint of the early and late arrival over every register of the clock, leaving out clock gates and macros. Each port delay then refers to the clock pin of the register nearest that mean.

For the chip this means that a register on the chip's side of an interface must be clocked when the block's registers are, at the block's mean arrival. The chip's tree must therefore reach the block's clock pin earlier than its own interface registers by the mean arrival above (``clk``: 2.222 ns slow, 1.417 ns typical, 0.967 ns fast). Any difference comes out of the port budgets below:

- A chip register that launches into the block and is clocked late loses setup in the block. Clocked early, it loses hold in the block. The inputs' hold assumes that data changes no earlier than the mean arrival (minimum input delay 0), and it has little to spare at the fast corner (see Port budgets).
- A chip register that captures from the block and is clocked early loses setup on the chip's side.

The Liberty views carry the insertion as the clock-tree path of ``clk`` and ``pclk``, so a chip tree builder that reads macro insertion from Liberty can balance the block's pin against its own registers. The block's mean arrival shrinks by 1.25 ns from the slow to the fast corner, which a chip tree of other cells will not follow exactly. The chip should balance at the slow corner and check hold at the fast corner.

Resets
------

Both resets are active low. Each is asserted asynchronously in its own clock domain only and released there through a two-stage synchronizer. ``presetn`` never reaches the ``clk`` domain, and the APB side sees ``rst_n`` through a two-stage synchronizer. The effect of each reset is given in the *Spectrum accumulator interface* (Resets), and is summarized here.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps running
     - Minimum length
   * - ``rst_n`` alone
     - the core: configuration, counters, status, pipelines, readout, the core side of the handshake and, by the clear that follows, the histograms
     - the APB side, where ``ID`` and ``LINK_STATUS`` answer and core registers answer with ``apb_pslverr``
     - 80 ns at the functional clocks, 160 ns in scan shift
   * - ``presetn`` alone
     - the APB slave, abandoning a transfer in flight
     - accumulation, readout, configuration, counters and a core access already passed to the core
     - 40 ns at the functional clocks, 80 ns in scan shift
   * - both
     - everything
     - nothing
     - 80 ns at the functional clocks, 160 ns in scan shift

The minimum length of ``rst_n`` is two ``clk`` cycles and four ``pclk`` cycles: the APB side must see the reset and drop a pending request before the core leaves reset. That of ``presetn`` is two ``pclk`` cycles. ``pclk`` must run for at least four cycles while ``rst_n`` is low, at power-up too. While ``rst_n`` is low, ``spec_tready``, ``meta_ready`` and ``readout_tvalid`` are low, and while ``presetn`` is low, ``apb_pready`` is low. ``presetn`` must reset the APB requester as well, as the AMBA APB protocol has it. At power-up both resets are asserted for at least their minimum lengths, with both clocks running.

After ``rst_n`` rises, the block zeroes every histogram entry (1,024 ``clk`` cycles), discards spectrum beats up to and including the first ``spec_tlast``, and sends one reset marker beat on the readout before any other beat. The marker has ``readout_tlast`` high and ``readout_tdata`` equal to ``{6'd63, 58'd0}``. The receiver must discard the packet that the marker ends, because it may hold the beats of a packet that the reset cut short.

The release of each reset is timed like a data input (see Port budgets). With ``test_mode`` high the two reset synchronizers are bypassed and both resets act directly on the flops of their domains.

Test
----

Every flop is a scan flop, on eight chains. Chains 0 to 6 hold the ``clk`` domain and chain 7 the ``pclk`` domain, and no chain crosses from one domain to the other. Each scan port has its own buffer next to the pin.

.. list-table:: Scan chains (run route-29)
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flops
   * - 0
     - ``clk``
     - ``scan_in[0]`` to ``scan_out[0]``
     - 803 (804 in release 1.3)
   * - 1
     - ``clk``
     - ``scan_in[1]`` to ``scan_out[1]``
     - 804
   * - 2
     - ``clk``
     - ``scan_in[2]`` to ``scan_out[2]``
     - 804
   * - 3
     - ``clk``
     - ``scan_in[3]`` to ``scan_out[3]``
     - 804
   * - 4
     - ``clk``
     - ``scan_in[4]`` to ``scan_out[4]``
     - 804
   * - 5
     - ``clk``
     - ``scan_in[5]`` to ``scan_out[5]``
     - 804
   * - 6
     - ``clk``
     - ``scan_in[6]`` to ``scan_out[6]``
     - 804
   * - 7
     - ``pclk``
     - ``scan_in[7]`` to ``scan_out[7]``
     - 83

The 5,710 flops are the stitching report of route-29's placement, the 60 spare flops aside, and the project's scan shift simulation shifted a pattern through all eight chains of route-29's final netlist.

- ``scan_en`` high selects the scan path, holds the clock gates open and holds the SRAMs disabled, which keeps shift from writing the arrays.
- ``test_mode`` high bypasses the two reset synchronizers.
- Shift (mode ``shift``) runs both clocks at 25 MHz from their own pins, with ``scan_en`` and ``test_mode`` high. There is no clock mux in the block.
- In functional operation both ``scan_en`` and ``test_mode`` must be held low. The functional constraints assume them constant.

Port budgets
------------

The budgets are the specification's targets for the chip's side of each interface, at the slow corner with 5% on-chip variation. Every delay counts from the mean clock arrival at the block's registers (see Clocks). Setup uncertainty is 0.3 ns on ``clk`` and 0.6 ns on ``pclk``, and hold uncertainty is 50 ps on both. The constraints drive every input but the clocks with an ``sg13g2_buf_4``, drive ``clk`` and ``pclk`` with an ``sg13g2_buf_8``, and load every output with 20 fF. A chip driver that is weaker, or a longer wire to the pin, must be timed with the views.

.. list-table:: Port budgets in mode ``func``, with the worst port slack of run route-29 (setup at slow, hold at fast)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Setup slack
     - Hold slack
   * - ``spec_tvalid``, ``spec_tlast``, ``spec_tdata``, ``spec_tuser`` in, ``spec_tready`` out
     - ``clk``
     - 3.9 ns, 0
     - 3.9 ns, 0
     - 2.674 ns
     - 0.086 ns
   * - ``meta_valid``, ``meta_data`` in, ``meta_ready`` out
     - ``clk``
     - 4.9 ns, 0
     - 4.9 ns, 0
     - 2.643 ns
     - 0.176 ns
   * - ``readout_tready`` in, ``readout_tvalid``, ``readout_tlast``, ``readout_tdata`` out
     - ``clk``
     - 4.4 ns, 0
     - 4.4 ns, 0
     - 1.906 ns
     - 0.205 ns
   * - APB
     - ``pclk``
     - 8.0 ns, 0
     - 8.0 ns, 0
     - 7.541 ns
     - 0.128 ns
   * - ``rst_n``
     - ``clk``
     - 3.883 ns (40%), 0
     -
     - 2.308 ns
     - 0.217 ns
   * - ``presetn``
     - ``pclk``
     - 8.0 ns (40%), 0
     -
     - 10.678 ns
     - 0.131 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 3.883 ns (40%), 0
     - 3.883 ns (40%), 0
     - 3.640 ns
     - 0.224 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 8.0 ns (40%), 0
     - 8.0 ns (40%), 0
     - 10.293 ns
     - 0.101 ns

In mode ``shift`` every port has 40% of the 40 ns period (16 ns) as its maximum delay and 0 as its minimum, against ``clk`` for the core ports and chain 0 to 6, and against ``pclk`` for the APB ports, ``presetn`` and chain 7. Six APB inputs are never read and carry no timing: ``apb_paddr[1:0]`` and ``apb_pwdata[31:26]``.

The tightest budget is ``readout_tready``, which reaches the readout data registers (``u_readout_sequencer.readout_tdata``). It must arrive within 4.4 ns of the ``clk`` mean arrival, with 1.906 ns to spare at the slow corner (route-29). Hold at the inputs is small at the fast corner on all interfaces. The chip must not clock a register that launches into the block ahead of the block's mean arrival.

Power
-----

.. list-table:: Power at the workload (run route-29)
   :header-rows: 1

   * - Item
     - Figure
   * - total, typical corner, mode ``func`` (estimate)
     - 47.1 mW (SRAM macros 25.9 mW, flops 10.5 mW, clock tree 6.8 mW, other logic 4.0 mW)
   * - activity
     - the bench's workload run: 120 shots back to back at ROI 128, then a readout, with ``clk`` at 9.708 ns and ``pclk`` at 20 ns

The activity comes from a simulation without cell delays, so glitch power is left out. The figure is an estimate, because the SRAMs' share comes from the kit's SRAM Liberty.

What was checked and what was not
---------------------------------

The sign-off command passed every check on route-29, ``make signoff`` from a clean checkout of the release: the bench on RTL and netlists, equivalence, clock-domain crossings, setup and hold in both modes at the three corners with extracted parasitics and 5% OCV, the port budgets and the skew at the port registers, slew, capacitance and fanout, placement, routing, antennas, the power grid and static IR drop, DRC with the kit's deck (no marker) and LVS. ``signoff run --release`` on the same build passed as well. The project's own checks passed the scan shift through all eight chains, the four-state reset simulation, the clock tree, the absence of TopMetal2 and the DC current density of every supply segment, and ``make views`` built and read back every view. The design is not signed off as a whole, because one of the project's flow results, on the accuracy of the flow's own wire model, is still missed. It does not touch the layout or the views.

Not checked, or resting on models:

- The equivalence check proves every compare point, but only with ``scan_en`` and ``test_mode`` low, and it does not compare the eight ``scan_out`` outputs.
- Every figure that rests on the SRAMs is an estimate. The kit's SRAM Liberty and LEF are abstracts, and its fast SRAM model is at -55 C, not -40 C. This covers the read paths, the SRAM pins' hold, the power and the macros' share of the IR drop.
- No chip-level timing was run, flat or with the Liberty views. ``make views`` times the views only in the block's own context, under its own port constraints.
- The Liberty views are written for mode ``func`` only, one per corner. Mode ``shift`` is timed with the netlist, SPEF and standalone SDC.
- A Liberty view holds each input's setup and hold as a single value, measured at the transition of the assumed ``sg13g2_buf_4`` driver, with the block's 5% OCV included and the driver's own delay taken out. The clock to output is a table over the output load, and it and the clock insertion carry no OCV, so the chip derates them like its own cells. The view holds no internal path and no transition or load limit on a pin.
- No capture mode (``test_mode`` high and ``scan_en`` low) is constrained. Only ``func`` and ``shift`` exist.
- The IR drop is static, with ideal supplies on the TopMetal1 straps. No dynamic drop was analysed.
- The abstract carries no antenna figures, and the chip's antenna check does not see the gates behind the block's pins.
- TopMetal2 is the chip's. Its lines, TopVia2 onto the straps and the spacing rule TM2.bR are checked at chip level.
- Orientations other than R0 were not checked.
