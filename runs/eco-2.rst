eco-2: a metal-only ECO route on route-22's final database
==========================================================

The ECO stage routes every net again because its first trial on route-17 stopped while the detailed router read back a wire that the stage had not touched (eco-1). The next release must take a late change in metal only, so we tried the route of changed nets alone on copies of route-22's routed databases (``5_3_fillcell.odb`` and ``6_final.odb``), with OpenROAD 26Q2 on 4 threads. Each trial moved gate inputs to the output net of a neighbouring gate in the south region, with existing cells only.

Cause of DRT-1010
-----------------

eco-1 stopped with this line:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1639.68, 715.26) end=(1548, 715.68), layer Metal3 on net readout_tdata[48]

The port of ``readout_tdata[48]`` is a Metal3 shape centred at (1639.80, 715.26) um, and 715.26 um is track 1703 of the 0.42 um grid. Every one of the 367 signal port shapes of route-22 is centred on its layer's tracks, and 1639.68 um is the last vertical track inside the die. The wire therefore ends on the grid inside its port. The two points of the error are the port end of a Metal3 run and the far end of a one-track jog at 1548 um. The router's reader of stored wires ends a segment at a turn only when the next point carries no extension, and a run that ends on a port carries an extension of 0. One stored path that jogs and then turns onto the port is therefore read as one diagonal segment.

The router itself writes every segment as a path of its own. None of the 42,110 wires of ``5_3_fillcell.odb`` or the 42,127 of ``6_final.odb`` holds a path of three or more points, so route-22 gives the reader nothing to misread. A plain incremental detailed route of one changed pin did not stop on either database. To isolate the cause we wrote ``readout_tdata[49]``, which also jogs next to its port, as one Metal3 path with the same shapes (DEF ``( 1639200 729120 ) ( * 728700 ) ( 1639680 * 0 )``). The same route then stopped in its first pass:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1639.68, 728.7) end=(1639.2, 729.12), layer Metal3 on net readout_tdata[49]

The fault is in the router, so no pin or track change of ours removes it. We did not find which step of route-17 wrote its wire as one path, since route-17's databases were not at hand.

Held route
----------

``make metal-eco`` (``flow/eco_change.tcl`` and ``flow/eco_route.tcl``) routes the changed nets while every other routed net is special, with its shapes copied as special wires and its own wire detached, so the router neither reroutes nor reads it. Three faults of the router were met on the way:

- It stopped on the guides of the special nets (``DRT-0218 Guide is not connected to design``). Their guides are now kept aside and put back.
- Its writer destroys every stored wire that is not fixed before it writes its own nets back (``io::Writer::updateDb`` in OpenROAD's source), so the held wires are detached during the route.
- With the base database's access points in place it stopped with ``DRT-0300 Preferred access point is not found``, and with the wires detached it crashed in ``io::Writer::updateDbAccessPoints``. Every access point is now cleared before the route.

On the database with the rewritten ``readout_tdata[49]`` the held route finished clean and kept that wire exactly as written.

Results
-------

Wires were compared per net and per layer in DEF, segment by segment with their extensions, vias and patches. Routing violations are the router's own count, and a ``check_drc`` over the box of the changed nets' wires and ``check_antennas`` over the block found none. The sign-off command's frozen check ran with ``keep = ["base_layers"]`` against ``6_final.odb``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed
     - Other nets changed
     - Violations by pass
     - Detailed route
     - Wall time
     - Frozen check
   * - one input, plain route on ``6_final.odb``
     - 2
     - 0
     - 2, 0
     - 378 s
     - 393 s
     - pass, 2 rerouted
   * - one input, plain route on ``5_3_fillcell.odb``
     - 2
     - 0
     - 1, 0
     - 283 s
     - 291 s
     - not run
   * - one input, ``make metal-eco``
     - 2
     - 0
     - 6, 1, 1, 0
     - 12 s
     - 48 s
     - pass, 2 rerouted
   * - twenty inputs, plain route
     - 40
     - 0
     - 52, 0
     - 266 s
     - 312 s
     - not run
   * - twenty inputs, ``make metal-eco``
     - 40
     - 0
     - 17, 1, 1, 0
     - 49 s
     - 118 s
     - pass, 40 rerouted

The wall time of the plain trials includes the change, which ran in the same session for one input and in a session of its own (44 s) for twenty. The plain route spends most of its time on pin access and a first pass over the whole die. The held route computes access points only for the pins that it routes. The machine was shared, so the times vary by some tens of percent.

Not checked
-----------

The routed trials were not taken through the finishing steps, the GDS, the kit's DRC and LVS decks or timing. The trials change the function of the block, so only their routing counts. The held route was not tried on a change that rips up a clock net or a port net.
