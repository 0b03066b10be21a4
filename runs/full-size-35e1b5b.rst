Full-size run of 35e1b5b
========================

This is the first full-size run with the second result group: the merge
engine with both groups, the crate ports' group-2 frames and return-delay
rule, the time base's management slot and group-2 release, the registers,
history and monitor views, and the upstream port's group-2 result. It was
placed and routed from a clean clone with an empty build folder
(``make -k full``, four seeds side by side, on a machine that was running
simulations at the same time, so the routing times are longer than usual).

``clk_link`` is met on the committed seed and on seed 7, so the image
closes on this commit in the sense of the sign-off rule. Every other clock
and hold pass on all four seeds, the RGMII budget passes on all four, and
``ecppack`` packed seed 1. The crossing check failed on every seed on one
unclassified endpoint, the release crossing's new group bit (below).

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_link`` (125 MHz)
     - ``clk_sys`` (62.5)
     - ``rgmii_rxc`` (125)
     - ``clk_parent``
     - Hold, worst slack less 0.3 ns of assumed skew
     - RGMII budget
     - Routing
   * - 1 (committed)
     - 125.33, met (0.021 ns)
     - 68.10
     - 176.37
     - 594.53
     - 0.059 ns
     - Pass
     - 42 min
   * - 7
     - 128.97, met (0.246 ns)
     - 73.37
     - 167.95
     - 560.22
     - 0.059 ns
     - Pass
     - 40 min
   * - 19
     - 123.14, -0.121 ns
     - 72.99
     - 167.73
     - 639.80
     - 0.059 ns
     - Pass
     - 45 min
   * - 42
     - 118.34, -0.450 ns
     - 70.93
     - 179.63
     - 639.80
     - 0.059 ns
     - Pass
     - 42 min

The design uses 61,607 ``TRELLIS_COMB`` (73 %, 59,732 in release 1.3),
49,230 flops and 70 block RAMs, the same count as release 1.3.

.. image:: full-size-35e1b5b-placement.png
   :alt: Placement of seed 1, one colour per unit

Worst paths
-----------

From ``flow/setup_endpoints.py`` on each routed SDF (68,002 ``clk_link``
endpoints)::

   seed 1   0.021  upstream.receiver.receiver.frame_tick_TRELLIS_FF_Q_5/Q -> upstream.receiver.dividend[0]_TRELLIS_FF_Q_41/DI
   seed 7   0.246  upstream.receiver.receiver.frame_tick_TRELLIS_FF_Q_5/Q -> upstream.receiver.remainder[0]_TRELLIS_FF_Q_13/CE
   seed 19 -0.121  timing.ahead_slot_plus_TRELLIS_FF_Q_17/Q -> timing.entering_result_ahead_TRELLIS_FF_Q/DI
   seed 42 -0.450  clocks.g_link_reset[2].link_reset_copy.q_TRELLIS_FF_Q/Q -> monitor.g_link[0].crossing.stage_data_TRELLIS_FF_Q_17/CE
   seed 1   1.315  monitor.totals_link_TRELLIS_FF_Q/Q -> monitor.event_totals.write_difference_TRELLIS_FF_Q/DI   (clk_sys)

Seed 42's path is ``rst_link`` reaching the enable of a crossing's data
register: ``link_to_sys`` loaded its held and stage data only outside
reset, so one reset copy drove the enables of every wide crossing.
``7d3d808`` keeps the reset on the valid flags alone, whose data counts
only with its flag. Seed 19's is the time base's origin compare (40 bits)
into the registered result flag, a class that has stood near the top since
release 1.2. The upstream receiver's frame tick into its divider is the
class of seeds 1 and 7. ``clk_sys`` fell from about 80 MHz to 68 to 73 MHz,
still 1.3 ns or more above its clock; its worst path is in the link
monitor's totals, not in the merge engine.

The parent clock block's class of release 1.3 (``parent.cleaner_count``
into ``parent.state``, -0.004 ns on seed 7) is gone: ``f230f79`` sets the
flag as a flop. Inside ``parent_clocks`` the worst ``clk_link`` path now
has 1.115, 1.281, 1.026 and 0.615 ns of slack on seeds 1, 7, 19 and 42
(``setup_endpoints.py --within parent``), the state register into enables
of the search registers.

Crossing check
--------------

Every seed failed with one unclassified endpoint::

   clk_link -> clk_sys: release_crossing.stage_data_TRELLIS_FF_Q_1/Q -> merge.g_reorder[0].reorder.release_group_ahead_TRELLIS_FF_Q/M max 1.568 ns

The capture register of the release crossing's group bit kept no source
line and took its name from the net inside the reorder bank that it
drives, so neither the class's name pattern nor its source pattern found
it. ``7d3d808`` adds that name to the ``link_to_sys`` class. Run again on
this run's routed files with the new classes, the check passes on all four
seeds, with 8.740 to 9.211 ns of late slack and 3.902 ns of early slack in
the ``link_to_sys`` class and 2.520 to 2.952 ns in the ``rst_link``
release class.

Not checked in this run: the release-length set, coverage, the smoke and
four-state runs and planted faults, which belong to a release record.
