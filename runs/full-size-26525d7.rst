Full-size run of 26525d7
========================

This run placed and routed ``26525d7`` from a clean clone with an empty
build folder (``make -k full``, four seeds side by side). Against release
1.2 it changes only the upstream receiver: the reset enters the window
decisions after ``late_gate`` instead of in their early terms, and the
window marks and ``change_up`` load in processes of their own.
``sim/unit/equivalence/formal_receiver.sh`` proves the receiver equal to
that of ``32ba2ca``.

With the simulations below, all from the same clean clone, this run is
release 1.3. ``clk_link`` is met on the committed seed and on seeds 19 and
42, and misses by 0.004 ns on seed 7. Every other clock, hold, the crossing check
and the RGMII budget pass on all four seeds.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_link`` (125 MHz)
     - ``clk_sys`` (62.5)
     - ``rgmii_rxc`` (125)
     - ``clk_parent``
     - Hold, worst slack less 0.3 ns of assumed skew
     - Crossing check
     - RGMII budget
     - Routing
   * - 1 (committed)
     - 125.74, met (0.047 ns)
     - 80.15
     - 181.03
     - 678.89
     - 0.059 ns
     - Pass
     - Pass
     - 19.3 min
   * - 7
     - 124.94, -0.004 ns
     - 79.57
     - 169.72
     - 557.10
     - 0.059 ns
     - Pass
     - Pass
     - 19.7 min
   * - 19
     - 132.54, met (0.455 ns)
     - 79.90
     - 171.82
     - 678.89
     - 0.059 ns
     - Pass
     - Pass
     - 21.1 min
   * - 42
     - 131.48, met (0.394 ns)
     - 80.93
     - 187.20
     - 623.83
     - 0.059 ns
     - Pass
     - Pass
     - 16.1 min

The design uses 59,732 ``TRELLIS_COMB`` (71 %) and 48,024 flops.
``ecppack`` packed seed 1. The ``rst_link`` release class passes with
1.93 to 2.73 ns of slack.

.. image:: full-size-26525d7-placement.png
   :alt: Placement of seed 1, one colour per unit

Worst ``clk_link`` paths
------------------------

From ``flow/setup_endpoints.py`` on each routed SDF (66,811 endpoints):

.. list-table::
   :header-rows: 1

   * - Seed
     - Worst paths
   * - 1
     - The eye tracker's ``centre`` into ``change_up`` (CE, 0.047); the
       scheduler's ``read_index`` into ``table_first`` (0.512)
   * - 7
     - ``parent.cleaner_count`` into ``parent.state`` (-0.004, the only
       negative endpoint); the scheduler's ``read_index`` into
       ``table_first`` (0.456)
   * - 19
     - The time base's ``ahead_slot_plus`` into ``entering_result_ahead``
       (0.455); ``read_index`` into ``table_first`` (0.456)
   * - 42
     - Crate 3's core state into its report status (0.394)

The reset class of release 1.2 is gone from every seed. The upstream
reset copy now shows only at 0.52 ns and more on seed 1. Seed 7's miss
is the parent block's state machine, whose enables and next state have
shown in the near-critical list since release 1.0 (0.08 to 0.15 ns of
slack on seeds 7 and 42 of ``32ba2ca``).

Seed 19's hold miss of release 1.2 (a ``clk_sys`` flop straight into a
reorder RAM's write address) did not recur here, so that path depends on
placement and is still not fixed.

Simulation and checks
---------------------

These ran on the same clone after place and route, except ``.ci/run``,
which ran on a clean clone of ``b63a76b`` (this RTL with its record) with
an empty ``HOME``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``.ci/run``
     - Passes, 817 s
   * - Netlist smoke test (``make smoke``)
     - ``basic`` passes on the synthesized netlist
   * - Four-state run (``make fourstate``)
     - No unknown output pin after reset
   * - Planted faults (``make faults``)
     - 3 of 3 caught
   * - Line coverage (``make coverage``)
     - 95.0 % of ``rtl/`` (4,385 of 4,618 lines) over the 30 CI runs, all
       of which passed
   * - ``make sizes``
     - 56,643 LUT equivalents, 48,764 flops, 70 block RAMs. A crate port
       is 3,054, the upstream port 6,013
   * - Release-length set (``make sim``)
     - 90 runs: 88 pass, 2 listed misses (``triggers`` seeds 43 and 44,
       2,034 and 2,126 ps of spread, as in release 1.2)
