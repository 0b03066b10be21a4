Release 1.0 (9e4d654)
=====================

Release 1.0 is the RTL of ``9e4d654``. Every result below comes from one
clone of that commit with an empty build folder. The clone later took
``0ccdf2e``, which changes only the ``smoke`` target of the Makefile (the
netlist run reads Verilog, so the target now writes it from the JSON
first), before ``make smoke`` ran. The steps ran side by side on one
machine, with a load of 10 to 20::

    make -k full
    make sizes
    make smoke; make fourstate; make faults
    make coverage TEST_OPTIONS="--jobs 3 --known-failures tests/known_failures.txt"
    make sim SIM_OPTIONS="--release --jobs 8 --known-failures tests/known_failures.txt"

``clk_link`` is not met on any seed, and ``rgmii_rxc`` and hold each miss
on some seeds. Everything else that the release asks for passes, apart
from the listed release-length misses below.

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
     - 105.71, fail
     - 80.46
     - 107.02, fail
     - 457.88
     - Met, 0.058 ns
     - Pass
     - Pass
   * - 7
     - 106.92, fail
     - 76.25
     - 172.74
     - 439.75
     - Met, 0.059 ns
     - Pass
     - Pass
   * - 19
     - 103.75, fail
     - 78.74
     - 166.56
     - 417.54
     - Met, 0.059 ns
     - Pass
     - Pass
   * - 42
     - 107.02, fail
     - 80.30
     - 119.23, fail
     - 402.74
     - Fail, -0.042 ns at 4 endpoints
     - Pass
     - Pass

Hold was read from each routed SDF (98,819 endpoints). The crossing check
found the same five RAMs on two clocks on every seed, each named by its
class. The RGMII budget gives 0.58 ns of setup and hold margin on every
seed, from the interface figures of the specification (the device's
figures assumed). ``ecppack`` packed seed 1. The design uses 59,490
``TRELLIS_COMB`` (71 %), 47,908 flops and 70 block RAMs.

``make sizes`` (hierarchy kept) gives 56,522 LUT equivalents, 48,647
flops, 2,360 distributed RAM LUTs and 70 block RAMs. A crate port is
3,063, the upstream port 5,923, the time base and sequencer 3,101, the
merge engine 11,462, the history 2,234, the host port 2,732, the link
monitor 4,623 and the clock block 186.

Setup on ``clk_link``
~~~~~~~~~~~~~~~~~~~~~

The run of ``84a01a3`` had met ``clk_link`` on seeds 7 and 42 and missed by
0.057 and 0.100 ns on seeds 1 and 19, all in the upstream crate side's
transmitter. Since then the unit timing changes (time base, upstream
receiver, upstream crate side), the restart and re-null logic of the
clock block and the new review fixes have landed. The worst class is now
the upstream receiver's eye change decision on every seed::

    seed 1   -1.460  upstream.receiver.tracker.centre -> upstream.receiver.change_pending (DI)
    seed 7   -1.353  (same class), parent.clock_seen -> parent.timer -0.448
    seed 19  -1.639  (same class), parent.state -> parent.step_count (LSR) -0.282
    seed 42  -1.344  (same class), parent.state -> parent.step_count (LSR) -0.900

On seed 7 the path has 1.48 ns of logic and 7.88 ns of routing, of which
two nets cross 58 rows of the die and back::

    routing 3.14  upstream.receiver.centre_high (117,89) -> (111,31)
    routing 2.69  tracker.change_needed ...      (111,31) -> (111,87)

The upstream port and the parent clock block are held to no region, and
their 10,197 cells spread over columns 23 to 126 and every row of the die
(``placement.txt``), while each crate port sits beside its bank. Out of
context the upstream receiver meets 183 MHz, so the cause is the
placement, not the logic depth. The next attempt gives the upstream port
and ``parent_clocks`` a region beside bank 2, as the crate ports have, and
takes the clock block's state decisions off its timer and step counter.

``rgmii_rxc`` misses on seeds 1 and 42 on the receive reset: the single
``rst_rgmii_rx`` flop in ``clock_reset`` at (24, 62) drives the frame
parser at (97, 5) through 5.72 ns of route and four LUT levels, because
the clock block is not held either. The hold miss on seed 42 is a
``clk_sys`` flop of the link monitor's status crossing into the write
address of a distributed RAM of the monitor, 0.258 ns before the assumed
skew is taken off.

Simulation and checks
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Netlist smoke test (``make smoke``)
     - ``basic`` passes on the synthesized netlist
   * - Four-state run (``make fourstate``)
     - No unknown output pin in 20 us after reset
   * - Planted faults (``make faults``)
     - 3 of 3 caught
   * - Line coverage (``make coverage``)
     - 95.0 % of ``rtl/`` (4,365 of 4,596 lines) over the 28 CI cases (29 runs), all
       of which passed
   * - Release-length set (``make sim``)
     - 90 runs: 85 pass, 4 listed misses (``triggers`` seeds 43 and 44,
       ``two_hubs_relock`` seeds 191 and 192) and one new miss
       (``two_hubs_drift`` seed 141)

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
     - Pass. Every link's round trip and one-way delay within 2/16 bit of
       the cable on every measurement (31 per link and seed), and one value
       per link in every seed. One forwarding latency per seed, 521.732 to
       522.076 ns at the pins, no spread over about 4,000 merged frames
   * - ``triggers``
     - 4 seeds
     - Every crate fires on the trigger's bit and all on one ``clk_link``
       tick. The worst crate lies 974, 970, 1,119 and 1,160 ps from the
       hub's instant. Seeds 41 and 42 pass; seeds 43 and 44 spread 2,034
       and 2,126 ps across the crates, over the one-bit spread figure and
       within the 2,500 ps that the rounding and measurement allow
       (specification, one-bit limit); listed misses
   * - ``basic``, ``full_rate``
     - 1 each
     - Pass. 521.721 ns (4,256 frames) and 522.134 ns (17,448 frames, 2,000
       epochs at the shortest epoch with 960 triggers), no spread, nothing
       dropped
   * - ``drift``
     - 1, every pair of six cables drifting in both directions
     - Pass. 7 or 8 eye changes on each drifting link, no frame error, the
       one-way delay kept within its limit
   * - ``parent_drift``, ``parent_link``, ``parent_loss``
     - 2, 20 and 2 seeds
     - Pass. The upstream port follows 5 eye changes with one latency
       (521.772 and 521.926 ns)
   * - ``upstream_resets``
     - 4 seeds, 20 power cycles and ``clk_parent`` resets each
     - Pass, seed 103 included. One latency per seed, 521.746 to
       522.100 ns
   * - ``two_hubs``
     - 4 seeds, 20 power cycles each
     - Pass, 2,897 to 3,016 s each, run side by side
   * - ``two_hubs_drift``
     - 2 seeds
     - Seed 142 passes. Seed 141 fails: the parent model reports a child
       frame of type 0x44 where it had requested an align frame, 1.53 ms
       into the run; not traced
   * - ``two_hubs_relock``
     - 2 seeds, eight parent-clock losses each with a relock at a random
       phase
     - The crates of both hubs stay within their share across every loss,
       but ``UP_FRAME_ERRORS`` reads 2 and 3 at the end, growing after the
       2 us losses; listed misses, cause not traced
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

``runs/release-1.0-placement.png`` shows seed 1, one colour per unit. The
crate ports hold to their sides beside their banks and the merge engine,
history, monitor and time base fill the middle. The upstream port and
clock block (one colour) are spread across the right half and into the
left.

Not checked
-----------

The hold and crossing figures rest on the assumed skew, setup and jitter
that the checks print, and the RGMII margins on assumed device figures.
``.ci/run`` was not run by hand on this commit. Nothing here was run on
a device.
