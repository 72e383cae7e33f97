place-3: placement regions for the lanes
========================================

In place-2 the readout's row buffer, which registers the read data of all four lanes, took 63% of its flops into
channel B. Lane 3 then had only 49% of its flops in the channel and 48% in the south region, and one flop of lane 2
sat 500 um south of the channel, which cost its forwarding path 1.4 ns of wire.

We tried to hold the registers in place with inclusive regions: the flops of lanes 0 and 1 in channel A, of lanes 2
and 3 in channel B, and of the readout in the southeast. Global placement stopped at once:

.. code-block:: text

   [INFO GPL-0014] Region name: channel_a.
   [INFO GPL-0015] Region area:                214261.200 um^2
   [INFO GPL-0017] Fixed instances area:       1731264.192 um^2
   [INFO GPL-0018] Movable instances area:      52832.557 um^2
   [INFO GPL-0019] Utilization:                    -3.483 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density -0.0300.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The placer counts the area of all eight macros against each region, although none of them lies inside one, so
every region has a negative free area. The placer's region support is limited in this release, and regions were
dropped from the flow.

place-4 then tried a placement density of 0.75 instead. Lane 3 kept 38% of its flops in the south region, and the
bin statistics path had 0.18 ns of slack, against more than 0.6 ns at a density of 0.62 on the same RTL, so the
density stayed at 0.62. Since the skid buffer went into the
readout, the lane paths have about 1 ns of slack at placement (place-5), and the spill of lane 3 is left open.
