Implementation flow
===================

The spectrum accumulator is built from RTL to GDS by OpenROAD-flow-scripts (ORFS) on its IHP SG13G2 platform. Our Makefile drives ORFS stage by stage, and our own technology set-up and Tcl hooks replace the stock steps where the block or the kit needs it. The flow is kept apart from the block. ``flow/`` holds what every block on this kit shares, and ``block/`` holds what belongs to this block alone. The next block brings its own ``block/`` folder and runs ``flow/`` unchanged.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``flow/tech/setup.tcl``
     - technology set-up, run at build time on the installed platform and kit
   * - ``flow/tech/dont_use.tsv``
     - cells kept out of the design, each with its reason
   * - ``flow/tech/cells.tsv``
     - clock buffers, inverters and gate, tie cells and fillers
   * - ``flow/tech/layer_rc.tsv``
     - resistance and capacitance of each layer and via, fitted by ``flow/tech/fit_layer_rc.py``
   * - ``flow/flow.mk``
     - ORFS settings of synthesis, floorplan and placement, and the setup margins
   * - ``flow/back_end.mk``
     - ORFS settings of the clock tree, global routing and finishing
   * - ``flow/flow.sdc``
     - the constraints that the flow times, which read the block's and add the flow's slew limit
   * - ``flow/hooks/``
     - hooks that serve any block (tracks, routing layers, scan replacement, rows, port buffers, spare cells, checks, clock and macro pin repair, long nets)
   * - ``flow/spares.tcl``, ``flow/spare_report.tcl``
     - spare cells found and freed for an ECO script, and the report of spares against the logic cells
   * - ``flow/eco_change.tcl``, ``flow/eco_route.tcl``
     - a change in metal only and its route with every other wire held (``make metal-eco``)
   * - ``flow/report_timing.tcl``, ``flow/picture.tcl``, ``flow/unit_cells.tcl``
     - placement timing report, layout pictures, cells by module
   * - ``flow/one_corner.tcl``, ``flow/parasitics_dump.tcl``
     - the design at one corner (the slow one unless ``CORNER`` names another), and the dump of nets, endpoints, clock pins and worst paths that the flow results check, the layer refit, ``flow/stage_moves.py`` and ``flow/clock_moves.py`` read
   * - ``block/block.mk``
     - the block's name, macros, synthesis clock period, constraints and the hook files of each stage
   * - ``block/config.mk``
     - the block's ORFS settings through placement (outline, keep-out, density, ports, hooks)
   * - ``block/back_end.mk``
     - the block's clock tree hooks and targets
   * - ``block/block.sdc``
     - the functional constraints as the flow times them
   * - ``block/hooks/``
     - macro stack, pins, power grid, scan chains and clock structure of the block

ORFS reads ``block/config.mk`` as its design configuration. That file includes ``block/block.mk``, then ``flow/flow.mk`` with ``flow/back_end.mk``, and last ``block/back_end.mk``. The Makefile includes only ``block/block.mk``. The block's constraints by mode stay in ``constraints/``, where the sign-off also reads them.

Running
-------

Every stage is a make target. ``WORK`` names the work folder (``build/flow``), ``NUM_CORES`` the thread count (8) and ``BLOCK`` the block's folder (``block``). For example::

    make WORK=build/flow_try NUM_CORES=4 grt

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``tech``
     - ``tech.mk``, ``layer_rc.tcl`` and ``layer_rc_CORNER.tcl`` in ``$(WORK)/tech``
   * - ``synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``eco``, ``route``, ``final``, ``gds``
     - the database of that stage, with every stage before it (``route`` is the database after the ECO stage and the drive fix)
   * - ``metal-eco``
     - a change in metal only on a finished database, in ``$(WORK)/metal_eco`` (Metal-only ECO)
   * - ``place-report``
     - timing of the placed design against the placement margin
   * - ``spare-report``
     - spare cells of each kind and their largest distance from a logic cell, on the placed database or on ``SPARE_ODB``
   * - ``ci-flow``
     - ``place`` and ``place-report``, as CI runs them
   * - ``check-floorplan``, ``check-floorplan-bad``
     - the floorplan and scan check on the placed design, and on a copy with known faults
   * - ``signoff-early``
     - the sign-off command's early run on the placed database
   * - ``picture``, ``routed-picture``
     - ``runs/placement.png`` and ``runs/routed.png``
   * - ``synth-units``
     - cells by module, from a synthesis that keeps the hierarchy
   * - ``signoff``
     - every stage to the GDS, then the sign-off command, the own checks and the views
   * - ``layer-rc``
     - a new layer table from a routed run (below)
   * - ``margins``
     - the setup moves of each stage and the hold move of global routing against sign-off, on a routed run (below)
   * - ``path-moves``
     - the worst hundred setup paths split into clock arrivals and nets, with the table's and the extraction's delay of each net, on a routed run (Long nets)

The project's own checks are targets of ``scripts/checks.mk`` (``own-checks``, ``own-bad`` and one target for each check), described in *Spectrum accumulator* (Building and testing).

A stage reruns when the content of its inputs changes, not their dates. The Makefile hashes the input files of each stage into ``$(WORK)/stamps`` and rewrites a stamp only when its hash differs. Synthesis, floorplan and placement read ``flow/flow.mk``, ``block/block.mk`` and ``block/config.mk``. The clock tree, routing and the ECO stage read the two ``back_end.mk`` files, so that a change there reruns the flow from the placed design only. A change of constraints alone reruns the flow from the netlist, not synthesis. A hook file counts only if it is listed, so ``block/block.mk`` must name every block file that a stage's hooks source.

Technology set-up
-----------------

``flow/tech/setup.tcl`` runs with ``tclsh`` before synthesis. It reads the platform in ``$FLOW_HOME/platforms/ihp-sg13g2`` and the kit in ``$PDK_ROOT/ihp-sg13g2``, copies nothing, and fails on anything that it cannot find or match:

- The Liberty of each corner: slow (1.08 V, 125 C), fast (1.32 V, -40 C) and typical (1.2 V, 25 C). All three must hold the same cells.
- The don't-use list. Every pattern in ``dont_use.tsv`` needs a reason and must match a cell of the kit. The list keeps out tri-state drivers and inverters, latches, the bus keeper, the clock gate without test enable (``sg13g2_lgcp_1``), the scan flop with set and reset and ``sg13g2_dfrbp_2``.
- The cell roles in ``cells.tsv``. Each cell must be in the kit's Liberty and LEF and off the don't-use list. Clock nets take only ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16``, the inverters of the same sizes and ``sg13g2_slgcp_1``. A decap cell is refused as fill, because it breaks M1.b there.
- The macro views, taken from the kit's SRAM folder ahead of the platform's copy. The platform's 1024x64 Liberty gives ``A_DOUT`` a max_capacitance of 6.4e-14 pF, a unit slip that stops ``repair_design`` (RSZ-0169). The kit's own file has 0.064 pF.
- The layer table, written as ``set_layer_rc`` and ``set_wire_rc`` commands for each corner into ``layer_rc.tcl``, and for one corner each into ``layer_rc_CORNER.tcl``.

``tech.mk`` passes the lists to ORFS as ``TECH_*`` variables. ``flow/flow.mk`` sets the don't-use, fill and tie lists with ``override``, because the platform appends its own don't-use list, which bars the ``sg13g2_slgcp_1`` that the ``clock_gate`` wrapper instantiates.

Constraints
-----------

ORFS times ``flow/flow.sdc``. It sources the block's ``block/block.sdc`` and then limits every net to 1.2 ns of slew, well inside the cells' own 2.5 ns at the slow corner, since a long net extracts up to 40% slower than the flow estimates it. ``block/block.sdc`` reads ``constraints/func.sdc`` and leaves the test ports free, so that repair also sees the shift paths and buffers ``scan_en``. The paths from ``scan_en`` and ``test_mode`` into the ``pclk`` flops exist only there, and their setup is not repaired.

``flow/hooks/strict_sdc.tcl`` is the platform hook of every stage. OpenSTA only warns when an SDC pattern matches nothing, and the constraint is then lost. While an SDC is read, the hook turns that warning into an error, so the stage stops.

Stages
------

Synthesis
~~~~~~~~~

Yosys reads the RTL named in ``design.json`` through its slang front end and maps it with ABC's area script (``ABC_AREA``), which maps faster logic on this kit than the delay script. The clock period for ABC is ``ABC_CLOCK_PERIOD_IN_PS`` in ``block/block.mk`` (9708 ps). The stage ``1_synth`` then reads the netlist with ``flow/flow.sdc``.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Hook or setting
     - What it does
   * - outline
     - ``DIE_AREA``, ``CORE_AREA`` (block)
     - die 1,640.16 um x 2,611.98 um, core of 3,375 sites by 685 rows at 1.6:1, with its origin on the row grid and on the track grid
   * - tracks
     - ``flow/hooks/tracks.tcl``
     - Metal1 to Metal5 on the cells' 0.48 um x 0.42 um pin grid, which the platform's tracks miss, and the TopMetal1 and TopMetal2 pitches of the grid
   * - routing layers
     - ``flow/hooks/fastroute.tcl``
     - signals on Metal2 to Metal5, with Metal2 and Metal3 kept well below capacity (adjustments 0.65 and 0.5, 0.15 above), because a crowded Metal2 slows the detailed router most
   * - pins
     - ``block/hooks/pins.tcl``
     - each interface spread over its edge and span, and an error for a port in no group
   * - buffers
     - ``REMOVE_ABC_BUFFERS``
     - the buffers of synthesis are removed
   * - scan
     - ``flow/hooks/scan.tcl``
     - every flop replaced by its scan twin and ``SCAN_ENABLE_PORT`` wired to all of them, and an error for a flop without a twin
   * - macros
     - ``block/hooks/macros.tcl``
     - macros fixed in the stack, and hard blockages over their keep-outs
   * - rows
     - ``flow/hooks/rows.tcl``
     - rows cut around each macro with ``MACRO_KEEPOUT``, since IHP has no tap or end cells
   * - power grid
     - ``block/hooks/pdn.tcl``
     - Metal1 rails, TopMetal1 straps and Metal5 straps over the macros
   * - check
     - ``block/hooks/check_macros.tcl``
     - macros inside the core, on the manufacturing grid, fixed and apart, and ``check_power_grid`` on VDD and VSS

Scan replacement comes before the power grid because ``scan_replace`` crashes on IHP once the grid exists. The enable is wired at once so that placement buffers its full fanout. The flow passes the macro halo to ``rtl_macro_placer`` in database units, which the tool reads as microns. This is harmless because every macro is already fixed by then.

Placement
~~~~~~~~~

Global placement is timing and routability driven, at the block's ``PLACE_DENSITY`` (0.62). ``block/hooks/pins.tcl`` runs again ahead of the ORFS pin placer, so that the ports keep their floorplan positions. After global placement ``block/hooks/scan_chains.tcl`` stitches the chains, with a ``SCAN_PORT_BUFFER`` on each scan port. Ahead of repair, ``flow/hooks/before_repair.tcl`` moves every port buffer onto its pin (``flow/hooks/port_buffers.tcl``, Port buffers below) and adds the spare cells (``flow/hooks/spare_cells.tcl``, Spare cells). Repair follows with the slew and capacitance margins, then detailed placement.

``flow/hooks/check_place.tcl`` closes the stage and stops it on any of these:

- a placement violation (``check_placement``);
- a supply pin on no net, or a supply net that ``check_power_grid`` finds open;
- an unconstrained or unclocked path, by the checks of ``check_setup``, which itself only warns, leaving out pins held constant such as the tied clocks of spare flops;
- a cell other than the kit's clock cells between a port in ``CLOCK_PORTS`` and its registers;
- a port buffer further than ``PORT_BUFFER_DISTANCE`` (40 um) from its pin.

Port buffers
~~~~~~~~~~~~

ORFS puts a buffer on every data port before global placement, and the placer then sets it beside the logic behind the port. In route-22 that left the readout's buffers 0.6 to 1.38 mm from their east-edge pins, and the chip's driver or load saw that wire. The block's Liberty models carried it as pin capacitance of up to 150 fF (``readout_tvalid``), against the 20 fF that the specification's port budgets assume for the chip's side. ``flow/hooks/port_buffers.tcl`` moves each port's only buffer onto its pin before repair, and the wire inside becomes the repair's and the long-net step's to size. The clock ports keep no buffer.

The check allows 40 um between the middle of the pin and the nearest edge of the buffer. Along an edge the buffers and the cells behind them stand several rows deep, and the detailed placement legalized the farthest of 357 buffers to 30 um in trial v1 (runs/route-24.rst). At the slow corner the layer table gives 0.14 to 0.18 fF a micron on Metal2 and Metal3, so 40 um adds at most 7.4 fF to the 2.1 to 2.5 fF of the buffer's own input, well below the 20 fF of the budgets. On route-22's placement the same check reports 1,376 um and stops the stage.

Hold repair puts its delay cell at the driver. Behind a buffer at the pin, that cell would drive the wire into the block with its weak output, so at the end of global routing ``netlist::move_port_delay_cells`` moves every delay cell (``HOLD_DELAY_CELLS``) on an input port's net or behind its buffer to the middle of the cells that it drives, the farthest first, and legalizes them. Most of them sit on the port's own net, though, ahead of the buffer, because the repair takes the port as the driver: 133 inputs of route-26 (96 ``meta_data``, 32 ``spec_tdata``, four ``scan_in`` and ``scan_en``), against 107 in route-22. Those move next to the buffer at the pin, a median of 18 um and at most 36 um from it, and the pin then loads the chip with the delay cell's input (1.4 fF) instead of the buffer's. This block registers its inputs at the edge, so the delay stands beside its registers either way. A block whose input registers stand far from the pins would need the repair to take the buffer as the driver, which the flow does not do yet. A pin's capacitance rises only where its buffer was sized for a long wire behind it (``readout_tready``, ``presetn``, ``rst_n`` and ``test_mode``, up to 21.7 fF, *Spectrum accumulator integration notes*, Pins).

Clock tree
~~~~~~~~~~

The block's ``block/hooks/clock_tree.tcl`` prepares the tree. It moves a lane's registers that the placer put in another lane's channel into the middle of their own (lane 1's five clear and valid flags in channel B on route-17's placement), each lane's clock gate to the west end of the channel that its macros face, and every other clock gate to the middle of the registers that it drives, where the detailed placer legalizes them. It also takes the macros' clock pins off their nets. The tree builder then runs with ``CTS_ARGS`` from ``flow/back_end.mk``:

- root buffer ``sg13g2_buf_16``, inner levels and leaves ``sg13g2_buf_8``, whose input loads its driver half as much;
- leaf clusters of at most eight sinks within 60 um, because the kit's Liberty limits every net to a fanout of 8, clock nets included;
- a buffer every 300 um between levels;
- no dummy loads, which would be inverters outside the clock cell list;
- no non-default rule on any clock net (``-apply_ndr none``). The layer table and the global-route estimate know only the default width and spacing, and in route-17 the 70 nets that the tree builder had given double spacing extracted at 0.65 of their estimate, which left the branches below them up to 0.2 ns earlier than the tree was balanced for (runs/moves-17.rst).

The stock timing repair of this stage is skipped (``SKIP_CTS_REPAIR_TIMING``). ``flow/hooks/clock_repair.tcl`` runs once the tree is built:

#. It sources the block's ``CLOCK_TREE_EDIT_TCL`` (``block/hooks/clock_trunk.tcl``), which joins each macro to a leaf of its lane and feeds the lanes' gates from a trunk of ``sg13g2_buf_16`` up the west corridor.
#. The tree below each gate that ``GATED_TREE_GATES`` matches is replaced by one of its own (``flow/hooks/gated_trees.tcl``): the sinks are halved along the longer side of their box until each group holds at most eight, each group gets a leaf at its centre, and levels of ``sg13g2_buf_8`` above the leaves follow only as the fanout limit needs. The tree builder instead spans the whole box of a gate's registers with an H-tree, which for 58 bin registers spread along their data path is 25 buffers, 17 of them ``sg13g2_buf_16``. The bins keep those trees all the same: their own trees hung ``sg13g2_buf_4`` leaves behind slow edges on wires of up to 300 um, and 306 of their registers then needed a far-sink buffer (route-17), while the bins' gates are open in no cycle of the workload, so the larger trees cost no power.
#. Every leaf of the tree, a buffer that drives only registers and macros, takes the smallest of ``CLOCK_LEAF_BUFFERS`` that keeps its sinks within ``CLOCK_LEAF_SLEW`` (0.15 ns) at the slow corner on placement estimates. A leaf whose own input edge is slower than that, at the end of a long wire, keeps its size.
#. A rebuilt gate takes its clock further up the buffers that feed it, one at a time, while that brings its registers' middle arrival closer to that of the registers that no gate drives. The tree builder had balanced its own, deeper gated trees with chains of delay buffers ahead of the gates.
#. Tree buffers left without loads are removed.
#. The hook stops if a clock gate drives anything but one tree buffer, which keeps the gate's slew low.
#. A buffer with more than eight loads has them split by position into groups of eight, each behind an ``sg13g2_buf_8``.
#. The design is routed globally on ``CLOCK_ROUTING_LAYERS`` (Metal2 to Metal5). Arrivals are judged on global routes from here on, since wires that detour around macro rows are far longer than placement estimates them.
#. Each clock pin of ``CORE_CLOCK`` with more than 0.18 ns of slew at the slow corner gets an ``sg13g2_buf_8`` beside it.
#. Padding buffers of the tree builder are taken off while sinks arrive after ``CLOCK_INSERTION_TARGET``: each round removes the nearest one above every such sink, for up to twelve rounds.
#. A subtree that arrives early as a whole is delayed once ahead of its top. In each of up to eight rounds, an ``sg13g2_buf_2`` goes ahead of the highest gate or tree buffer whose registers start earlier than ``CLOCK_SKEW_WINDOW`` below the latest sink and end at least 0.15 ns before it. Lane 3, which the trunk reaches first, took seven of them ahead of its gate, where padding its leaves had taken seven at each of 54 leaves.
#. Each leaf whose sinks still arrive earlier than the window gets an ``sg13g2_buf_2`` ahead of it, for up to eight rounds. A leaf with a sink below it, directly or through a clock gate, within 0.15 ns of the latest is left alone, and its early sinks get the ``sg13g2_buf_2`` at their own clock pins instead. In route-19 such a leaf was delayed, and the latest sink rose by 0.1 ns in each of eight rounds (2.59 to 3.43 ns on global routes). The tree builder hangs one lane 2 register (``u_lane2.increment_square[26]``) on an inner buffer of the lane's tree, where it arrived 0.22 ns ahead of the rest of the lane on global routes with the port buffers at their pins (trial p22b, runs/route-24.rst), and it was the earliest sink of route-22 at sign-off.
#. The constraints are read again with the tree marked as built, since port delays count from the mean arrival at the registers. ``FLOW_SDC`` names the file, because ORFS clears ``SDC_FILE`` in this stage.
#. The tree figures go to ``cts_latency.rpt``, ``cts_skew.rpt`` and ``cts_tree.rpt``, the slack summary against ``CTS_SETUP_MARGIN`` to ``cts_summary.txt``, and ``check_place.tcl`` runs again.

Steps 9, 11 and 12 put cells beside pins through ``netlist::insert_cells`` in ``flow/hooks/netlist.tcl``. Timing is not repaired in this stage. Once odb has added cells inside an incremental global route, ``repair_design`` stops with EST-0104, so repair waits for the next stage.

Global routing
~~~~~~~~~~~~~~

``flow/hooks/global_route.tcl`` sets the ORFS repair margin to ``GRT_SETUP_MARGIN``. ORFS then routes, repairs design rules and timing on global-route parasitics (hold to ``HOLD_SLACK_MARGIN``), and places the repaired cells.

``flow/hooks/macro_pins.tcl`` closes the stage:

#. The long-net step (Long nets below).
#. Design rules are repaired once more, since timing repair can leave a net over its load limit and a stronger driver loads the cell ahead of it more.
#. The placement and routes after the stock hold repair, and that pass, move cells that the repair had timed, so hold is repaired once more to ``HOLD_SLACK_MARGIN``.
#. The long-net step runs a second time on the slack that the hold repair left, and hold is repaired again.
#. The delay cells on input ports' nets or behind their buffers go to the middle of the cells that they drive (Port buffers above).
#. Every macro pin at risk gets a cell of its own beside it, by the same ``netlist::insert_cells``:

.. list-table::
   :header-rows: 1

   * - Pin
     - Condition on global routes
     - Cell
   * - input
     - hold slack under 0.25 ns
     - ``sg13g2_dlygate4sd3_1``
   * - input
     - slew over 80% of the macros' 0.595 ns limit
     - ``sg13g2_buf_4``
   * - output
     - net over 38 fF, against the 64 fF limit
     - ``sg13g2_buf_4``

Each kind missed at sign-off after the stock repair, by what extraction adds to the global-route estimate. The SRAM data pins lost up to 0.15 ns of hold slack from global routing to sign-off in route-6, more than the hold margin. The SRAM paths have about 7 ns of setup slack, so a delay cell costs nothing. The hook prints each pin that it treats and the count, 326 pins in route-7.

Long nets
~~~~~~~~~

Before the pass on design rules, ``flow/hooks/long_nets.tcl`` bounds how far the layer table's error on one net can move a path. The table gives each layer one capacitance per micron, while a long wire's real value depends on its neighbours. On route-20's routed wires the extraction differed from the table by -33% to +31% (5th to 95th percentile) on the 598 nets of 300 to 500 um, and by -35% to +37% on those of 500 to 800 um. A net's delay moves with that error through its driver's resistance and half of the wire's own resistance:

.. math::

   \Delta t = e \, C_w \left(R_d + \tfrac{1}{2} r L\right)

with ``e`` the error (``LONG_NET_ERROR``, 0.35), ``C_w`` the net's wire capacitance on global routes, ``R_d`` the driver's ``drive_resistance`` in the slow Liberty, ``r`` the table's signal-wire resistance per micron and ``L = C_w / c`` the length that the table's capacitance per micron gives. On route-20 the worst hundred setup paths at sign-off held up to 14 nets over 200 um (median 2), and those nets moved a path by -0.39 to +0.26 ns from the table to the extraction, while all its shorter nets together moved it by -0.28 to +0.02 ns (runs/moves-20.rst). The drivers of those long nets were small: 70 of the hundred paths had a cell of drive 1 on a net over 300 um, most of them buffers of drive 1 that the placement repair had put there for slew. We allow each net ``LONG_NET_DELAY`` (0.02 ns), so that five long nets that err the same way, as in a crowded channel, move a path by 0.1 ns.

The rule applies to every signal net whose driver has less setup slack on global routes than the window. The window must hold every path that can end among the worst hundred at sign-off, since those are the paths whose table move is judged. From global routing to sign-off each endpoint's slack moves by what the routed wires add to the estimate and by the table's error, and these moves reorder the endpoints. On route-22's wires the table's error alone moved endpoints that sat between 2 and 3 ns at global routing by as much as -0.60 ns, and the routed wires gave them at least +0.14 ns back. We measured how far up an endpoint of sign-off's worst hundred had stood at global routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-20 (no step)
     - route-22 (step at 2.0 ns)
   * - hundredth worst setup slack at global routing
     - 1.193 ns
     - 1.856 ns
   * - largest slack at global routing among sign-off's worst hundred
     - 1.395 ns (rank 214)
     - 1.991 ns (rank 193)
   * - the same above the hundredth worst
     - 0.201 ns
     - 0.135 ns
   * - hundredth worst setup slack at sign-off
     - 1.682 ns
     - 2.305 ns
   * - largest loss from global routing to sign-off, endpoints at 0.5 to 4 ns
     - 0.279 ns
     - 0.279 ns

No endpoint of sign-off's worst hundred stood more than 0.201 ns above the hundredth worst at the end of global routing. ``LONG_NET_SLACK`` is therefore route-22's hundredth worst at the end of global routing (1.856 ns) plus that climb, 2.06 ns. The step's slack also falls after it runs: in route-22 the hold repair that followed put a 0.63 ns delay cell ahead of ``u_lane0.read_sum[31]``'s buffer and took the path from above the window to 1.99 ns. The step therefore runs a second time after the hold repair, on the slack that the stage leaves. The window holds for a design whose worst hundred stand where route-22's did. The flow's own constraints also time the shift paths, which only lowers a driver's slack and widens the step's reach.

Two other rules were tried at global routing and dropped. A fixed window wide enough for both runs, the hundredth worst at sign-off plus the largest table move of an untreated path (2.305 + 0.414 ns, 2.72 ns), cost about 18,300 um2 of cells more than 2.0 ns (trial v1 against trial p22b, spares aside), more than the cell-area goal leaves beside the spare cells. A window that followed the hundredth worst endpoint (its slack plus 0.21 ns), with rounds until no driver failed, fell instead of rising (1.14, 1.62, 1.55, 1.36 ns and on in a first version of trial v2), because a buffer put after a driver adds its own delay to the path.

A driver that fails the rule is replaced by the weakest cell of its function (the kit names them ``FUNCTION_DRIVE``) that meets it. Where no size of its function is strong enough, the weakest of ``LONG_NET_BUFFERS`` that meets it goes after the driver. With the drive resistances of the slow Liberty this gives the following largest wire capacitance for each driver:

.. list-table::
   :header-rows: 1

   * - Driver
     - ``drive_resistance``
     - Largest wire capacitance
   * - ``sg13g2_buf_1``, ``sg13g2_inv_1``, ``sg13g2_sdfrbpq_1``
     - 6.3 kohm
     - 9 fF (about 55 um)
   * - ``sg13g2_buf_2``
     - 3.1 kohm
     - 18 fF (about 110 um)
   * - ``sg13g2_buf_4``
     - 1.6 kohm
     - 35 fF (about 210 um)
   * - ``sg13g2_buf_8``
     - 0.78 kohm
     - 66 fF (about 390 um)
   * - ``sg13g2_buf_16``
     - 0.39 kohm
     - 107 fF (about 640 um)
   * - ``sg13g2_nor2_1``, ``sg13g2_xnor2_1``
     - 12.6 kohm
     - 4.5 fF (about 27 um)

The hook prints every net that it treats and the count. Buffers go in ahead of sizes: after ``estimate_parasitics``, odb reports every edit to the estimator until the first buffer insertion ends, and a size made before that stops the insertion with EST-0104. Release 1.1's step passed only because its first net took a buffer. On release 1.1's run route-22 the step sized 1,510 drivers and buffered 541 nets, for 16,360 um2 of cell area and 0.12 mW against route-20, and the table's slack move of the worst hundred fell from -0.414 to +0.223 ns to -0.285 to +0.050 ns. The window left out a path that reached it only later: on route-22 a path at 1.99 ns after the hold repair kept an ``sg13g2_buf_2`` on 1,341 um and moved by -0.29 ns, the largest move left. With the 2.06 ns window and the second pass, route-25's step sized 1,796 drivers and buffered 603 nets, and 215 and 43 more after the hold repair, and the table moved its worst hundred by -0.220 to +0.026 ns.

Detailed routing and finishing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing and fill use the stock ORFS steps on the same layers (``5_3_fillcell.odb``). The ECO stage and the drive fix below follow, their database becomes ``5_route.odb``, and the final database and the GDS use the stock steps, with the metrics report skipped (``SKIP_REPORT_METRICS``).

ECO
~~~

``flow/eco.tcl`` (``make eco``) is the last stage on the routed database and writes ``5_4_eco.odb``. It times what no estimate before it sees:

#. The routed wires are extracted with the kit's OpenRCX rules (``ECO_RCX_RULES``) and the layer table's cut resistances, and the capacitance is scaled for each corner as the sign-off extraction scales it (``ECO_CORNER_SCALE``). The constraints, with their on-chip variation, are read with the tree built.
#. ``eco before`` lines give the ``CORE_CLOCK`` sinks' spread at the slow corner and the worst setup and hold slack at each corner.
#. Subtrees that still start more than ``ECO_SKEW_WINDOW`` (0.45 ns) before the latest sink and end at least 0.15 ns inside it get an ``sg13g2_buf_2`` ahead of their top, for up to ``ECO_CLOCK_ROUNDS`` rounds, by the same rule as the tree stage (``gated_trees::early_subtrees``). A buffer whose subtree then ends within ``ECO_CLOCK_GUARD`` (0.1 ns) of the latest sink is taken out again, because its routed wires will add to its delay (up to 0.08 ns on route-17).
#. Slew and capacitance are repaired on the extraction with the flow's margins (``SLEW_MARGIN``, ``CAP_MARGIN``). The detailed route can take a long net well past its global-route estimate: route-25's ``place13656``, an ``sg13g2_buf_1`` whose net rounds the macro stack to the row buffer, drove 400 fF against its 300 fF limit at sign-off. On route-25's routed database the step resized 25 cells and added 14 buffers, and after the stage's full route no net was over its capacitance limit and the worst slew was 1.61 ns, against 2.507 ns in the Liberty and 1.2 ns in the flow's constraints (trial e25).
#. Setup is repaired to ``ECO_SETUP_MARGIN`` (0) and hold to ``ECO_HOLD_MARGIN`` (0.08 ns), which covers the moves of the full detailed route below (up to 0.05 ns of hold on route-17).
#. Fill is removed, the cells that the stage added or resized are legalized while every other cell is locked, and the global routes of the changed nets are renewed inside one incremental global route.
#. The wires of the nets whose pins changed, and of every new or resized cell, are taken up, and the detailed router routes them while it keeps every other wire, with up to three rounds of antenna repair. Then fill goes back. If the router stops on reading a stored wire (DRT-1010, see Metal-only ECO), the stage takes up every signal and clock wire and routes the design again from its global routes, as release 1.1 did for every run. Route-22's routed databases hold no wire that the router misreads. Route-24's held 59, all short nets that end on a pin: ports with their buffers beside them (``readout_tdata``, ``apb_prdata``), tie cells on SRAM data pins and the SRAM pin cells. Its ECO stage changed 95 nets, stopped on those wires and routed everything again, as the next runs will while the router misreads them.
#. ``flow/eco_figures.tcl`` extracts the result in a session of its own and writes ``eco after`` lines with the same figures and the pins over the slew and capacitance limits. A second extraction in the ECO's own session read 1.27 times the capacitance of the first on unchanged wires. The stage stops if it writes no database or no figures.

Drive fix
~~~~~~~~~

The ECO stage repairs slew and capacitance before its final route, so a net that its own repair creates has no wires yet and is judged on no wire load. On route-28 one such net, driven by the new ``fanout17749``, was routed to 302.1 fF at sign-off against its 300 fF limit. ``flow/drive_violators.tcl`` therefore extracts ``5_4_eco.odb`` in a session of its own, as ``flow/eco_figures.tcl`` does, and lists every output pin over its capacitance limit at the scaled corners. Where the list is not empty, ``make`` runs the metal-only ECO below on ``5_4_eco.odb`` with ``flow/drive_split.tcl``: the free spare ``sg13g2_buf_2`` nearest to each listed driver takes the driver's loads at or beyond the median distance of its gates, with the antenna diodes among them, so that the driver's own net becomes short and the long wire moves behind the spare. The result, routed with every other wire held, becomes ``5_route.odb``. With an empty list ``5_4_eco.odb`` is copied. On route-28 the first trial took the spare nearest to the far loads' centre and moved the diodes with them, and the held route left one antenna violation on the driver's long wire to the spare's input. The second kept the diodes on the driver's net and left one on the spare's output wire, whose gates had lost them. With the diodes moved along and the spare beside the driver, the three nets routed clean in 90 s on 8 threads.

Metal-only ECO
~~~~~~~~~~~~~~

A late functional change after release is made in metal only. It connects existing cells, spares among them, with new wires, and it keeps every cell, every base layer and every wire that it does not change. ``make metal-eco`` runs it on ``METAL_ECO_BASE`` (the final database unless set) with ``METAL_ECO_CHANGE``, a Tcl file of odb edits that finds the block in ``$block``. It writes ``routed.odb``, the list of changed nets and both logs into ``$(WORK)/metal_eco``, and fails on a routing or antenna violation.

#. ``flow/eco_change.tcl`` makes the edits inside one incremental global route, so that the changed nets get new guides and every other guide stays. It stops if the change adds, removes, moves or resizes a cell or reconnects a supply net. Every net whose pins changed is listed and its wire is taken up.
#. ``flow/eco_route.tcl`` makes every other routed net special for the detailed route, with a copy of its shapes as special wires, and detaches its own wire. The router routes the listed nets alone and avoids the copies. The copies are then removed, and every held wire and guide goes back unchanged.

The held nets guard against three things. The detailed router may rip up and route a changed net's neighbours again. It destroys every wire that it does not write back. It also reads its own stored wires back through a decoder that ends a segment at a turn only when the point after the turn has no extension, so a Metal3 path that turns onto a port comes back as one diagonal segment and the router stops (DRT-1010). A held wire is never read by the router.

Every access point of the base database is cleared before the route. With them in place, the router recomputes the access points of the cells on the changed nets and then stops with DRT-0300, or crashes while it writes them back, because the held nets' pins have none. The routed database therefore holds access points only for the pins that were routed, and a later detailed route computes the rest again.

The cause of eco-1's DRT-1010 lies in the router, not in the pins. Every port shape of route-22 is centred on the 0.48 um by 0.42 um track grid, and the wire in eco-1's error ended on the last Metal3 track inside its port (1639.68 um). The error paired the port end of a Metal3 run with the far end of a one-track jog, which is what the decoder makes of one path that turns into a point with an extension. No wire of route-22's routed databases turns inside a path, and a plain incremental detailed route of route-22 did not stop. Written as one path with the same shapes, ``readout_tdata[49]`` stops it with the same error. The router does write such paths itself on short nets that end on a pin: route-24's database held 59 (ECO stage above), among them ``readout_tdata[4]`` from its port buffer beside the pin. A plain incremental route therefore cannot serve a metal-only change, and the held route is the only one that does.

On route-22's final database one moved input took 12 s of detailed routing and twenty took 49 s on 4 threads, against 378 s and 266 s for the plain incremental route, and no other wire changed (eco-2). The sign-off command's frozen check with the base database as ``start`` and ``keep = ["base_layers"]`` passed on both, with ``nets_rerouted`` equal to the nets routed. A new wire can meet a held one at a spare's pin, where the router finds no way past the held shapes and leaves a short. ``flow/eco_route.tcl`` then lists the held nets named in its violations, and ``make metal-eco`` routes again from the changed database with those nets taken up too, for up to three passes (``METAL_ECO_PASSES``). Release 1.3's first pass left four shorts on Metal2 against two held nets beside a spare NAND and took 600 s on 4 threads, most of it in iterations that could not clear them. The second pass, with those two nets routed as well, was clean in 126 s (trial eco-3). On 8 threads the passes took 356 s and 100 s (route-27).

``make metal-eco`` stops at the routed database. A release made in metal goes on from there as ``6_1_fill.odb`` of a work folder of its own, where ORFS's final report writes the final database, netlist and extraction and the GDS is streamed (Release 1.3).

Release 1.3
~~~~~~~~~~~

Release 1.3 added ``STATUS.DROPPED`` and stepped the ``ID`` revision in metal only, on release 1.2's final database (*Spectrum accumulator specification*, Changes in metal). Release 2.0 carries that change in ``rtl/`` and ``tb/`` on new base layers, so the change in metal is no longer part of the build or of CI. It stays in ``eco/dropped_flag/`` as an example of a change made this way, and it runs at commits 72b7174 (release 1.3) to ac98724, where ``rtl/``, ``tb/`` and the flow still build release 1.2:

- ``change.patch``, the RTL and testbench change, which make applied to a copy of ``rtl/`` and ``tb/`` with a ``design.json`` that names the copy;
- ``change.tcl``, the odb edits, which ``make metal-eco`` ran on the final database;
- ``base.sha256``, the checksum of release 1.2's final DEF, against which the change checked the rebuilt base;
- ``signoff/spectrum_accumulator_dropped_flag.toml``, its sign-off configuration, with the same limits, release 1.2's final database as the ``[frozen]`` start with ``base_layers`` kept, and goals of no cell added, removed, moved or resized.

At that commit ``make eco-gds`` synthesized the copy, made the change, finished the database as ``6_1_fill.odb`` of a work folder of its own and wrote the GDS, and ``make signoff`` signed off the change after the base. ``change.tcl`` names release 1.2's nets and checks each by the master of its driver and the nets on that driver's pins, so that it stops on any other database.

Spare cells
-----------

The release that becomes the tape-out base carries spare cells, so that a later functional change can be made in metal only and still pass the sign-off's frozen check with ``base_layers`` kept. The spares stand in 30 clusters spread over the regions of the block, and each cluster holds what one late change takes. ``flow/hooks/spare_cells.tcl`` places them after global placement, and ``flow/spares.tcl`` finds and frees them for an ECO script.

Cluster
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - new register bits, in the design's own scan flop with asynchronous reset
   * - ``sg13g2_mux2_1``
     - 2
     - hold multiplexer of the new bits, since the flop has no enable and its scan multiplexer belongs to scan
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4 each
     - address decode and write strobe, or a term added to an existing condition
   * - ``sg13g2_inv_1``
     - 4
     - polarity
   * - ``sg13g2_xor2_1``
     - 2
     - a compare of two bits, with a NOR2 or NAND2 after them
   * - ``sg13g2_xnor2_1``
     - 1
     - a compare of one bit in the other polarity
   * - ``sg13g2_a21o_1``
     - 2
     - read-back of the new bits
   * - ``sg13g2_buf_2``
     - 2
     - a new net over a longer distance, or a hold fix
   * - ``sg13g2_tielo``
     - 6
     - the 48 inputs held low
   * - ``sg13g2_tiehi``
     - 1
     - the two ``RESET_B`` inputs

A cluster has 381 um2 of cells. We sized it from the late changes that this block is most likely to take:

- a register field of two bits in the register file takes both flops, both multiplexers, two NAND2, a NOR2 and an inverter for its decode and write strobe, and both a21o for the read-back;
- a condition added to a compare in the matcher or the delay correction takes the XORs and a NOR2 or NAND2;
- a gate on a lane's or the readout's control takes a NAND2 or NOR2 with an inverter, or an a21o, and a ``sg13g2_buf_2`` where the control runs far.

One cluster thus holds the register field with room left for one of the other two. The read-back uses ``sg13g2_a21o_1`` rather than ``sg13g2_a21oi_1``. A read-data bit is an OR over selected fields, and an a21o put into one of its nets adds the new select AND field without changing the polarity, so each bit takes one cell and the gate after it stays as it is. The a21oi is smaller (9.1 um2 against 12.7 um2) and faster, but it inverts, so each bit would also need an inverter or a rewritten gate. The read-back runs on ``pclk`` at 50 MHz, where the extra stage costs nothing.

The spares are kept as follows:

- Every input of a spare is tied by a tie cell of its own cluster, with at most eight pins on one tie net, because the kit's Liberty limits every net to a fanout of 8. ``RESET_B`` is tied high and every other input low, the flops' ``D``, ``SCD``, ``SCE`` and ``CLK`` included. Outputs have no net.
- A spare flop's clock pin is tied, so the tree builder never sees it, and it costs no clock power and no skew now. On leaf nets the 60 flops would have cost about 0.08 mW at the typical corner (2.9 fF of clock pin and some 10 um of wire each, and the flop's own clock power) and some eight more leaves for the tree to balance. The cost comes at the change instead: its ``CLK`` moves onto the nearest clock leaf with fewer than eight loads (``spares::nearest_leaf``). A leaf of ``sg13g2_buf_8`` then drives about 4 fF more, which delays its sinks by a few picoseconds, and the change's own clock check must show that. Where no leaf near it has room, the change splits a leaf with a spare ``sg13g2_buf_2``, which is tree work that the change's timing must cover.
- A spare flop that a change takes stays off the scan chains, since its ``SCE`` and ``SCD`` stay tied low. It is then the one flop that scan does not reach, which the change's record must say. Stitching it into a chain would take two more reconnections in metal (its ``SCD`` from a flop of the chain, its ``Q`` to the next one's ``SCD``) and a new chain length in the scan checks.
- Every spare except the flops, every spare tie cell and every spare tie net is set dont_touch (``setDoNotTouch``), so that repair, the long-net step and the ECO stage leave them alone. A dont_touch flop stops the tree builder (ODB-0370), so the flops stay free.
- dont_touch is set after ``global_connect``, because ``global_connect`` skips a dont_touch cell (ODB-0383) and odb refuses to connect a pin of one (ODB-0369).

.. list-table::
   :header-rows: 1

   * - Object
     - Name
     - Example
   * - spare cell
     - ``spare_<cluster>_<master without sg13g2_>_<n>``
     - ``spare_12_nand2_1_0``
   * - tie cell
     - ``spare_<cluster>_tielo_<n>``, ``spare_<cluster>_tiehi_<n>``
     - ``spare_12_tielo_3``
   * - tie net
     - ``spare_<cluster>_low_<n>``, ``spare_<cluster>_high_<n>``
     - ``spare_12_low_3``

Placement
~~~~~~~~~

``flow/hooks/spare_cells.tcl`` runs from ``flow/hooks/before_repair.tcl``, the ``PRE_RESIZE_TCL`` of the ORFS resize step, after the port buffers have gone to their pins, so it works on the global placement ahead of repair. ``SPARE_CELLS`` in ``flow/flow.mk`` gives the content of one cluster as ``master:count``. ``SPARE_CLUSTERS`` and ``SPARE_REGIONS`` in ``block/config.mk`` give the number of clusters and the regions, each region as a name and the prefixes of its registers' names. A block that sets no ``SPARE_CLUSTERS`` gets no spares. The hook takes 2 s:

#. Registers keep their hierarchical names, while combinational cells have flat ones. The core is cut into tiles of 40 um, each tile takes the region that holds most of its registers, and a tile without registers takes that of the nearest tile with some. A register belongs to the region of its name, and every other logic cell to the region of its tile.
#. Every region gets one cluster. Each further cluster goes to the region with the most cells per cluster, so the clusters follow the cells.
#. Within a region, ten rounds of k-means on the cells' positions place its clusters. They start from cells evenly spaced along the longer side of the region. Each centre then moves onto the nearest cell of its region, so that no cluster starts on a macro or in the gap between two groups of cells.
#. Every cell of a cluster is made at that point and set PLACED, and the tie cells and nets are made. ``global_connect`` puts the supply pins on ``VDD`` and ``VSS``, and dont_touch is set. The detailed placement of the stage legalizes the spares, which moved them 15.2 um on average and at most 58.0 um from their points in trial spares-1.

Logic cells here and below are standard cells with an input, which leaves out tie, fill and antenna cells, and are not spares. The regions on route-22's global placement were:

.. list-table::
   :header-rows: 1

   * - Region
     - Register prefixes
     - Logic cells
     - Clusters
   * - ``lane_0``
     - ``u_lane0``
     - 3,370
     - 3
   * - ``lane_1``
     - ``u_lane1``
     - 3,320
     - 3
   * - ``lane_2``
     - ``u_lane2``
     - 3,019
     - 2
   * - ``lane_3``
     - ``u_lane3``
     - 3,174
     - 3
   * - ``matcher``
     - ``u_shot_matcher``, ``u_delay_correction``, ``u_accumulator_control``
     - 9,412
     - 7
   * - ``readout``
     - ``u_readout_sequencer``
     - 3,564
     - 3
   * - ``registers``
     - ``u_register_file``
     - 3,429
     - 3
   * - ``apb``
     - ``u_apb_interface``
     - 671
     - 1
   * - ``bins``
     - ``u_bin_statistics``
     - 5,491
     - 4
   * - ``inputs``
     - ``u_spectrum_input``, ``u_metadata_input``
     - 1,256
     - 1

The reset synchronizers belong to no region, and their cells count with the region of their tile.

Number of clusters
~~~~~~~~~~~~~~~~~~

Release 1.1 (route-22) has 0.7275 mm2 of cell area against the goal of 0.7510 mm2, which leaves about 23,000 um2. We give the spares at most about 12,000 um2 of it and keep the rest for other changes. The number of clusters then follows from that and from how far a logic cell lies from the nearest spare of each kind. ``make spare-report`` prints that distance (Manhattan, between cell centres) for every kind. With the hook run on route-22's global placement and the spares not yet legalized:

.. list-table::
   :header-rows: 1

   * - Clusters
     - Area (um2)
     - 90% of logic cells within (um)
     - Largest distance (um)
   * - 20
     - 7,620
     - 263
     - 516 to 523
   * - 30
     - 11,431
     - 182
     - 394 to 402
   * - 40
     - 15,241
     - 159
     - 376 to 383

We use 30 clusters. Release 1.2 (route-26) came out at 0.7470 mm2 of cells with them, 4,000 um2 under the goal, and at 47.3 mW, 0.12 mW over release 1.1 for all of its changes together. The spares themselves never switch, since every input is tied, and add leakage only. Forty would break the budget and bring the largest distance down by only about 20 um, because the farthest cells lie on thin fringes away from the mass of any region: repair buffers on the readout's wires to the east edge and input registers along the west corridor. On the legalized placement of trial spares-1 (``3_place.odb``):

.. code-block:: text

   kind                count   area um2     90% um largest um  at cell
   sg13g2_a21o_1          60      762.0      177.8      400.8  place13358 (1244.2, 625.6)
   sg13g2_buf_2           60      544.3      177.5      410.3  place13358 (1244.2, 625.6)
   sg13g2_inv_1          120      653.2      171.4      403.2  place13358 (1244.2, 625.6)
   sg13g2_mux2_1          60     1088.6      178.5      389.0  place13358 (1244.2, 625.6)
   sg13g2_nand2_1        120      870.9      171.5      379.0  place13358 (1244.2, 625.6)
   sg13g2_nor2_1         120      870.9      169.9      397.6  place13358 (1244.2, 625.6)
   sg13g2_sdfrbpq_1       60     3810.2      180.7      403.0  place13358 (1244.2, 625.6)
   sg13g2_tiehi           30      217.7      183.8      416.0  place13358 (1244.2, 625.6)
   sg13g2_tielo          180     1306.4      166.7      377.1  place13358 (1244.2, 625.6)
   sg13g2_xnor2_1         30      435.5      183.1      424.3  place13358 (1244.2, 625.6)
   sg13g2_xor2_1          60      870.9      178.1      428.2  place13358 (1244.2, 625.6)
   total                 900    11430.7

``place13358`` is a placement buffer on the readout's side, east of the south region. On release 1.2's final database (run route-26) 90% of the logic cells have a spare of every kind within 182 to 199 um. The largest distance is 806 to 865 um, at the readout's port buffers on the east edge (``output1708`` at 1,626 um, 293 um), and 742 to 791 um with the port buffers left out, at the repair buffers on the wires to them (``place8810``, ``place13360``). That strip holds buffers only, and the k-means of its region draws its clusters to the registers. A change on the readout's outputs reaches a spare over about 0.8 mm of wire, where the readout's ports keep at least 1.9 ns of setup slack (route-26).

Using a spare
~~~~~~~~~~~~~

An ECO script sources ``flow/spares.tcl``:

.. list-table::
   :header-rows: 1

   * - Procedure
     - Result
   * - ``spares::nearest MASTER X Y``
     - the free spare of that master nearest to the point (um), that is one whose outputs have no net
   * - ``spares::free INST PIN``
     - the pin taken off its tie net, and the spare no longer dont_touch
   * - ``spares::nearest_leaf PORT X Y``
     - the clock leaf net of that port nearest to the point with fewer than eight loads, reached through buffers and inverters only, since a leaf behind a clock gate stops with its enable

For example, a flop and a gate near a point:

.. code-block:: tcl

   source flow/spares.tcl
   set flop [spares::nearest sg13g2_sdfrbpq_1 $x $y]
   foreach pin {D CLK} { spares::free $flop $pin }
   [$flop findITerm CLK] connect [spares::nearest_leaf clk {*}[spares::centre $flop]]
   set gate [spares::nearest sg13g2_nand2_1 $x $y]
   foreach pin {A B} { spares::free $gate $pin }

``spares::free`` clears dont_touch on the tie net only while it takes the pin off, since odb refuses to disconnect a pin of a dont_touch net (ODB-0372) or cell (ODB-0370). The floorplan and scan checks pass over a spare flop by its name, used or not.

Checks
~~~~~~

The spares change three checks of the flow:

- ``flow/hooks/check_place.tcl`` leaves out a pin held constant. The tied clocks of the 60 spare flops otherwise stopped the placement stage (``check_setup: Warning: There are 60 unclocked register/latch pins.``). The sign-off's early run passes ``constrained`` on the same database (``PASS constrained 19 of 19 items passed``).
- ``scripts/check_floorplan.tcl`` and ``scripts/own_scan_shift.py`` leave the spare flops out of the scan count. Without that the check failed (``FAIL 5707 of 5767 scan flops are on a chain``).
- ``flow/hooks/long_nets.tcl`` inserts its buffers ahead of its sizes, and estimates placement parasitics once before the routed ones. After ``estimate_parasitics``, odb reports every edit to the estimator until the next resizer command ends. A size made first is still pending when a buffer insertion starts, which then stops with ``[ERROR EST-0104] inconsistent parasitics state``. Route-22 passed only because its first long net took a buffer. In trial spares-1 the spares moved a few cells, the first net took a size, and global routing stopped there.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Use
   * - ``PLACE_SETUP_MARGIN``
     - 0.6 ns
     - endpoints under it are counted by ``place-report``
   * - ``CTS_SETUP_MARGIN``
     - 0.3 ns
     - endpoints under it are counted in ``cts_summary.txt``
   * - ``GRT_SETUP_MARGIN``
     - 0.2 ns
     - setup repair at global routing, and the margin that ``own-flow-results`` holds to sign-off
   * - ``HOLD_SLACK_MARGIN``
     - 0.1 ns
     - hold repair at global routing
   * - ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``
     - 0 and 0.08 ns
     - setup and hold repair of the ECO stage on the extraction, in ``flow/back_end.mk``
   * - ``CAP_MARGIN``, ``SLEW_MARGIN``
     - 20%
     - design rule repair below the Liberty limits, because the layer table predicts a net's extracted capacitance only to about 15%

The margins stand together in ``flow/flow.mk``. Each stage must leave its margin, so that an endpoint that meets the global-route margin still meets timing at sign-off.

Refitting the margins
~~~~~~~~~~~~~~~~~~~~~

``make margins`` on a routed run with its sign-off extraction times the placed database with ideal clocks and placement parasitics, the clocked database with propagated clocks and placement parasitics, and the globally routed database on its routes, all with the functional constraints at the slow corner (``flow/parasitics_dump.tcl`` with ``STAGE``), and prints with ``flow/stage_moves.py`` how the slack of the worst hundred endpoints at sign-off moves from each stage, and the largest loss of any endpoint within 1 ns of failing at that stage. It also times the globally routed and the final database at the fast corner (``CORNER=fast``) and prints how hold slack moves from global routing to sign-off for the endpoints under 0.3 ns there, which ``HOLD_SLACK_MARGIN`` must cover. A stage's margin must cover the loss that later stages do not repair. Global routing is the last repair, so its margin must exceed the largest loss from global routing to sign-off. ``make own-flow-results`` then holds the result, since it fails when an endpoint that met the global-route margin fails at sign-off. The figures of the present margins are derived in *Spectrum accumulator specification* (Flow margins).

Layer table
-----------

The flow estimates parasitics from one resistance and one capacitance per micron of centre line for each routing layer, and one resistance per cut for each via, in ``flow/tech/layer_rc.tsv``. ``flow/tech/setup.tcl`` turns the table into ``set_layer_rc`` commands. ``make layer-rc LAYER_RC_RUN=NAME`` refits it to a routed run and its sign-off extraction at the slow corner, and the flow then rebuilds from synthesis. ``flow/tech/fit_layer_rc.py`` works in four steps:

#. It reads each signal net's routed length on every layer from the final DEF, and each net's pin and extracted wire capacitance from ``flow/parasitics_dump.tcl`` on the sign-off SPEF. The DEF lengths agree with the router's own (``drt::route_layer_lengths``) within 0.3 um a net (route-7).
#. The capacitance per layer is the set that puts the most nets within 10% of their extracted total, found by a search that starts from a bounded least-squares fit of the relative error. The resistance per layer is a least-squares fit to each net's extracted resistance less its vias. A layer without routed signal wire takes the technology LEF's sheet resistance and plate and edge capacitance.
#. ``LAYER_RC_TIMING_SCALE`` multiplies the fitted capacitance. It is found on a run built with the table, by timing the worst hundred setup endpoints with the table's values on the routed wires and with the extraction (``make own-flow-results``), and taking the factor that centres their slack move on zero. Each 3% of scale shifts the move by about 0.08 ns.
#. Each corner gets its own capacitance column, the slow value times the sign-off extraction's factor for that corner over its slow factor (``LAYER_RC_CORNER_SCALE``: 1.12 slow, 1.0 typical, 0.88 fast). Resistance is the same at every corner, as in the extraction.

``layer_rc.tcl`` sets each corner of ``CORNERS`` by name (``set_layer_rc -corner``). A session that times one corner and defines none, such as ``flow/one_corner.tcl`` and the own clock-tree check, sources ``layer_rc_slow.tcl`` or its own corner's file instead, which ``flow/tech/setup.tcl`` writes for each column, because ``set_layer_rc -corner`` stops on a corner that the session lacks. With one table for every corner, the flow's hold repair at the fast corner saw wires 1.27 times heavier than sign-off does.

``flow/table_parasitics.tcl`` writes the SPEF with the table's values on the routed wires. OpenRCX builds the RC tree with one resistor per shape, and the script then sets each wire's resistance and capacitance from the table and each via's resistance, and clears the coupling capacitance. ``CHECK_NETS`` prints the values of chosen nets segment by segment. OpenRCX's own ``extract_parasitics -lef_rc`` stops with a segmentation fault in OpenROAD 26Q2.

Starting a new block
--------------------

A new block writes its own folder beside ``block/`` and runs with ``BLOCK=`` set to it. It writes:

- ``block.mk``: ``DESIGN_NAME``, ``MACROS``, ``ABC_CLOCK_PERIOD_IN_PS``, ``BLOCK_SDC``, ``FUNC_SDC`` and the hook files of each stage;
- ``config.mk``: the ports named in ``CLOCK_PORTS`` and ``SCAN_ENABLE_PORT``, ``DIE_AREA``, ``CORE_AREA``, ``MACRO_KEEPOUT``, ``PLACE_DENSITY``, ``SPARE_CLUSTERS`` and ``SPARE_REGIONS``, its floorplan, power grid and placement hooks, then the include of ``flow/flow.mk`` and of its own ``back_end.mk``;
- ``back_end.mk``: its clock tree hooks, ``CORE_CLOCK``, ``CLOCK_INSERTION_TARGET``, ``CLOCK_SKEW_WINDOW`` and the gates whose trees the flow rebuilds (``GATED_TREE_GATES``);
- ``block.sdc`` and its constraints by mode;
- its hooks: pins (``FOOTPRINT_TCL`` and ``PRE_IO_PLACEMENT_TCL``), macro placement, power grid, the check after the grid, scan chains, and any clock preparation or tree edits.

Beyond its folder, a block brings its ``design.json``, its ``signoff/`` configuration and its own floorplan check (``scripts/check_floorplan.tcl`` with its faults in ``tests/cases/``), which name this block's interfaces, stack and chains.

It leaves ``flow/`` unchanged: the technology set-up and its cell lists, the layer table, ``flow/flow.sdc``, the stage settings, the margins and every hook in ``flow/hooks/``. A change there changes the flow of every block.
