First routed full-size runs
===========================

These runs followed the five unrouted attempts of the first series (First
full-size place and route). They used nextpnr-ecp5 0.11 on the
LFE5U-85F-8BG756C (``--85k --package CABGA756 --speed 8``), the committed
LPF and the static placer, with no allow-fail or allow-unconstrained
option. They were started by hand with ``flow/synth.tcl`` and the same
nextpnr options as the make targets, but without the SDF and clock-map
outputs, so the crossing check was not run on them.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Placement estimate, ``clk_link`` / ``clk_sys`` (target 125 / 62.5 MHz)
     - Routing
     - What it showed
   * - F
     - ``83fe05f``, HeAP with ``--placer-heap-beta 0.6``
     - Not reached in the log before routing
     - router1 had 204,231 of 232,000 arcs left after 500 s. Stopped
     - Spreading the placement did not help. HeAP took 1,261 s and its
       annealing another 744 s
   * - G
     - ``83fe05f`` with ``-nowidelut`` and a plain 64-to-1 multiplexer in the
       crossbar
     - 64.6 / 59.0 MHz
     - router1 reached 35,080 arcs left after 2,241 s and then stalled (73 s
       per 1,000 iterations). router2 fell to 5,858 overused wires at
       iteration 12, then rose to 8,649 at iteration 21. Both stopped
     - Legalisation moved cells far less (HPWL delta 81,526 against 201,886
       in run E), but the middle of the die was still too full. The router2
       map named the nets below
   * - H1
     - ``2ca09bf``, seed 1
     - 55.6 / 67.3 MHz
     - router2 (4 threads) converged at iteration 123 in 578 s, 26 minutes in
       all
     - Routed: ``clk_link`` 68.95 MHz, ``clk_sys`` 63.93 MHz,
       ``rgmii_rxc`` 140.39 MHz
   * - H2
     - ``2ca09bf``, seed 7
     - 73.8 / 61.0 MHz
     - router2 (3 threads) converged at iteration 87 in 449 s, 21 minutes in
       all
     - Routed: ``clk_link`` 79.58 MHz, ``clk_sys`` 64.09 MHz,
       ``rgmii_rxc`` 179.02 MHz. ``ecppack`` packed its configuration

The most congested nets of run G at router2's iteration 21, with the
number of overused wires on each:

::

   registers.snapshot_request_LUT4_D_Z          171
   rst_sys                                      127
   registers.snapshot_read                      118
   (register read multiplexer, five nets)    81 to 97
   g_result_crossing[0].crossing.tick_parity... 87
   host.executor.reg_addr_LUT4_D_Z[2]            84
   merge.reg_unmapped_LUT4_A_Z...                80

Most of them belong to the link status snapshots in ``hub_regs``. Every
port sent its whole status (213 bits) to the middle of the die, where two
enables drove 1,700 holding and snapshot flops each and a multiplexer chose
one of 112 words. The crossbar select lines and the crossings' shared tick
parity came next. Commit ``2ca09bf`` therefore streams each port's status
as one 32-bit word every two ticks into a 16-word memory per link, gives
every crossbar group its own copy of its select bits and every crossing its
own copy of the tick parity, and keeps ``-nowidelut``. That removed about
2,900 flops and let router2 converge on both seeds.

Utilization of ``2ca09bf`` after packing: 52,739 of 83,640 LUT sites
(63 %), 40,520 flops (48 %), 453 distributed-RAM cells, 11 of 208 block
RAMs, 51 I/O, 3 global buffers. The edge clocks were placed as in run E
(``eclk_left`` on ECLK0 of banks 7 and 6, the bridged ``eclk_right`` on
ECLK1 of banks 2 and 3), and the router found dedicated routes for both
edge clocks, the bridge input and the PLL output.

Worst paths
-----------

From ``flow/critical_paths.py`` on the routed reports:

::

   H2 clk_link: 12.57 ns (1.66 logic, 10.91 routing)
     from clocks.rst_link at (25, 72)
     to   g_crate[4].port.core.status at (102, 12), span 137 tiles
     hop 7.59 ns (25, 72) -> (103, 12) clocks.rst_link -> g_crate[4].port.core.state
   H1 clk_link: 14.50 ns (0.76 logic, 13.75 routing)
     from clocks.rst_link at (14, 81)
     to   g_crate[5].port.core.tracker.scan_bits at (83, 30), span 120 tiles
   H2 clk_sys: 15.60 ns (2.88 logic, 12.73 routing)
     from merge.result_epoch_a[0] at (29, 53)
     to   merge.g_reorder[1].reorder.valid at (93, 57), span 68 tiles

On both seeds ``clk_link`` is limited by ``rst_link``, one flop in the clock
and reset block that reaches every port across the die. ``clk_sys`` meets
its target with 0.3 ns to spare, on a path from the merge engine's input
register to a reorder bank 38 to 68 tiles away.

The next run gives each port and each group of crossings its own copy of
the second ``rst_link`` flop, and every ``clk_sys`` group its own copy of
``rst_sys``.

Not run on these designs: the crossing-delay check and seeds other than 1
and 7. The nextpnr 0.11 log has no hold analysis for this device, so hold
was not checked. The placement of run H2
is shown in ``full-size-routed-placement.png``.
