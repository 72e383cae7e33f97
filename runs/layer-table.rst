Layer table: three attempts at nine in ten nets
===============================================

The first flow result asks the per-layer table to predict the total capacitance of nine in ten signal nets within 10% of OpenRCX on the routed wires. The table of route-7 and route-8 reached 84.1%. Each attempt below was fitted on one run and judged on another.

Where the misses are
--------------------

Route-7's 6,623 missed nets (of 41,701), by group (``flow/tech/fit_layer_rc.py``'s DEF lengths, the sign-off SPEF, the table of route-4):

.. code-block:: text

   group                 nets   within 10%  median error  10th / 90th percentile
   length 0-10 um        16058  94.5%       -0.7%          -7.6 / +3.7
   length 10-30 um       12268  82.1%       -1.2%         -10.4 / +8.2
   length 30-100 um       8919  81.0%       -1.7%         -10.6 / +8.1
   length 100-300 um      3168  65.2%       -0.7%         -13.1 / +20.0
   length 300-1000 um      987  43.9%       -0.3%         -18.5 / +32.6
   length over 1000 um     301  37.5%       -9.2%         -23.9 / +17.6
   pin share under 20%    2422  38.2%       -2.8%         -22.0 / +30.0
   pin share over 80%    10380  99.9%       +0.7%          -3.5 / +3.7
   mostly Metal2         22293  91.7%       -0.3%          -7.5 / +5.3
   mostly Metal4          3194  54.3%       -2.5%         -17.7 / +17.2
   mostly Metal5           815  38.2%       -3.0%         -22.5 / +33.9
   over the macro rows     390  32.3%      -11.3%         -25.3 / +12.3
   channel A              5066  80.4%       -0.8%          -9.9 / +9.9
   channel B              5026  81.1%       -2.5%         -11.1 / +7.1
   west corridor          4938  88.6%       -0.6%          -8.1 / +6.2
   south region          26277  85.3%       -1.0%          -9.4 / +6.6

The median error is near zero in every group, and the spread grows with the wire's share of the net. Segments over 20 um on one layer extract from 98 to 214 aF/um on Metal4 and from 95 to 254 aF/um on Metal5 (10th to 90th percentile, OpenRCX segment by segment with ``-max_res 0``), with the wires beside, above and below them. Nets over the macro rows extract 11% above the table at the median, while on long nets in the west corridor, where few wires run beside them, the table gives up to 50% more than the extraction (90th percentile). One value per layer cannot follow that.

Defects of the earlier fit, settled first:

- Metal1's row (8.5 ohm/um, 1e-10 pF/um) was never fitted. No signal wire is on Metal1 (routing starts at Metal2), so the generator kept the platform's placeholder row. A layer without routed wire now takes the technology LEF's values (0.84 ohm/um, 6.9e-5 pF/um).
- The lengths agree with the router's own (``drt::route_layer_lengths``) within 0.3 um on every net of route-7.
- The resistance agrees with OpenRCX's segments: 0.433 to 0.440 ohm/um on the drawn shape, 0.439 to 0.456 ohm/um on the centre line, against 0.43 to 0.46 ohm/um in the table.
- The fit minimized the squared relative error, while the target counts nets within 10%.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Hypothesis
     - Fitted on
     - Judged on
     - Within 10%
   * - 1, relative least squares on total net capacitance (route-7 and route-8's table)
     - the table should be fitted to the total, not the wire capacitance
     - route-4
     - route-7, route-8
     - 84.1%
   * - 2, bounded fit that maximizes the count within 10%, Metal1 from the LEF
     - the objective and the clipped Metal1 cost share
     - route-6; route-7
     - route-7; route-9
     - 84.8%; 84.6%
   * - 3, per-layer mean of OpenRCX's segments, as ``write_segment_rc`` gives them
     - net-level fits confound the layers with pins and vias
     - route-7
     - route-7, route-6
     - 84.1%, 84.2%

A search over the four layers' values on route-7 found no table above 84.8%. The three attempts end within 0.7 points of each other, and the cause is the spread of the coupling with the neighbouring wires, which a table of one value per layer cannot hold. The row ``flow-rc-fit`` stays in the pending list with the final run's figure.

The flow keeps the table of attempt 2, scaled by 1.048 so that the second part of the first result (the slack move of the worst hundred setup endpoints, at most 0.3 ns) holds with room on both sides (route-9). That costs about 0.9 points of the share.
