route-9: the layer table judged after routing
=============================================

``make gds NUM_CORES=8`` from synthesis on the flow of 39d65ed with the layer table of eafac07, fitted on route-7 by the count-maximizing fit (84.8% of route-7's nets within 10%). It ran before the flow was split and before the lane clock gates were fixed ahead of placement. The GDS was written in 44 minutes. The sign-off command ran its slack, clocks, electrical, parasitics, placement, routing, antenna and goals checks (``--only``). Goals failed only because the bench figures belong to checks that were left out.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   figures: die_area_um2=4.2841e+06 cell_area_um2=7.5178e+05 setup_slack_ns=0.44927 hold_slack_ns=0.066911
   table on routed wires: total capacitance within 10% of extraction for 84.6% of 41806 signal nets (target 90%)
     of which 1287 nets over 300 um: 45.1% within 10%, median error +0.4%
   table on routed wires, timed: worst 100 setup endpoints move by -0.351 to +0.119 ns from the table to the extraction (target 0.30 ns)
   global-route estimate: total capacitance within 10% of extraction for 31.8% of 43918 nets; wire capacitance 1.48 times the extracted at the median
   global-route estimate: worst 100 setup endpoints move by -0.185 to +0.856 ns from global routing to sign-off (reported, no target)
   global-route margin 0.20 ns: 1209 listed endpoints met it and 0 did not; 0 of those that met it fail at sign-off

The first flow result misses both targets on this run. The table predicts 84.6% of nets within 10%, against 90%. Timed with the table's values on the routed wires (``flow/table_parasitics.tcl``), the worst hundred setup endpoints lose up to 0.351 ns to the extraction, against 0.3 ns. The worst is ``u_lane1.read_sum[30]``. On its path from ``u_lane1.increment_square[0]``, the register's output net carries 0.145 pF by the table and 0.176 pF extracted (-18%), the next net 0.102 and 0.124 pF (-18%), and an adder net 0.042 and 0.054 pF (-22%). These are long nets among the lane's dense wiring in channel A. The clock nets differ in both directions (the ``clk`` port net +45%, the trunk -27% to +25%) because the tree's root nets have double spacing, but launch and capture share the trunk, so the clock adds only 0.09 ns.

The table was then scaled on this run's database alone, without rebuilding:

.. list-table::
   :header-rows: 1

   * - Capacitance scale
     - Nets within 10%
     - Move of the worst hundred, table to extraction
   * - 1.000
     - 84.6%
     - -0.351 to +0.119 ns
   * - 1.030
     - 84.3%
     - -0.274 to +0.183 ns
   * - 1.048
     - 83.7%
     - -0.228 to +0.226 ns
   * - 1.060
     - 83.2%
     - -0.197 to +0.255 ns
   * - 1.090
     - 81.5%
     - -0.119 to +0.412 ns

The committed table (d2cff3c) is the route-7 fit scaled by 1.048, which centres the move band. It gives up 0.9 points of the share, which misses its target with any table.

Stage margins (``make margins``):

.. code-block:: text

   sign-off: worst setup slack +0.447 ns at u_link_reset_sync_clk.stage2$_DFF_PN0_/RESET_B
   stage         endpoints within 1 ns  largest loss to sign-off  moves of the worst 100 (least, median, most)
   placement     3                      +0.338 ns                 -3.167 -0.579 +0.335 ns
   clock_tree    6                      +0.033 ns                 -2.781 -0.318 +0.517 ns
   global_route  226                    +0.160 ns                 -0.185 +0.573 +0.856 ns

The largest losses from placement and the tree are lane 3's address and command registers (``u_lane3.memory_address[0]`` 3.83 ns at placement, 0.82 ns at global routing, 0.66 ns at sign-off), whose paths take hold cells at global routing. The global-route margin of 0.2 ns covers the largest loss there (0.16 ns).

Cell area by kind, from the instance names (no fill):

.. list-table::
   :header-rows: 1

   * - Kind
     - Placed
     - Clock tree
     - Final
   * - logic, scan flops included
     - 0.6209 mm2
     - 0.6209 mm2
     - 0.6211 mm2
   * - repair buffers (placement and global routing)
     - 0.0386 mm2 (4,950)
     - 0.0386 mm2
     - 0.0428 mm2 (5,138)
   * - clock tree
     - 
     - 0.0532 mm2 (2,082)
     - 0.0532 mm2
   * - hold cells
     - 
     - 
     - 0.0158 mm2 (967)
   * - cells beside SRAM pins
     - 
     - 
     - 0.0051 mm2 (317)
   * - ties, port buffers, antenna diodes
     - 0.0128 mm2
     - 0.0128 mm2
     - 0.0138 mm2
   * - total
     - 0.6723 mm2
     - 0.7255 mm2
     - 0.7518 mm2

Global routing added only 188 repair buffers (0.0042 mm2), so the pessimistic global-route estimate costs little area. Most repair buffers come from the design rule repair at placement.

Not run on this database: bench, equivalence, crossings, power, IR, DRC, LVS and the project's other own checks.

.. image:: route-9.png
   :height: 300
