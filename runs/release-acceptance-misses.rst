Release-length misses of the acceptance set
============================================

The release-length run of ``b0da7a2`` and the power-cycle record after it
left five cases open: ``drift``, ``triggers`` seeds 43 and 44,
``upstream_resets`` seed 103, ``two_hubs`` (never finished) and
``two_hubs_drift``. We ran each again on ``a84859d`` (the RTL of
``8e625f2``) and then on the changes below, and added ``two_hubs_relock``.
All runs shared the machine with place-and-route and other simulations, so
the wall times below are those of a loaded machine (load 14 to 21 on 15
cores).

Drift
-----

The testbench drifted only the return pair of each cable. The hub measures
the round trip and takes the one-way delay as ``(RTT + A) / 2`` with the
host's asymmetry ``A`` held constant, so a return pair that grows by 8 ns
alone moves ``ONE_WAY``, and every sync frame, by 4 ns. The round trips
followed the cables within a sixteenth or two, and the sync frames carried
exactly the one-way delay that the specification gives for them::

   2492116000 ERROR crate 3: sync time is 34 bits after its slot, cable is 64843 ps (32 bits)
   DELAY crate 3 round_trip 1107 expected 1110 one_way 549 expected 518 return_delay 210 eye 445012
   DELAY crate 1 round_trip 427 expected 421 one_way 213 expected 243 return_delay 252 eye 445048

The nine errors fell on crates 0, 1, 3, 6 and 7, all of them drifting
links. A port sends a sync only when its rounded one-way delay changes or
after an eye change, which is why there were so few. The round trips
after four eye changes per link still matched the cables, and the port
holds its periodic ping while a return-delay change is pending and the
reverse, so no sync came from a round trip measured across a change. The
test
itself had switched its ``ONE_WAY`` check off after the drift for the same
reason, so it held the sync frames to a figure that it no longer expected
of the register they come from.

A warming cable drifts in all three pairs. The testbench now drifts the
forwarded clock, the data toward the crate and the return pair of a crate
alike, lengthening crates 0, 3 and 6 and shortening 1, 4 and 7, and keeps
the ``ONE_WAY`` check on after the drift. The receiver sees the drift
twice, so the rate per pair is 2 ps/us in CI as at a release (4 ps/us at
the receiver, as before). The specification's section on the round trip
now says that a drift of one pair alone is an asymmetry change.

Triggers
--------

Each crate's sync rounds its one-way delay to the nearest bit, so the
rounding alone can put one crate 1000 ps early and another 1000 ps late.
With the one-way measurement's 250 ps each, two crates can fire 2500 ps
apart while each stays within its bit. The specification now gives the
limit per crate, writes this sum into its section on the one-bit limit and
reads the customer's "on the same tick" as fire instants less than one
8 ns tick apart. The testbench checks the tick, the per-crate bit and the
one-bit spread separately and reports the widest spread.
``+plant=tick`` fails the tick check at CI length::

   188989234 ERROR trigger for bit 47352 fired across 1545 ps, not on one tick

Seeds 43 and 44 still fire over one bit, so they stay listed misses of the
spread figure, with each crate inside its limit and every trigger on one
tick.

.. list-table::
   :header-rows: 1

   * - Seed
     - Worst crate against the instant (ps)
     - Widest spread (ps)
     - Result
   * - 41
     - 974
     - 1,545
     - Pass
   * - 42
     - 970
     - 1,812
     - Pass
   * - 43
     - 1,119
     - 2,034
     - Spread over one bit on every trigger (listed)
   * - 44
     - 1,160
     - 2,126
     - Spread over one bit on every trigger (listed)

Truncated frame after a power cycle
-----------------------------------

``upstream_resets`` seed 103 passes at release length on ``a84859d``
(10,004 us, 1,203 s). The truncated frame of the earlier record came from
the RTL of ``68d1202``, so we rebuilt that RTL with today's testbench and
a probe on the port outputs. It failed at the same instant as before::

   3664890001 INFO power cycle 8 of 20
   3751560000 ERROR crate 7: hub sent a frame that does not decode (flags 21)

``rst_link`` and every copy of it were released on one edge, and all eight
ports saw the same slot tick. The transmit pipeline fills three ticks ahead
of the pins, so slot 0 after a reset goes out without its comma and type,
as the specification allows. Its remaining code groups were all taken at
negative disparity, because the running disparity waits for the first
comma. On crate 7 the two CRC groups of that partial frame joined across a
group boundary into ``0011111010``, a comma, 28 ns before slot 1. Seen at
the pin (time after the hub's time origin, in ns, and the bit from there)::

   290:0 292:0 294:0 296:1 298:1 300:1 302:1 304:1 306:0 308:1 310:0

The line monitor, waiting for its first comma after the reset, took it for
the start of a frame, and the real comma of slot 1 cut that frame after
14 bits. A crate receiver would have done the same. The probe shows the
same transmit words on all eight ports up to slot tick 33, and only the
CRC groups after it differ, so whether a comma forms depends on each
port's CRC state. That is why only one port after one of the twenty power
cycles showed it. On ``a84859d`` the release comes one
tick later (the three-flop reset chain of ``aaa2d7c``), the partial frame
differs, and the pattern did not form on this seed, but the mechanism is
unchanged.

The fix is in ``link_transmitter``. Until the first comma after a reset the
encoder's code groups are replaced by zeros, so every crate output stays
low through slot 0 and no comma can appear before slot 1. The receivers
see a quiet line and take their disparity afresh from the comma of slot 1,
as before. The specification's entry for the ``clk_link`` reset now says
so. The ``68d1202`` RTL with this change alone runs past power cycle 8
with no error and with crate 7 low until the comma of slot 1 (to 4.5 ms,
where we stopped it), and ``a84859d`` with the change passes the whole
seed at release length (10,004 us, 1,114 s, turnaround error -246 to
-31 ps, crates within 797 ps of the parent's instant).

Two hubs at release length
--------------------------

``two_hubs`` at release length is 20 power cycles. Every start under a
parent waits for 65,536 ticks (524 us) of stable parent phase, so a power
cycle costs about 730 us of simulated time and the whole run about
15.5 ms. On this machine ``tb_two_hubs`` runs at 4 to 5.5 us/s, so a seed
takes about an hour whatever else is done, and the earlier attempt, which
ran the seeds one after another, would have needed four. We profiled the
CI length of seed 131 with ``perf`` (25 s of samples during start-up):

.. list-table::
   :header-rows: 1

   * - Where the time goes
     - Share
   * - Verilator's timing scheduler (trigger evaluation, resuming and
       queueing coroutines)
     - about 42 %
   * - The crate ports' logic of both hubs
     - about 20 %
   * - Models (crates, cables, PHY, parent, primitives) and the rest
     - the remainder

Tracing is off (``VM_TRACE`` 0). Compiling the C++ at ``-O2`` instead of
``-O1`` saved 4 % of CPU time (303 s against 315 s for the CI length),
which does not pay for the longer build. Threads were not tried, because
the timing scheduler, the largest share, runs in one thread. The
testbench's own waits (a ``STATUS`` read every 5 us, 16 us per trigger
check) take under a tenth of the simulated time.

The seeds are independent, so they now run side by side. The runner
starts the runs with the longest time-out first, so that with ``--jobs 4``
or more the four ``two_hubs`` seeds start together instead of after the
short cases, and the case takes the time of one seed.

Two hubs with drift
-------------------

Neither seed of ``two_hubs_drift`` shows the parent model's report that
the child's frames miss its receive grid after training on ``a84859d``.
Both fail otherwise::

   s142: 769989234 ERROR hub 1: hub 1: parent measures 113158 ps over 115428 ps of cable
   s141: 1333280000 ERROR parent: child frame 4160 is type 44 where an align frame was requested
   s141: 1710924000 ERROR hub 0: hub 0: parent counted 128 errors and 0 bad frames

In seed 142 hub 1, whose cables do not drift, starts with a turnaround one
bit and 270 ps short, so the parent sets a return delay a bit long and its
check after training passes. A turnaround error of a bit that arises
between the parent's ping and its landing check gives exactly the earlier
report, a mean landing 2 ns off the grid, so both may be one fault in the
start-up turnaround, for example in the arrival grid's seed (``T_pin``).
This is a guess that no run has tested. In seed 141 hub 0 stops
answering the parent's align requests 500 us into the drift, when its
parent cables have grown by 10 ns, and answers none of the remaining 64
pairs, while its crates keep firing on the parent's instant. Neither was
traced to the RTL in the time available.

Parent clock loss with a relock
-------------------------------

``two_hubs_relock`` is new. One hub at a time loses its parent clock for
2 us, or for 60 us so that the cleaner model first locks to the local
oscillator, and the cleaner relocks at a new phase, a random number of
bits plus half a bit (within 200 ps) from the old one. Half a bit is the
step at which a hub that keeps its start-up null is furthest off. The host
adopts the held offset, as it must after a step of more than a bit. A
crate keeps its cables and its rounding across the loss, so its offset
from the parent's instant may move only by the residual shares of its hub
level, 250 ps and 125 ps before and after, 750 ps in all.

On ``a84859d`` seed 191 fails at CI length. The residual is reported but
not nulled, and every crate of hub 0 moves 1,008 ps::

   RESULT hub 0 loss 1: UP_PARENT_PHASE fc18030c, residual -1000 ps
   1571092000 ERROR loss 1: hub 0 crate 0 moved 1008 ps against the parent's instant

With the RTL that nulls the sub-bit phase again after every return of the
parent clock (rtl/ and the PLL model of the worktree that carries that
change, copied into a scratch tree), the same run passes.
Every crate of hub 0 then moves 8 ps::

   RESULT hub 0 loss 1: UP_PARENT_PHASE 00000310, residual 0 ps
   RESULT loss 1 hub 0 crate 0 moved 8 ps

The case stays a listed miss until that change is in. ``+plant=relock``
adds half a bit to every move and fails the same run with the re-null
(moved 1,008 ps).

At release length (eight losses, half of them 60 us long) seed 191 on
``a84859d`` with the transmitter change fails at every loss, with moves of
894 to 1,102 ps (7,182 us, 1,445 s). With the re-null both seeds keep every
move within 148 ps, but both fail the closing check of the upstream
receiver::

   7240949234 ERROR hub 1: hub 1: UP_FRAME_ERRORS reads 8
   7219093234 ERROR hub 0: hub 0: UP_FRAME_ERRORS reads 2

The same eight losses of seed 191 without the re-null end with no error
from that check on either hub, so the
count comes with the re-null and is not an artefact of the losses
themselves. The test now reports ``UP_FRAME_ERRORS`` after every loss. A
second run of both seeds with that report (1,413 and 1,421 s) ended at 3
and 2, and every increase came with a 2 us loss (losses 1, 5 and 6), none
with a 60 us one::

   RESULT hub 1 loss 6: UP_FRAME_ERRORS 3 so far
   RESULT hub 0 loss 5: UP_FRAME_ERRORS 2 so far

Wall times at release length
----------------------------

Measured runs are single simulations on this machine with three or four
of ours and other work beside them. Estimates take the simulated time of
the earlier release-length records at 9.5 us/s for ``tb_hub``, the rate
that the measured ``tb_hub`` runs below reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated (us)
     - Wall (s)
     - How
   * - ``two_hubs`` s131
     - 16,883
     - 3,816
     - Measured, passes
   * - ``two_hubs`` s132
     - 16,883
     - 3,761
     - Measured, passes
   * - ``two_hubs`` s133
     - 5 power cycles
     - 1,721 for 5 of 20 power cycles
     - Stopped to keep to four simulations
   * - ``two_hubs_drift`` s141, s142
     - 1,722 each
     - 375, 420
     - Measured, both fail (above)
   * - ``two_hubs_relock`` CI length
     - 1,582 to 1,598
     - 285 to 350
     - Measured
   * - ``two_hubs_relock`` s191, s192
     - 7,182 to 7,243
     - 1,408 to 1,445
     - Measured (with and without the re-null)
   * - ``upstream_resets`` s103
     - 10,004
     - 1,203
     - Measured on ``a84859d``
   * - ``drift``
     - 4,259
     - 449 before, 541 after the change
     - Measured
   * - ``triggers`` s41 to s44
     - 345 each
     - 34, 30, 34, 42
     - Measured
   * - ``resets`` s21 to s28
     - 5,850 to 5,970 each
     - about 620 each
     - Estimate
   * - ``parent_loss`` s111, s112
     - 5,768, 5,784
     - about 610 each
     - Estimate
   * - ``full_rate``
     - 2,988
     - about 315
     - Estimate
   * - ``reserved_slots``
     - 2,081
     - about 220
     - Estimate
   * - ``basic``
     - 1,519
     - about 160
     - Estimate
   * - ``subscription``, ``history`` (each run), ``retrain_alone`` (each
       seed), ``faults``, ``clock_phase`` (each phase),
       ``sequencer_slots`` (each seed)
     - 416 to 917
     - 45 to 100 each
     - Estimate

``parent_drift``, ``parent_link``, ``mdio``, ``sequencer_blocked`` and
``parity_fault`` were not timed. The whole release set is about 9.5
hours of simulation (estimate, with 60 s for each untimed run). With
``--jobs 4`` that is about 2.5 hours of wall time, and with ``--jobs 10``
(``make sim``) it is bounded by one ``two_hubs`` seed, about 65 minutes on
a loaded machine.

Results
-------

Before is ``a84859d`` unless named, after is ``a84859d`` with the changes
of this record, each run as ``sim/run_tests.py --release`` (or the same
binary with the case's plusargs).

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``drift``
     - Fail, 9 sync frames 2 bits off the down pair (return pair drifted
       alone)
     - Pass with all three pairs drifting, 7 or 8 eye changes on every
       drifting link, ``ONE_WAY`` within 4 sixteenths of the drifted cable
   * - ``triggers`` s41, s42
     - Pass
     - Pass, widest spread 1,545 and 1,812 ps
   * - ``triggers`` s43, s44
     - Fail, spread 2,034 and 2,126 ps
     - Fail on the spread alone (listed), every trigger on one tick and
       every crate within 1,160 ps of the instant
   * - ``upstream_resets`` s103
     - Pass on ``a84859d``. Fail on the ``68d1202`` RTL, truncated frame
       at crate 7 after power cycle 8
     - Pass. ``68d1202`` RTL with the change: no error to 4.5 ms
   * - ``two_hubs``
     - Not finished (seeds one after another)
     - s131 and s132 pass (3,816 and 3,761 s, side by side). s133 was
       stopped after 5 power cycles and s134 not run
   * - ``two_hubs_drift`` s141, s142
     - Fail (align misses under drift, start-up turnaround)
     - Not run again, not traced
   * - ``two_hubs_relock``
     - New
     - CI length fails on ``a84859d`` (listed) and passes with the re-null.
       Release length fails on both, on the moves without the re-null and
       on ``UP_FRAME_ERRORS`` with it

The CI suite on the changed worktree passes 23 runs and fails only the
listed ``two_hubs_relock`` (16 minutes with a build, three runs at a
time)::

   python3 sim/run_tests.py --jobs 3 --known-failures tests/known_failures.txt --build-dir <build>/ci

Not run: ``two_hubs`` s133 to the end and s134, ``two_hubs_drift`` after
the changes, and the rest of the release set, whose wall times above are
estimates.
