Release 2.1
===========

Release 2.1 is release 2.0 with the parent's align request taken from the
type symbol (review row F19, ``runs/align-request-type-symbol.rst``). Its
RTL is that of ``c84a1b7``. Every result below comes from one clone of that
commit with an empty build folder, run as separate commands side by side
on one machine with a load of 12 to 24::

   make -k full; make smoke; make fourstate
   make sim SIM_OPTIONS="--release --jobs 8 --known-failures tests/known_failures.txt"
   make sizes-compare BASE=26525d7
   make coverage TEST_OPTIONS="--jobs 3 --known-failures tests/known_failures.txt"
   make faults; make synth-twice

``clk_link`` is met on the committed seed 1 and on seed 19, and missed on
seeds 7 and 42 by 0.254 and 0.327 ns. Every other clock, hold, the
crossing check and the RGMII budget pass on all four seeds, and ``ecppack``
packed seed 1. The specification's bar, the committed seed and at least
one of three others, is met, but two seeds fewer than release 2.0.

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
     - 129.87, met (0.300 ns)
     - 69.57
     - 175.25
     - 606.43
     - 0.059 ns
     - Pass
     - Pass
     - 53 min
   * - 7
     - 121.15, missed (-0.254 ns)
     - 72.43
     - 168.15
     - 557.10
     - 0.059 ns
     - Pass
     - Pass
     - 53 min
   * - 19
     - 135.57, met (0.624 ns)
     - 71.80
     - 173.31
     - 639.80
     - 0.059 ns
     - Pass
     - Pass
     - 58 min
   * - 42
     - 120.09, missed (-0.327 ns)
     - 73.71
     - 169.29
     - 534.76
     - 0.059 ns
     - Pass
     - Pass
     - 49 min

The routing times are router1's own, under a load of 17 to 24 (27 to 39
minutes for release 2.0 under 12 to 20). The design uses 61,735
``TRELLIS_COMB`` (73 %), 49,298 flops and 70 block RAMs. The crossing
check passes with 8.91 ns or more of late slack in the ``link_to_sys``
class, 2.05 ns in the ``rst_link`` release class and 1.51 ns in the tick
parity detector. The RGMII receive pins keep 0.58 ns of setup and hold
margin on every seed.

.. image:: release-2.1-placement.png
   :alt: Placement of seed 1, one colour per unit

Worst ``clk_link`` endpoints (``flow/setup_endpoints.py``)::

   seed 1   0.300  parent.state[1] -> parent.step_count/LSR
   seed 7  -0.254  clocks.g_link_reset[4].link_reset_copy.q -> upstream.crate_side.transmitter.frame_tick/LSR
   seed 19  0.624  timing.scheduler.register_queue.read_index[2] -> timing.scheduler.table_first/DI
   seed 42 -0.327  parent.state[1] -> parent.nulled_flag/LSR

Both misses are in classes that stood near the top before. On seed 7 the
upstream port's reset copy reaches the crate side's transmitter 3.9 ns
away and passes three LUTs into the frame tick's ``LSR`` (the transmitter
is held while ``rx_up_q`` and ``seeded`` are low), 5 endpoints in the crate
side and 13 in the receive side's ``dividend`` miss. On seed 42 the parent
state machine's decode reaches ``nulled_flag``'s ``LSR`` through five LUTs
and 6.4 ns of routing, and on seed 1 the same decode into ``step_count``
sets the committed seed's margin. Inside ``parent_clocks`` the worst
``clk_link`` path has 0.300, 0.998, 1.203 and -0.327 ns of slack on seeds
1, 7, 19 and 42 (``setup_endpoints.py --within parent``), against 0.756
ns or more in release 2.0. The F19 logic itself is not on any seed's
list. No fix of these classes was tried on this release.

Units alone
-----------

``make ooc``, a third above each clock. The merge engine's and the time
base's sources are unchanged since ``38dd5ff``, so their release 2.0
figures stand and were not taken again.

.. list-table::
   :header-rows: 1

   * - Unit
     - Target (MHz)
     - Result (MHz)
     - RTL, seed
   * - ``upstream_crate_side``
     - 166.7
     - 177.30 and 170.65, met
     - ``0c95cee`` (the crate side of ``c84a1b7``), 1 and 7
   * - ``upstream_receiver``
     - 166.7
     - 178.16, met
     - ``4ddde93`` (the receive side of ``c84a1b7``), 1
   * - ``link_port_core``
     - 166.7
     - 181.36, met
     - ``c84a1b7``, 1
   * - ``merge_engine``
     - 83.3
     - 88.61, met
     - ``38dd5ff``, 1
   * - ``time_base``
     - 166.7
     - 176.80, met
     - ``38dd5ff``, 1

Hold is met in each.

Size
----

``make sizes-compare BASE=26525d7``, both trees in one run with the
hierarchy kept. The merge engine is unchanged from release 2.0 and comes
out at the same 12,566 LUT equivalents against release 1.3's 11,484
(1.0942 times, 9 block RAMs in both). The upstream port grew from 6,056 to
6,168 with the type symbol's pipeline and match, and the whole hub is
58,699 LUT equivalents (release 2.0 58,538)::

   Unit                                base LUTs       LUTs   ratio  base RAMs   RAMs  budget
   Crate link port                          3054       3140  1.0283          0      0
   Upstream port                            6013       6168  1.0258          0      0
   Time base and trigger sequencer          3199       3274  1.0234          8      8
   Alignment and merge engine              11484      12566  1.0942          9      9 1.10 met
   Frame history capture                    2233       2236  1.0013         48     48
   Ethernet host port                       2748       2763  1.0055          2      2
   Link monitor and calibration             4604       4629  1.0054          3      3
   Clocks, resets, loss detection            199        199  1.0000          0      0

Simulations and checks
----------------------

The release-length set (``make sim``) ran all 127 runs of ``c84a1b7``: 125
passed and the two listed trigger spreads failed with release 2.0's
figures, and the ``clock_phase`` comparison passed, so the runner reports
126 passed, 2 failed::

   triggers/s43 FAIL sim 345 us wall 69.6 s failed errors=60 first: 345629234 ERROR trigger for bit 47352 fired across 2034 ps, over one bit
   triggers/s44 FAIL sim 345 us wall 63.9 s failed errors=60 first: 345629234 ERROR trigger for bit 47352 fired across 2126 ps, over one bit

Figures from the runs:

- ``resets``: 1,984 round-trip and one-way pairs over 8 seeds of 40
  resets, each within 2/16 bit of the cable and one value per link per
  seed.
- Forwarding latency: 520 ns at the sampling plane in every run that
  measures it (130 measurements, both groups). At the pins 521.04 to
  522.79 ns, one value per run except where a cable moves or a link
  retrains (``drift``, the six ``group2_drift`` runs, ``faults``,
  ``group2_faults``, one seed each of ``group2_link_drop`` and
  ``group2_restart``). Release 2.0's record gave 521.70 ns as the lowest,
  without the drift runs.
- ``group2_drift``: 48 to 51 pings per crate over the drift, as in
  release 2.0.
- ``group2_full_rate``: one latency per group, 521.843 ns at the pins,
  over 33,112 group-2 frames. ``full_rate``: one latency over 17,448
  frames.
- ``two_hubs_group2``: 1,608 to 1,610 result pairs back at each parent
  over 2,000 us, no upstream eye centre moved.
- ``two_hubs_relock``: ``UP_FRAME_ERRORS`` 0, no crate moved more than
  148 ps. ``two_hubs`` passes all four seeds at 20 power cycles.
- ``triggers``: every crate fires on the trigger's bit and all on one
  ``clk_link`` tick, the worst crate 970 to 1,160 ps from the hub's
  instant.

The two 100 ns parent cable cases were added to the tree after
``c84a1b7`` and are not in that clone's set. ``two_hubs_long_cable`` ran
at release length afterwards on a clean clone of ``bf2cf2b``, whose RTL is
that of ``c84a1b7``: both seeds pass (630 and 643 s), with 318 align
requests sent in each leg, none missed and ``R`` from 180 to 196 and back.
``two_hubs_slip_drift`` ran at release length on ``0c95cee``, whose RTL is
also that of ``c84a1b7`` (``runs/two-hubs-long-cable.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Line coverage (``make coverage``)
     - 95.1 % of ``rtl/`` (4,571 of 4,804 lines) over the 43 CI runs, all
       passing
   * - Netlist smoke test (``make smoke``)
     - ``basic`` passes on the synthesized netlist
   * - Four-state run (``make fourstate``)
     - Pass, no unknown output pin after reset
   * - Planted faults (``make faults``)
     - 3 of 3 caught, the third in ``constraints/hub.lpf``
   * - Synthesis twice (``make synth-twice``)
     - Identical apart from source directories (466 modules, 105,298
       cells)

Not run on this release: the Murphi models (``rumur`` is not installed on
this machine, and the models do not read the RTL), the units alone on
seeds other than those named above, and any fix of the two ``clk_link``
classes that missed.
