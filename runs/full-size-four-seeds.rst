Full-size run on four seeds
===========================

``make -k full`` on commit ``1e8b911``: synthesis with ``-nowidelut``, then
nextpnr-ecp5 0.11 with the static placer and router2 (3 threads each) on
seeds 1, 7, 19 and 42 side by side, the timing check, ``ecppack``, the
crossing check and the placement map. The design differs from ``2ca09bf``
(runs H1 and H2 of First routed full-size runs) by the reset copies, the
relaxed status snapshot and the Icarus-safe rewrites. Every seed routed.
The annealing refinement took 327 to 503 s and router2 406 to 605 s per
seed.

.. list-table:: Routed maximum frequency, MHz
   :header-rows: 1

   * - Clock (target)
     - Seed 1
     - Seed 7
     - Seed 19
     - Seed 42
     - ``2ca09bf``, seeds 1 and 7
   * - ``clk_link`` (125)
     - 81.12
     - 89.05
     - 85.82
     - 85.35
     - 68.95, 79.58
   * - ``clk_sys`` (62.5)
     - 59.17
     - 61.57
     - 65.10
     - 58.70
     - 63.93, 64.09
   * - ``rgmii_rxc`` (125)
     - 153.52
     - 177.71
     - 163.29
     - 159.82
     - 140.39, 179.02

``clk_link`` gained 10 to 20 % once ``rst_link`` was copied per load group,
and no reset path is critical any more. ``clk_sys`` passes on seed 19 only.
No seed meets ``clk_link``. ``ecppack`` packed seed 1's configuration.
Utilization after packing: 52,747 LUT sites (63 %), 40,548 flops (48 %),
453 distributed-RAM cells and 11 block RAMs.

Worst paths
-----------

::

   seed 1, clk_link: 12.33 ns (1.34 logic, 10.99 routing)
     from g_crate[5].port.core.tracker.tap at (96, 9)
     to   g_crate[5].port.core.tracker.scan_bits at (71, 19)
     hop 4.13 ns (97, 11) -> (41, 39) ...tracker.goal_above$CCU2_COMB1 -> ...tracker.goal_above
     hop 5.94 ns (41, 39) -> (71, 19) ...tracker.goal_above -> ...tracker.scan_bits
   seed 7, clk_link: 11.23 ns, g_crate[6] tracker, goal_adjacent routed
     from (122, 63) out to (48, 72) and back to (116, 68)
   seed 1, clk_sys: 16.90 ns (2.82 logic, 14.08 routing)
     from merge.result_epoch_a[1] at (95, 28)
     to   merge.g_reorder[4].reorder.valid at (92, 61)

On every seed the ``clk_link`` limit is inside one crate port's eye
tracker, whose cells are spread far from the rest of the port. Counting
the cells of each port more than 30 tiles (Manhattan) from the port's
median position on seed 1 gives 311 to 1,299 per port, and the tracker
holds 177 to 982 of them. The placement map shows why: the ports are not
beside their pins. The merge engine (grey) fills the left edge where
ports 2 and 3 have their pins, and those two ports sit in the middle of
the die. A port connects to its pins through only a handful of nets and to
the middle through about 400, so nothing holds it at the edge, and the
tracker, which is joined to the rest of the port by few signals, is pulled
apart between the two.

The ``clk_sys`` limit is the merge engine's result classification: a 40-bit
epoch subtraction in every reorder bank, fed from registers up to 36 tiles
away, then the accept logic and the bank's valid flags.

Crossings
---------

``scripts/check_crossings.py`` found 1,182 ``clk_link`` to ``clk_sys``
endpoints, all inside the window (worst setup slack 0.744 ns), and 1,387
``clk_sys`` to ``clk_link`` endpoints, of which 143 fail:

::

   merge.merged_mask_TRELLIS_FF_Q_7/Q -> g_merged_crossing[5].crossing.data_link.../M
       setup slack -2.837 ns
   clocks.gear_reset_TRELLIS_FF_Q/Q -> crate_fclk[4]$tr_io$IOL/LSR
       setup slack -2.692 ns

The merged frame's header (mask and epoch) is the same for all eight
crates. With the crossing split per crate in ``2ca09bf``, each header flop
in ``clk_sys`` now feeds eight capture flops across the middle of the die,
which cannot all sit within the window. The gearbox reset is released
while the edge clocks are stopped, so its timing against ``clk_link`` does
not matter, but the check has no exception for it yet and counts it.

What was not checked
--------------------

nextpnr 0.11 prints no hold analysis for this device. ``scripts/check_hold.py``
was written after this run and run on its four routed SDFs. Seeds 1, 7 and
19 pass (seed 1: 83,542 endpoints, worst slack 0.263 ns). Seed 42 fails on
one path, ``clocks.parent_divider`` to itself, by 0.060 ns. The parent
clock's divider ran on fabric clock routing with 0.71 ns of skew, and
``3e9c067`` puts it on a global buffer. The placement map of seed 1 is
``full-size-four-seeds-placement.png``.

Next
----

- Cross the merged header once and the payloads per crate.
- Give every path between a port and the middle its own register copy on
  the way, so that a port's pull toward the middle is split and its pins
  hold it at the edge (under test in the run after this one).
- In the reorder banks, form both late differences from flops and let the
  release strobe choose between their signs, and read the bank entry
  every cycle instead of enabling it with the release strobe.
