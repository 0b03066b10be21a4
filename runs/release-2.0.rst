Release 2.0
===========

Release 2.0 adds the second result group to the image of release 1.3 and
closes it again. Its RTL is that of ``38dd5ff``. Every result below comes
from one clone of that commit with an empty build folder, except
``.ci/run``, which ran on a clean clone of ``e829f96`` (``38dd5ff`` and a
run record) with an empty ``HOME``. The steps ran side by side on one
machine, with a load of 12 to 20::

   make -k full; make smoke; make fourstate
   make sim SIM_OPTIONS="--release --jobs 8 --known-failures tests/known_failures.txt"
   make sizes-compare BASE=26525d7
   make coverage TEST_OPTIONS="--jobs 3 --known-failures tests/known_failures.txt"
   make faults; make synth-twice
   make ooc UNIT=merge_engine; make ooc UNIT=time_base

These are the six steps of ``make -k release`` and the release checks
outside it, run as separate commands so that they could share the machine.

``clk_link`` is met on all four seeds, with every other clock, hold, the
crossing check and the RGMII budget, and ``ecppack`` packed seed 1.
The release-length set passes 125 of its 127 runs, and the two that fail
are the listed trigger spreads of release 1.3. Line coverage is 95.1 %,
and the smoke test, the four-state run, the planted faults, two syntheses
and ``.ci/run`` pass.

Full size
---------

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
     - 137.04, met (0.703 ns)
     - 70.70
     - 177.81
     - 592.77
     - 0.059 ns
     - Pass
     - Pass
     - 27 min
   * - 7
     - 126.86, met (0.117 ns)
     - 73.14
     - 182.35
     - 606.43
     - 0.059 ns
     - Pass
     - Pass
     - 33 min
   * - 19
     - 134.61, met (0.571 ns)
     - 69.09
     - 179.05
     - 637.76
     - 0.059 ns
     - Pass
     - Pass
     - 30 min
   * - 42
     - 130.36, met (0.329 ns)
     - 71.47
     - 181.36
     - 592.77
     - 0.059 ns
     - Pass
     - Pass
     - 39 min

The routing times are router1's own. The design uses 61,550
``TRELLIS_COMB`` (73 %), 49,235 flops and 70 block RAMs. The crossing
check passes with 8.73 to 9.15 ns of late slack in the ``link_to_sys``
class, 1.63 to 3.02 ns in the ``rst_link`` release class and 1.64 to 2.17
ns in the tick parity detector. The RGMII receive pins keep 0.58 ns of
setup and hold margin on every seed.

.. image:: release-2.0-placement.png
   :alt: Placement of seed 1, one colour per unit

Worst ``clk_link`` endpoints (``flow/setup_endpoints.py``)::

   seed 1   0.703  timing.origin_copy.q[28] -> timing.entering_result_ahead/DI
   seed 7   0.117  timing.ahead_slot_plus[4] -> timing.entering_result_ahead/DI
   seed 19  0.571  timing.tick[1] -> timing.tick[0]/DI
   seed 42  0.329  timing.scheduler.table_queue.read_index[4] -> timing.scheduler.table_first/DI

The time base's registered result flag is still the nearest class on two
seeds, and its origin compare missed seed 7 of ``d075010`` by 0.026 ns.

Inside ``parent_clocks`` the worst ``clk_link`` path has 1.248, 1.261,
0.860 and 0.756 ns of slack on seeds 1, 7, 19 and 42
(``setup_endpoints.py --within parent``). The cleaner count into the state
machine, release 1.3's seed-7 miss, does not appear. nextpnr cannot route
the unit alone: router1 stops on an assertion (``router1.cc:445``,
``it->second.pip != PipId()``) after the dedicated routing of the edge
clock from the PLL, and router2 cannot route the activity counter's global
clock arc, so this full-device figure stands in for an out-of-context one.

Runs before
-----------

.. list-table::
   :header-rows: 1

   * - RTL
     - ``clk_link`` seeds 1, 7, 19, 42 (MHz)
     - Worst class
   * - ``35e1b5b``
     - met, met, missed by 0.121 ns, missed by 0.450 ns
     - time base result flag; ``rst_link`` into the monitor crossings
   * - ``d075010``
     - 131.65, 124.60, 128.06, 128.70
     - time base origin compare into the result flag (-0.026 ns, seed 7)
   * - ``5887108``
     - 126.15, 124.60, 128.95, 127.02
     - the port's reset copy into the receiver's ``window_ready`` (-0.026
       ns, seed 7)
   * - ``38dd5ff``
     - 137.04, 126.86, 134.61, 130.36
     - time base result flag (0.117 ns, seed 7)

``d075010`` was the release candidate until ``two_hubs_group2`` and the
release-length ``group2_drift`` found two faults (``runs/two-hubs-group2.rst``).
Their fixes in ``5887108`` put a fifth term on ``window_ready``, which
cost seed 7, and ``38dd5ff`` moved it to the decision's early terms.

Units alone
-----------

``make ooc``, a third above each clock. The crate side's and the port
core's sources are the same in ``38dd5ff`` as in ``5887108``, where they
ran. The merge engine and the time base ran on the clean clone of
``38dd5ff`` and gave the figures of ``d075010`` to the hundredth, as their
sources are unchanged since.

.. list-table::
   :header-rows: 1

   * - Unit
     - Target (MHz)
     - Result (MHz)
     - RTL, seed
   * - ``merge_engine``
     - 83.3
     - 88.61, met
     - ``38dd5ff``, 1
   * - ``time_base``
     - 166.7
     - 176.80, met
     - ``38dd5ff``, 1
   * - ``link_port_core``
     - 166.7
     - 175.19, met
     - ``5887108``, 1
   * - ``upstream_receiver``
     - 166.7
     - 183.99, met
     - ``38dd5ff``, 1
   * - ``upstream_crate_side``
     - 166.7
     - 169.41 and 175.69, met
     - ``5887108``, 1 and 7

Hold is met in each. The crate side's worst path on seed 1 is the 8b/10b
encoder's balance test, 0.096 ns above its target.

Size of the merge engine
------------------------

``make sizes-compare BASE=26525d7`` synthesized both trees in one run with
the hierarchy kept. The merge engine takes 12,566 LUT equivalents against
release 1.3's 11,484, so 12,566 / 11,484 = 1.0942, inside the limit of
1.10 (12,632). It keeps 9 block RAMs and 704 distributed RAM LUTs; the
16-entry reorder RAM that held eight group-1 entries now holds both
groups. The growth is about 87 LUT equivalents per crate in the reorder
bank (a second window, valid bits and the group in the entry index) and
about 140 for the four group-2 counters. The whole hub is 58,538 LUT
equivalents with the hierarchy kept (release 1.3 56,643).

::

   Unit                                base LUTs       LUTs   ratio  base RAMs   RAMs  budget
   Crate link port                          3054       3132  1.0258          0      0
   Upstream port                            6013       6056  1.0072          0      0
   Time base and trigger sequencer          3199       3274  1.0234          8      8
   Alignment and merge engine              11484      12566  1.0942          9      9 1.10 met
   Frame history capture                    2233       2236  1.0013         48     48
   Ethernet host port                       2748       2763  1.0055          2      2
   Link monitor and calibration             4604       4641  1.0080          3      3
   Clocks, resets, loss detection            199        199  1.0000          0      0

Simulations and checks
----------------------

The release-length set (``make sim``) ran all 127 runs: 125 passed and 2
failed, and the ``clock_phase`` comparison of two runs passed, so the
runner reports 126 passed, 2 failed. The two failures are the listed
trigger spreads of seeds 43 and 44, with the figures of release 1.3 (2,034
and 2,126 ps across the crates, within 1,119 and 1,160 ps of the hub
instant):

::

   triggers/s43 FAIL sim 345 us wall 51.0 s failed errors=60 first: 345629234 ERROR trigger for bit 47352 fired across 2034 ps, over one bit
   triggers/s44 FAIL sim 345 us wall 52.6 s failed errors=60 first: 345629234 ERROR trigger for bit 47352 fired across 2126 ps, over one bit

Figures from the runs:

- ``resets``: 3,968 round-trip and one-way measurements over 8 seeds of
  40 resets, each within 2/16 bit of the cable and one value per link per
  seed.
- Forwarding latency: 520 ns at the sampling plane in every run that
  measures it, both groups. At the pins 521.70 to 522.79 ns, one value per
  run except in ``faults``, ``group2_faults``, ``group2_link_drop`` and
  one seed of ``group2_restart``, where a link retrains or a cable moves
  and the latest crate changes.
- ``group2_drift``: all six variants pass, each crate with 48 to 51
  pings over the 4,000 us of drift (23 to 26 before the ping fix).
- ``group2_full_rate``: one latency per group, 521.843 ns at the pins,
  over 33,112 group-2 frames.
- ``two_hubs_group2``: 1,608 to 1,610 result pairs back at each parent
  over 2,000 us, no upstream eye centre moved.
- ``two_hubs_relock``: ``UP_FRAME_ERRORS`` 0, no crate moved more than
  148 ps.

- ``triggers``: every crate fires on the trigger's bit and all on one
  ``clk_link`` tick, the worst crate 970 to 1,160 ps from the hub's
  instant.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Line coverage (``make coverage``)
     - 95.1 % of ``rtl/`` (4,541 of 4,774 lines) over the 43 CI runs, all
       passing
   * - Netlist smoke test (``make smoke``)
     - ``basic`` passes on the synthesized netlist
   * - Four-state run (``make fourstate``)
     - Pass, no unknown output pin after reset
   * - Planted faults (``make faults``)
     - 3 of 3 caught, the third in ``constraints/hub.lpf``
   * - Synthesis twice (``make synth-twice``)
     - Identical apart from source directories (466 modules, 105,111
       cells)
   * - ``.ci/run``, clean clone of ``e829f96``, empty ``HOME``
     - Passes in 1,683 s, with the release-length set and coverage on the
       same machine; its CI suite passes 43 of 43

Not run on this release: the Murphi models (``rumur`` is not installed on
this machine, and the models do not read the RTL), and the units alone on
seeds other than those named above. The top-level bench of the
release-length set was built with ``sim/verilator_big.mk``, which compiles
the test sequence without optimization and changes no simulated
behaviour.

