eco-3: release 1.3 in metal on route-26's final database
========================================================

Release 1.3 adds ``STATUS.DROPPED`` and steps ``ID`` to 0x53410101 in metal only, on release 1.2's final database. We ran the change on a copy of route-26's build (``make eco-gds eco-synth`` on 4 threads, commit e140096 with the RTL part of the patch), and then the sign-off command's logic, timing and layout groups with the configuration of release 1.3. The bench groups were left out, since the testbench part of the patch was not written yet, and the power and drop checks failed only because their workload run still expected the old ``ID``.

Change
------

``eco/dropped_flag/change.tcl`` found every base net it names with the expected driver and pins, and took ten spares:

.. code-block:: text

   dropped flag: spare_22_sdfrbpq_1_0 on clknet_leaf_89_clk_regs, reset net12685, scan enable net14944, scan chain 0 ahead of u_register_file.acknowledge$_DFF_PN0_
   eco change: 32 nets changed

The flag logic took one flop, four ``nor2``, a ``nand2`` and an ``inv`` of cluster 22, the ``STATUS`` bit a ``nand2`` and an ``a21o`` of cluster 23, and the ``ID`` bit an ``a21o`` of cluster 24. Every counter-gate leaf already had eight sinks, so the flop went on the free-running leaf of the register file's handshake registers, which had five.

Route
-----

The first pass of the held route left four shorts on Metal2, two beside the new ``nand2`` of cluster 22 and two beside that of cluster 23, each against a held net that runs over the spare's pin:

.. code-block:: text

   violation type: Short
   	srcs: net:_15314_ net:eco_status_dropped_n
   	bbox = (430.4600, 311.0750) - (430.6600, 311.3650) on Layer Metal2
   eco route: 4 routing violations, 0 antenna violations, 629.7 s in all

The router cannot move a held shape, so it ran all its iterations against them. ``flow/eco_route.tcl`` now lists the held nets named in its violations, and ``make metal-eco`` routes again from the changed database with them taken up as well. The second pass routed 34 nets clean:

.. code-block:: text

   metal eco: pass 1 left violations against held nets, routing them again too:
   _15314_
   _11281_
   eco route: 34 nets to route, 42586 nets held with 634121 shapes (21.6 s)
   eco route: 0 routing violations, 0 antenna violations, 155.8 s in all

ORFS's final report on the routed database took 100 s and the GDS 7 s.

Sign-off
--------

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 77 s
           pass base_layers: 0 changes
   PASS  equiv        6 of 6 items passed, 122 s
           pass registers: 5712 of 5712 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed, 375 s

The frozen check's figures were 0 cells added, removed, resized or moved and 34 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-26 (release 1.2)
     - eco-3
   * - setup slack, slow corner
     - +0.483 ns
     - +0.482 ns
   * - hold slack, fast corner
     - +0.056 ns
     - +0.056 ns
   * - logic cells and registers of the synthesized netlist
     - 31,853 and 5,707
     - 31,968 and 5,708
   * - clock skew, port skew (sign-off)
     - 0.449 ns, 0.243 ns
     - 0.449 ns, 0.243 ns

Structure, placement, crossings, antennas, grid, electrical, parasitics, corners, routing, clocks, exceptions, constraints and the SDC checks passed as well.

Own checks
----------

``make own-checks-eco`` passed the scan shift (chain 0 now 804 flops), four-state, clock-tree and TopMetal2 checks on the changed layout. The current-density check failed only because this partial run wrote no drop analysis. The scan check takes the chain of each spare flop that a change puts on a chain from ``scan_added.txt``. Run without it on the same netlist it failed, as it must:

.. code-block:: text

   chain 0 (clk): 803 flops, pattern came out after 804 cycles
   own-scan-shift: FAIL: 1 chain faults on build/own_noadded/scan_shift/6_final.v

With chain 7 named in place of chain 0 it failed on both chains.

.. image:: eco-3.png
   :height: 400

The south region around the register file on the changed layout (x 270 to 470 um, y 60 to 340 um), with the spares in use highlighted: the flag register and its next-state gates in cluster 22 (left of centre), the ``STATUS`` gates of cluster 23 (upper right) and the ``ID`` gate of cluster 24 (lower left). Made with ``flow/picture.tcl`` and ``WINDOW``.
