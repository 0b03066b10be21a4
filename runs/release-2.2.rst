Release 2.2
===========

Release 2.2 is release 2.1 with a reset copy of its own for the upstream
crate side (``runs/full-size-db99e94.rst``). Its RTL is that of
``db99e94``, and the clone was made from ``d917d9d``, which adds only
documents to it. Every result below comes from that one clone with an
empty build folder, run as separate commands side by side on one machine
with a load of 13 to 25::

   make -k full; make smoke; make fourstate; make faults; make synth-twice
   make sim SIM_OPTIONS="--release --jobs 8 --known-failures tests/known_failures.txt"
   make coverage TEST_OPTIONS="--jobs 3 --known-failures tests/known_failures.txt"
   make sizes-compare BASE=26525d7
   make ooc UNIT=<unit>; make ooc UNIT=<unit> SEED=7 BUILD=build/seed7

Every clock is met on all four seeds, hold too, and the crossing check,
the RGMII budget and packing pass on all four. The full-size figures are
those of the earlier ``db99e94`` run to the last digit, as the same
netlist and seeds should give.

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
     - Routing
   * - 1 (committed)
     - 135.01 (0.593 ns)
     - 76.32
     - 169.75
     - 641.85
     - 0.059 ns
     - 84 min
   * - 7
     - 132.36 (0.445 ns)
     - 74.18
     - 173.58
     - 652.32
     - 0.059 ns
     - 68 min
   * - 19
     - 136.54 (0.676 ns)
     - 78.86
     - 151.93
     - 639.80
     - 0.059 ns
     - 73 min
   * - 42
     - 137.12 (0.707 ns)
     - 70.97
     - 153.49
     - 594.53
     - 0.059 ns
     - 70 min

The routing times are router1's own, under a load of 15 to 25. The design
uses 61,732 ``TRELLIS_COMB`` (73 %), 49,301 flops and 70 block RAMs. The
crossing check passes on every seed, with 8.99 ns or more of late slack in
the ``link_to_sys`` class, 1.07 ns in the ``rst_link`` release class
(seed 7, ``link_hold`` into a gate copy) and 1.54 ns in the tick parity
detector. The RGMII receive pins keep 0.58 ns of setup and hold margin on
every seed, and ``ecppack`` packed seed 1.

.. image:: release-2.2-placement.png
   :alt: Placement of seed 1, one colour per unit

Worst ``clk_link`` endpoints, and the worst inside ``parent_clocks``
(``flow/setup_endpoints.py``, ``--within parent``)::

   seed 1   0.593  upstream.receiver.receiver.search_delay[1] -> upstream.crate_side.rx_time_q[47]/DI
   seed 7   0.445  timing.ahead_slot_plus[11] -> timing.entering_result_ahead/DI
   seed 19  0.676  timing.scheduler.register_queue.read_index[2] -> timing.scheduler.table_first/DI
   seed 42  0.707  upstream.receiver.receiver.frame_tick[2] -> upstream.receiver.window_second[14]/CE

   parent   0.628, 1.107, 1.317 and 1.119 ns on seeds 1, 7, 19 and 42

The parent clock block's state decode into ``nulled_flag``, which missed
seed 42 of release 2.1, is the second path of seed 1 here at 0.628 ns. No
structure in it was changed, so the class stays in the known issues.

Units alone
-----------

``make ooc`` on the release clone, each unit at a third above its clock,
seeds 1 and 7. Hold is met in each.

.. list-table::
   :header-rows: 1

   * - Unit
     - Target (MHz)
     - Seed 1 (MHz)
     - Seed 7 (MHz)
   * - ``link_port_core``
     - 166.7
     - 181.36
     - 176.58
   * - ``upstream_receiver``
     - 166.7
     - 178.16
     - 187.20
   * - ``upstream_crate_side``
     - 166.7
     - 177.30
     - 170.65
   * - ``time_base``
     - 166.7
     - 176.80
     - 190.37
   * - ``merge_engine``
     - 83.3
     - 88.61
     - 86.92

``parent_clocks`` has no figure alone, because nextpnr aborts routing it
(known issues); its own paths on the full device are given above.

Size
----

``make sizes-compare BASE=26525d7``, both trees in one run with the
hierarchy kept. The merge engine is 12,566 LUT equivalents against release
1.3's 11,484 (1.0942 times, 9 block RAMs in both), and the whole hub is
58,690::

   Unit                                base LUTs       LUTs   ratio  base RAMs   RAMs  budget
   Crate link port                          3054       3140  1.0283          0      0
   Upstream port                            6013       6169  1.0259          0      0
   Time base and trigger sequencer          3199       3274  1.0234          8      8
   Alignment and merge engine              11484      12566  1.0942          9      9 1.10 met
   Frame history capture                    2233       2236  1.0013         48     48
   Ethernet host port                       2748       2763  1.0055          2      2
   Link monitor and calibration             4604       4629  1.0054          3      3
   Clocks, resets, loss detection            199        194  0.9749          0      0

Simulations and checks
----------------------

The release-length set (``make sim``) ran all 131 runs of the clone,
the two 100 ns parent cable cases among them for the first time on a
release: 129 passed and the two listed trigger spreads failed with the
figures of releases 2.0 and 2.1, and the ``clock_phase`` comparison
passed, so the runner reports 130 passed, 2 failed::

   triggers/s43 FAIL sim 345 us wall 81.1 s failed errors=60 first: 345629234 ERROR trigger for bit 47352 fired across 2034 ps, over one bit
   triggers/s44 FAIL sim 345 us wall 87.9 s failed errors=60 first: 345629234 ERROR trigger for bit 47352 fired across 2126 ps, over one bit

Figures from the runs:

- ``resets``: 1,984 round-trip and one-way pairs over 8 seeds of 40
  resets, each within 2/16 bit of the cable and one value per link per
  seed.
- Forwarding latency: 520 ns at the sampling plane in every run that
  measures it (130 measurements, 97 of group 1 and 33 of group 2). At
  the pins 521.04 to 522.79 ns.
- ``group2_full_rate``: one latency per group, 521.843 ns at the pins,
  over 33,112 group-2 frames. ``full_rate``: one latency, 522.134 ns,
  over 17,448 frames.
- ``two_hubs_long_cable`` (seeds 411 and 412, a 100 ns parent cable
  drifting both ways): 318 align requests sent in each leg and none
  missed. ``two_hubs_slip_drift`` (seeds 436 and 437, the parent's data
  pair alone drifting out to 100 ns and back through eight eye changes):
  600 and 1,186 requests per leg, all answered.
- ``two_hubs`` passes all four seeds, ``two_hubs_relock`` both, and
  ``two_hubs_group2`` both.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Line coverage (``make coverage``)
     - 95.3 % of ``rtl/`` (4,578 of 4,804 lines) over the 45 CI runs, all
       passing
   * - Netlist smoke test (``make smoke``)
     - ``basic`` passes on the synthesized netlist
   * - Four-state run (``make fourstate``)
     - Pass, no unknown output pin after reset
   * - Planted faults (``make faults``)
     - 3 of 3 caught, the third in ``constraints/hub.lpf``
   * - Synthesis twice (``make synth-twice``)
     - Identical apart from source directories (469 modules, 105,312
       cells)
   * - ``.ci/run`` with an empty ``HOME``
     - Exit 0 in 2,072 s on a separate clean clone of ``d917d9d``, beside
       the last release-length runs (load 10 to 16), against the twenty
       minutes aimed at; 45 of 45 CI runs pass

Not run on this release: the Murphi models (``rumur`` is not installed on
this machine, and the models do not read the RTL) and the units alone on
seeds 19 and 42.
