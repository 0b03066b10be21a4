Release 1.1 (82996d6)
=====================

Release 1.1 is the RTL of ``82996d6``. Every result below comes from one
clone of that commit with an empty build folder, except where a later
check of the same routed seed is named. The steps ran side by side on one
machine, with a load of 10 to 20::

    make -k full
    make smoke; make fourstate; make faults; make sizes
    make coverage TEST_OPTIONS="--jobs 3 --known-failures tests/known_failures.txt"
    make sim SIM_OPTIONS="--release --jobs 6 --known-failures tests/known_failures.txt"

``clk_link`` is met on the committed seed and on seed 42 (126.98 and
125.33 MHz), with every other clock and hold. The release-length set
passes 88 of 90 runs, and the two that fail are the listed trigger spread
misses. Routing is much slower with the new floorplan: seed 1 took 86
minutes and seed 42 140, and seeds 7 and 19 had not routed when the record
was written (below). The crossing check fails on seed 1 by 0.002 ns, and
on both routed seeds on a flop that its class file did not name.

Changes since release 1.0
-------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - The upstream port and ``parent_clocks`` are held to the right
       region beside bank 2 (``flow/floorplan.py``)
     - Held to no region they spread over columns 23 to 126, and the
       receiver's eye change decision crossed 58 rows and back
   * - The time base's compares read a copy of ``epoch_origin`` of their
       own
     - The origin also feeds every port's time copy, and its flops sat 32
       to 65 tiles from the compares (-1.11 to -1.91 ns in the trial
       below)
   * - The parent block's stable-count decisions come from registered
       compares, with a flag for the one write in the tick before a
       decision (a null request)
     - ``stable_count`` into the step counter's ``LSR``, -0.78 ns in the
       trial
   * - ``parent_clocks``'s timer is 10 bits (the longest wait) instead of
       17
     - One compare level off the state machine's enables, whose state
       decode ran through nine LUTs (-0.54 ns in the trial)
   * - ``link_phase_valid`` is registered from the next count
     - Its compare sat in front of the release copies' routes (-0.43 ns)
   * - The upstream receiver's frame numbers have an adder each for the
       count and the two renumberings
     - The frame start entered a 40-bit carry chain (-0.52 ns)
   * - The host port makes its own three ``rst_rgmii_rx`` release flops
     - ``rgmii_rxc`` missed on seeds 1 and 42 of release 1.0 on one far
       reset flop
   * - The link monitor's word RAMs fold address bit 0 into bit 1
     - A crossing flop drove a write address straight and missed hold on
       seed 42 of release 1.0
   * - The upstream tracker's sample lag includes the slip stage
     - The cause of the ``two_hubs_relock`` frame errors
       (``runs/two-hubs-release-misses.rst``)
   * - ``two_hubs_drift`` keeps the parent cables within 100 ns
     - Seed 141 drifted them past the specified length

Each registered flag and the origin copy has a check in ``tb_clock_reset``
or ``tb_time_base`` that compares it with its direct form at every tick
where it is read, and each check was seen to fail on a planted stale
version. The narrowed timer was compared tick by tick with the block of
``499f56d`` (``sim/unit/equivalence/run.sh``, 11 runs, no mismatch).

Full size
---------

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_link`` (125 MHz)
     - ``clk_sys`` (62.5 MHz)
     - ``rgmii_rxc`` (125 MHz)
     - ``clk_parent``
     - Hold, worst slack less 0.3 ns of assumed skew
     - Crossing check
     - RGMII budget
   * - 1 (committed)
     - 126.98, met
     - 80.56
     - 156.59
     - 645.16
     - Met, 0.017 ns
     - Fail, see below
     - Pass
   * - 7
     - Not routed
     -
     -
     -
     -
     -
     -
   * - 19
     - Not routed
     -
     -
     -
     -
     -
     -
   * - 42
     - 125.33, met
     - 78.78
     - 151.01
     - 558.66
     - Met, 0.059 ns
     - Fail on the unnamed flop only, see below
     - Pass

Seed 1 routed in 85.6 minutes and seed 42 in 139.7. ``setup_endpoints.py``
finds no negative slack on ``clk_link`` in either SDF (66,771 endpoints).
On seed 1 the worst is the origin copy into ``entering_result_ahead``
(0.125 ns), then ``parent.state`` into the upstream FIFO's word register
(0.420 ns) and the origin copy into ``restart_match`` (0.505 ns). On seed
42 the worst is the origin copy into ``restart_match`` (0.021 ns), then
the upstream receiver's ``window_ready`` into ``change_up`` (0.515 ns).
Hold was read from each routed SDF and passes on every clock. The RGMII
budget gives 0.58 ns of setup and hold margin at the pins on both.
``ecppack`` packed seed 1. The design uses 59,766 ``TRELLIS_COMB`` (71 %),
47,974 flops and 70 block RAMs.

The crossing check fails on seed 1 in two ways. The ``rst_link`` release
class misses its one-tick bound by 0.002 ns at four release flops of
crate port 0, whose set comes from ``link_hold`` in ``clock_reset`` across
the die (the class takes 0.2 ns of setup, 0.5 ns of skew and 0.2 ns of
jitter, all assumed). It also found one unclassified path, ``rgmii_hold``
into ``clocks.rst_rgmii_rx_ahead``, the flop that now feeds the host
port's release flops, on both routed seeds. The class was widened in
``b7f1d5e`` (constraints only), and the check of the same routed seeds
with it leaves only the ``rst_link`` release miss on seed 1, while seed 42
passes (that class with 0.481 ns of slack). The same five RAMs on two
clocks were found and named on both.

Routing time
~~~~~~~~~~~~

Seeds 7 and 19 were still routing when the record was written, after
about 140 minutes with tens of thousands of overused wires that fell only
slowly (Not checked). The floorplan trial below showed the same: 54 to
85 minutes a seed, and seed 42 was stopped unrouted after 122 minutes with
33,396 overused wires, against about 40 minutes a seed in release 1.0. The
right region now holds 33,784 cells against 23,521 on the left.

Floorplan trial
~~~~~~~~~~~~~~~

Before the RTL changes above, the RTL of release 1.0 was placed and
routed with only the upstream port and ``parent_clocks`` held to the right
(``b8cf018`` with that floorplan change, not committed as such). The
upstream receiver class of release 1.0 was gone on every routed seed::

    seed   clk_link   worst class
    1      104.96     timing.epoch_origin -> timing.entering_result_ahead   -1.527
                      upstream.receiver frame_tick -> candidate (DI)        -0.515
    7      109.76     timing.epoch_origin -> timing.entering_result_ahead   -1.111
                      parent.stable_count -> parent.step_count (LSR)        -0.782
    19     100.88     timing.epoch_origin -> timing.entering_result_ahead   -1.913
                      parent.state -> parent.step_later (CE)                -0.540
                      clocks.phase_agreed -> g_port_reset[5] gate copy (M)  -0.431
    42     stopped unrouted after 122 minutes

On seed 19 the origin path spent 3.86 ns on its first hop, from the
``epoch_origin`` flop to the first LUT of the compare, and the parent
path ran through nine LUT levels of the state decode. Each class was taken
to the change in the table above. Release 1.0 reached 103.75 to 107.02
MHz, the trial 100.88 to 109.76 MHz, and release 1.1 126.98 and 125.33
MHz on seeds 1 and 42.

Simulation and checks
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Netlist smoke test (``make smoke``)
     - ``basic`` passes on the synthesized netlist
   * - Four-state run (``make fourstate``)
     - No unknown output pin after reset
   * - Planted faults (``make faults``)
     - 3 of 3 caught
   * - Line coverage (``make coverage``)
     - 94.9 % of ``rtl/`` (4,372 of 4,605 lines) over the 27 CI cases (29
       runs and the clock phase comparison), all of which passed
   * - Release-length set (``make sim``)
     - 90 runs: 88 pass, 2 listed misses (``triggers`` seeds 43 and 44)
   * - ``make sizes``
     - 56,629 LUT equivalents, 48,714 flops, 2,360 distributed RAM LUTs,
       70 block RAMs. A crate port is 3,053, the upstream port 6,042
   * - ``.ci/run``
     - Passes on a clean clone of ``16b354d`` (the release RTL with
       document changes) with an empty ``HOME``, in 878 s

Release-length results
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Result
   * - ``resets``
     - 8 seeds, 40 resets each, random cables up to 60 ns of skew and
       random crate clock phases
     - Pass. Every round trip and one-way delay within 2/16 bit of the
       cable (1,984 measurements), one value per link in every seed. One
       forwarding latency per seed, 521.732 to 522.076 ns at the pins, no
       spread over about 4,000 merged frames each
   * - ``triggers``
     - 4 seeds
     - Every crate fires on the trigger's bit and all on one ``clk_link``
       tick. The worst crate lies 974, 970, 1,119 and 1,160 ps from the
       hub's instant. Seeds 41 and 42 pass (spread 1,545 and 1,812 ps);
       seeds 43 and 44 spread 2,034 and 2,126 ps across the crates, over
       the one-bit spread figure and within the 2,500 ps that the rounding
       and measurement allow (specification, one-bit limit); listed misses
   * - ``basic``, ``full_rate``
     - 1 each
     - Pass. 521.721 ns (4,256 frames) and 522.134 ns (17,448 frames, 2,000
       epochs at the shortest epoch with 960 triggers), no spread, nothing
       dropped
   * - ``drift``
     - 1, six cables drifting in both directions
     - Pass. 7 or 8 eye changes on each drifting link, no frame error
   * - ``parent_drift``, ``parent_link``, ``parent_loss``
     - 2, 20 and 2 seeds
     - Pass. The upstream port follows 5 eye changes with one latency
       (521.772 and 521.926 ns)
   * - ``upstream_resets``
     - 4 seeds, 20 power cycles and ``clk_parent`` resets each
     - Pass. One latency per seed, 521.746 to 522.100 ns
   * - ``two_hubs``
     - 4 seeds, 20 power cycles each
     - Pass, 3,114 to 3,199 s each, run side by side
   * - ``two_hubs_drift``
     - 2 seeds
     - Pass. On seed 141 hub 0 followed 53 offset changes and 18 return
       delay changes from the parent
   * - ``two_hubs_relock``
     - 2 seeds, eight parent-clock losses each with a relock at a random
       phase
     - Pass. ``UP_FRAME_ERRORS`` stays 0 across every loss, and no crate
       moved more than 148 ps
   * - ``reset_state``, ``link_reset_state``, ``restart_flush``,
       ``origin_retrain``, ``slot_wrap``
     - 4, 4, 4, 1 and 1
     - Pass
   * - Every other case (``faults``, ``subscription``, ``reserved_slots``,
       ``parity_fault``, ``clock_phase``, ``history``, ``retrain_alone``,
       ``sequencer_blocked``, ``sequencer_slots``, ``mdio``)
     - 1 to 4 each
     - Pass (``parity_fault`` fails as it must)

Placement
---------

``runs/release-1.1-placement.png`` shows seed 1, one colour per unit. The
crate ports hold to their sides beside their banks, the merge engine,
history, monitor and time base fill the middle, and the upstream port and
clock block (one colour) now sit in the upper right beside bank 2.

Not checked
-----------

Seeds 7 and 19 did not route in the time available and were stopped
after 161 and 164 minutes of routing, with 46,017 and 21,665 overused
wires, so their clocks, hold, crossing and budget checks did not run. Seed 42 finished while
``make -k full`` was still waiting on them, so its hold, crossing and
budget checks were run by hand with the Makefile's commands, as was the
check of both routed seeds with ``b7f1d5e``'s class file. The hold and
crossing figures rest on the assumed skew, setup and jitter that the
checks print, and the RGMII margins on assumed device figures. Nothing
here was run on a device.
