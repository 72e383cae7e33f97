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
     - hooks that serve any block (tracks, routing layers, scan replacement, rows, checks, clock and macro pin repair)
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
     - the database of that stage, with every stage before it (``route`` is the ECO stage's database)
   * - ``place-report``
     - timing of the placed design against the placement margin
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
     - every stage to the GDS, then the sign-off command and the own checks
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

Global placement is timing and routability driven, at the block's ``PLACE_DENSITY`` (0.62). ``block/hooks/pins.tcl`` runs again ahead of the ORFS pin placer, so that the ports keep their floorplan positions. After global placement ``block/hooks/scan_chains.tcl`` stitches the chains, with a ``SCAN_PORT_BUFFER`` on each scan port. Repair follows with the slew and capacitance margins, then detailed placement.

``flow/hooks/check_place.tcl`` closes the stage and stops it on any of these:

- a placement violation (``check_placement``);
- a supply pin on no net, or a supply net that ``check_power_grid`` finds open;
- an unconstrained or unclocked path, by the checks of ``check_setup``, which itself only warns;
- a cell other than the kit's clock cells between a port in ``CLOCK_PORTS`` and its registers.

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
#. Each leaf whose sinks still arrive earlier than the window gets an ``sg13g2_buf_2`` ahead of it, for up to eight rounds, unless a sink below the same leaf, directly or through a clock gate, arrives within 0.15 ns of the latest. In route-19 such a leaf was delayed, and the latest sink rose by 0.1 ns in each of eight rounds (2.59 to 3.43 ns on global routes).
#. The constraints are read again with the tree marked as built, since port delays count from the mean arrival at the registers. ``FLOW_SDC`` names the file, because ORFS clears ``SDC_FILE`` in this stage.
#. The tree figures go to ``cts_latency.rpt``, ``cts_skew.rpt`` and ``cts_tree.rpt``, the slack summary against ``CTS_SETUP_MARGIN`` to ``cts_summary.txt``, and ``check_place.tcl`` runs again.

Steps 9, 11 and 12 put cells beside pins through ``netlist::insert_cells`` in ``flow/hooks/netlist.tcl``. Timing is not repaired in this stage. Once odb has added cells inside an incremental global route, ``repair_design`` stops with EST-0104, so repair waits for the next stage.

Global routing
~~~~~~~~~~~~~~

``flow/hooks/global_route.tcl`` sets the ORFS repair margin to ``GRT_SETUP_MARGIN``. ORFS then routes, repairs design rules and timing on global-route parasitics (hold to ``HOLD_SLACK_MARGIN``), and places the repaired cells.

``flow/hooks/macro_pins.tcl`` closes the stage. Timing repair can leave a net over its load limit, so it first repairs design rules once more. The placement and routes after the stock hold repair, and that pass, move cells that the repair had timed, so hold is repaired once more to ``HOLD_SLACK_MARGIN``. Then every macro pin at risk gets a cell of its own beside it, by the same ``netlist::insert_cells``:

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

The rule applies to every signal net whose driver has less than ``LONG_NET_SLACK`` (2.0 ns) of setup slack on global routes. On route-20 every endpoint with more slack than that at global routing had at least 2.09 ns at sign-off, above the hundredth worst (1.68 ns). A driver that fails the rule is replaced by the weakest cell of its function (the kit names them ``FUNCTION_DRIVE``) that meets it. Where no size of its function is strong enough, the weakest of ``LONG_NET_BUFFERS`` that meets it goes after the driver. With the drive resistances of the slow Liberty this gives the following largest wire capacitance for each driver:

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

The hook prints every net that it treats and the count. Repair then checks design rules again, since a stronger driver loads the cell ahead of it more. On release 1.1's run route-22 the step sized 1,510 drivers and buffered 541 nets, for 16,360 um2 of cell area and 0.12 mW against route-20, and the table's slack move of the worst hundred fell from -0.414 to +0.223 ns to -0.285 to +0.050 ns. The window leaves out a path that reaches it only later: on route-22 a path at 1.99 ns after the hold repair kept an ``sg13g2_buf_2`` on 1,341 um and moved by -0.29 ns, the largest move left.

Detailed routing and finishing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing and fill use the stock ORFS steps on the same layers (``5_3_fillcell.odb``). The ECO stage below follows, its database becomes ``5_route.odb``, and the final database and the GDS use the stock steps, with the metrics report skipped (``SKIP_REPORT_METRICS``).

ECO
~~~

``flow/eco.tcl`` (``make eco``) is the last stage on the routed database and writes ``5_4_eco.odb``. It times what no estimate before it sees:

#. The routed wires are extracted with the kit's OpenRCX rules (``ECO_RCX_RULES``) and the layer table's cut resistances, and the capacitance is scaled for each corner as the sign-off extraction scales it (``ECO_CORNER_SCALE``). The constraints, with their on-chip variation, are read with the tree built.
#. ``eco before`` lines give the ``CORE_CLOCK`` sinks' spread at the slow corner and the worst setup and hold slack at each corner.
#. Subtrees that still start more than ``ECO_SKEW_WINDOW`` (0.45 ns) before the latest sink and end at least 0.15 ns inside it get an ``sg13g2_buf_2`` ahead of their top, for up to ``ECO_CLOCK_ROUNDS`` rounds, by the same rule as the tree stage (``gated_trees::early_subtrees``). A buffer whose subtree then ends within ``ECO_CLOCK_GUARD`` (0.1 ns) of the latest sink is taken out again, because its routed wires will add to its delay (up to 0.08 ns on route-17).
#. Setup is repaired to ``ECO_SETUP_MARGIN`` (0) and hold to ``ECO_HOLD_MARGIN`` (0.08 ns), which covers the moves of the full detailed route below (up to 0.05 ns of hold on route-17).
#. Fill is removed, the cells that the stage added or resized are legalized while every other cell is locked, and the global routes of the changed nets are renewed inside one incremental global route.
#. Every signal and clock wire is taken up and the design is detailed-routed again from its global routes, with up to three rounds of antenna repair, and filled. The detailed router cannot take its own routes back on this kit: it reads its off-track jogs to ports and macro pins as non-orthogonal wires and stops (DRT-1010), and with those nets taken up it still read 294,419 violations after three passes over route-17's wires.
#. ``flow/eco_figures.tcl`` extracts the result in a session of its own and writes ``eco after`` lines with the same figures. A second extraction in the ECO's own session read 1.27 times the capacitance of the first on unchanged wires. The stage stops if it writes no database or no figures.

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
- ``config.mk``: the ports named in ``CLOCK_PORTS`` and ``SCAN_ENABLE_PORT``, ``DIE_AREA``, ``CORE_AREA``, ``MACRO_KEEPOUT``, ``PLACE_DENSITY``, its floorplan, power grid and placement hooks, then the include of ``flow/flow.mk`` and of its own ``back_end.mk``;
- ``back_end.mk``: its clock tree hooks, ``CORE_CLOCK``, ``CLOCK_INSERTION_TARGET``, ``CLOCK_SKEW_WINDOW`` and the gates whose trees the flow rebuilds (``GATED_TREE_GATES``);
- ``block.sdc`` and its constraints by mode;
- its hooks: pins (``FOOTPRINT_TCL`` and ``PRE_IO_PLACEMENT_TCL``), macro placement, power grid, the check after the grid, scan chains, and any clock preparation or tree edits.

Beyond its folder, a block brings its ``design.json``, its ``signoff/`` configuration and its own floorplan check (``scripts/check_floorplan.tcl`` with its faults in ``tests/cases/``), which name this block's interfaces, stack and chains.

It leaves ``flow/`` unchanged: the technology set-up and its cell lists, the layer table, ``flow/flow.sdc``, the stage settings, the margins and every hook in ``flow/hooks/``. A change there changes the flow of every block.
