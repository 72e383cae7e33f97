route-24: spare cells, port buffers on their pins and a 2.72 ns long-net window
===============================================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of 2e47b06 with empty build and home folders. Against release 1.1 the flow places 30 clusters of spare cells and moves every port buffer onto its pin ahead of repair, moves the hold delay cells on input ports' nets or behind their buffers to the middle of what they drive, delays early clock pins at the pin, runs the long-net step with a 2.72 ns window before and after the last hold repair, and routes only the changed nets in the ECO stage (*Implementation flow*, Port buffers, Spare cells, Long nets, ECO). It was meant as release 1.2 and was superseded by route-25, because it misses the cell-area goal.

.. code-block:: text

   port buffers placed on their pins: 357
   spares: 30 clusters, 900 cells, 11431 um2
   port buffers: the farthest stands 30.1 um from its pin
   long nets, first: 2665 drivers sized, 1098 buffered
   long nets, second: 141 drivers sized, 87 buffered
   port delay cells moved to their loads: 130
   eco: 48 new or resized cells
   eco: 95 nets routed again
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1639.68, 131.04) end=(1639.2, 131.46), layer Metal3 on net readout_tdata[4]
   eco: the detailed router stopped (DRT-1010), so every wire is routed again
   figures: ... cell_area_um2=7.6166e+05 wire_length_um=2.5422e+06 power_mw=47.429 period_ns=9.708 setup_slack_ns=0.48702 hold_slack_ns=0.061277 ...
   SIGNOFF PASS spectrum_accumulator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   func slow clk: insertion 2.518 ns at u_lane2.increment_square\[20\]$_DFFE_PN0P_/CLK, earliest 2.087 ns at u_lane2.increment_square\[26\]$_DFFE_PN0P_/CLK, skew 0.430 ns
   table on routed wires: total capacitance within 10% of extraction for 82.6% of 41341 signal nets (target 90%)
   table on routed wires, timed: worst 100 setup endpoints move by -0.277 to +0.032 ns from the table to the extraction (target 0.30 ns)
   global-route margin 0.20 ns: 5168 listed endpoints met it and 0 did not; 0 of those that met it fail at sign-off

The sign-off command passes every check, the spare cells with their tied inputs and open outputs included (equivalence, LVS, gate-level simulation, structure), and so do the own checks but ``flow-rc-fit``. Setup is +0.487 ns and hold +0.061 ns, and the clock tree check gives 2.518 ns and 0.430 ns. The register that the tree builder hangs on an inner buffer of lane 2's tree is still the earliest sink, now 2.087 ns against route-22's 1.988 ns. The table moves the worst hundred by -0.277 to +0.032 ns.

The cell area is 0.7617 mm2 against the goal of 0.7510 mm2 that release 1.1 set. At global routing the trial on route-22's placement with the same flow (trial v1, runs/route-25.rst) had 759,265 um2 against 729,554 um2 with the 2.0 ns window (trial p22b), of which 11,431 um2 are the spare cells. The rest, about 18,300 um2, is the wider window, its second pass and the clock pin step: 12,080 um2 more buffers of the long-net step and 6,780 um2 more in resized buffers against route-22. The window went back to 2.06 ns (*Implementation flow*, Long nets) for route-25.

ECO stage
---------

The ECO stage added 7 clock buffers and 48 new or resized cells in all and changed 95 nets. The detailed router then stopped on reading back 59 wires that the stage had not touched, every one a short net ending on a pin: port nets from their buffers beside the pins (``readout_tdata``, ``apb_prdata``), tie cells on SRAM data pins (``net880``, ``A_DIN[63]`` of lane 3's 1024x64 macro) and the nets of the SRAM pin cells. The router wrote these itself in the detailed route before, as one path that turns onto the pin. The stage took up every wire and routed the design again in the same session, and the stage took 15 minutes in all:

.. code-block:: text

   eco before: clk sinks from 2.042 to 2.640 ns (skew 0.598 ns) at the slow corner
   eco before: fast setup 1.169 ns, hold 0.032 ns
   eco: 7 clock buffers
   eco after: clk sinks from 2.174 to 2.640 ns (skew 0.466 ns) at the slow corner
   eco after: fast setup 1.169 ns, hold 0.060 ns

A change in metal only
----------------------

``flow/eco_change.tcl`` and ``flow/eco_route.tcl`` ran on route-24's final database with ``tests/cases/metal_eco_spare_buffer.tcl``, which puts the nearest free spare ``sg13g2_buf_2`` in front of a register file input. The held route does not read the 59 wires above, so it routed clean:

.. code-block:: text

   metal eco: spare_24_buf_2_0 in front of u_register_file.acknowledge$_DFF_PN0_/D on u_register_file.request_sync
   eco change: 3 nets changed
   eco route: detailed route 16.0 s
   eco route: 0 routing violations, 0 antenna violations, 45.5 s in all
   PASS  frozen       1 of 1 items passed, 45 s
           pass base_layers: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The frozen check ran in a sign-off configuration of its own, the block's with ``[frozen]`` ``start`` set to the final database and ``keep = ["base_layers"]``, and ``--only frozen``. The three nets are the spare's tie net, the register's old data net and the new one. Their wires lie on Metal1 to Metal3 with Via1 and Via2, before and after. The same trial on release 1.2 is in runs/route-25.rst.
