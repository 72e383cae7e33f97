crossings-1: the reset entries limited to their own domains
============================================================

Release 1.2, and release 1.3 which kept its handshake, cleared both sides of the APB handshake from ``rst_n & presetn`` through reset synchronizers in both domains, so the assertion of either reset reached the other domain between its clock edges. A ``presetn`` alone during a core write could tear a configuration register or repeat the last write, and an ``rst_n`` alone during an APB transfer could complete it with OKAY and zeroed data. The sign-off configuration's ``reset`` entry named both resets with no ``to`` list, so it took every reset synchronizer that either reset reaches, while its reason covered only the release of the resets.

We split the entry in two, each limited to the reset synchronizer of its own domain (``rst_n`` to ``u_core_reset_sync``, ``presetn`` to ``u_apb_reset_sync``), and ran the crossing check alone (``signoff run --only crossings``) on release 1.2's RTL and on the mended RTL.

Before
------

Commit ac98724 (release 1.2's ``rtl/``), placed database of ``make place`` on 4 threads, with the limited entries in a scratch copy of the configuration:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 29 s
           fail unlisted/func: 10 crossings with no [[crossing]] entry: presetn (asynchronous) to u_link_reset_sync_clk.stage2 (clk), presetn (asynchronous) to u_link_reset_sync_pclk.stage2 (pclk), rst_n (asynchronous) to u_link_reset_sync_clk.stage2 (clk) and 1 more.

``crossings.tsv`` lists ``presetn`` into both stages of ``u_link_reset_sync_clk`` (``clk``) and ``u_link_reset_sync_pclk``, and ``rst_n`` into both stages of ``u_link_reset_sync_clk``, ``u_link_reset_sync_pclk`` and ``u_core_reset_sync_pclk`` (``pclk``). These are the synchronizers whose asynchronous assertion carried each reset into the other domain's handshake. The check stops at them: it does not trace through their clear to the flops that they reach through logic (``roi_length`` and the other configuration registers through ``strobe``, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` through ``answer``, ``error`` and ``read_data``), and it judges no pulse widths, so it shows the cause and not each torn register. We did not simulate the netlist with delays to show a torn register.

After
-----

The mend keeps each reset's asynchronous assertion in its own domain (*Spectrum accumulator specification*, Clocks, resets and modes). ``presetn`` clears only the APB outputs at once, the APB side's transfer state follows it through a plain synchronizer, and it never reaches the ``clk`` domain. ``rst_n`` reaches the APB side only through a plain two-stage synchronizer, listed as a ``synchroniser`` entry. On the synthesized netlist of the mended RTL (``1_synth.odb``) the check passed:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 25 s

   func  presetn  asynchronous  u_apb_reset_sync.stage1                            pclk  reset/presetn
   func  presetn  asynchronous  u_apb_reset_sync.stage2                            pclk  reset/presetn
   func  rst_n    asynchronous  u_apb_interface.u_core_reset_synchronizer.stage1   pclk  synchroniser/rst_n
   func  rst_n    asynchronous  u_core_reset_sync.stage1                           clk   reset/rst_n
   func  rst_n    asynchronous  u_core_reset_sync.stage2                           clk   reset/rst_n

The first try listed the ``synchroniser`` entry for the functional mode only, and the check then failed in ``shift`` on the synthesized netlist, where ``rst_n`` is timed against ``clk`` and the chains are not yet stitched; the entry now has no mode list.
