Two hubs with a 100 ns parent cable
===================================

Since ``4ddde93`` the upstream port takes the parent's align request from
the type symbol instead of the whole frame. ``two_hubs_long_cable`` checks
it where the old deadline was tightest. The longest of hub 0's three parent
cables is placed at 100 ns, the most that the specification supports, and
all three drift 3 ns shorter at 20 ps/us and back (16 ns each way at a
release). After each leg the testbench prints the align requests that the
parent sent, answered and missed, the parent's ``R`` and the hub's
``UP_RETURN_DELAY``, ``UP_SLIP`` and ``UP_EYE_CHANGES``.

To see the case catch a late request, it was run on the release 2.0 RTL
(``38dd5ff``), which knows a request only once the whole frame has been
delivered, and with longer cables through ``+margin_probe_ps``, which lies
outside the specification. Every run below is CI length, seed 411, with
one build of each RTL and the testbench of this change::

   python3 sim/run_tests.py --build-dir <build> --rtl-dir <38dd5ff rtl> two_hubs_long_cable
   python3 sim/run_tests.py --build-dir <build> --rtl-dir <38dd5ff rtl> --plusarg margin_probe_ps=110000 two_hubs_long_cable

Release 2.0 at 110 ns missed request pairs from the first frames after the
link came up, before any drift::

   770080000 ERROR parent: child frame 2400 is type 44 where an align frame was requested
   770400000 ERROR parent: child frame 2401 is type 41 where an align frame was requested
   RESULT hub 0 after shortening to 107000 ps: parent sent 64 align requests, 13 answered, 49 missed
   1208892000 ERROR hub 0: hub 0: parent counted 152 errors and 0 bad frames

.. list-table::
   :header-rows: 1

   * - RTL
     - Cable
     - ``R`` trained, after shortening
     - Requests sent, answered, missed (shortening, lengthening)
     - Result
     - Wall time
   * - ``38dd5ff``
     - 100 ns
     - 180, 183
     - 64, 63, 0 and 62, 64, 0
     - Pass
     - 236 s
   * - ``38dd5ff``
     - 110 ns
     - 170, 173
     - 64, 13, 49 and 62, 3, 58
     - Fail, 152 parent errors
     - 241 s
   * - ``38dd5ff``
     - 150 ns
     - 130, 133
     - 64, 13, 49 and 62, 3, 58
     - Fail, 152 parent errors
     - 245 s
   * - ``4ddde93``
     - 110 ns
     - 170, 173
     - 64, 62, 0 and 62, 63, 0
     - Pass
     - 240 s
   * - ``4ddde93``
     - 150 ns
     - 130, 133
     - 64, 62, 0 and 62, 63, 0
     - Pass
     - 249 s

Release 2.0 passes at 100 ns, because its requests were known down to an
``R`` of 175 and the slip never left 32. The case therefore tells the two
designs apart only through the margin probe.

The case itself, on ``4ddde93`` with this testbench:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
     - Requests sent, answered, missed (shortening, lengthening)
     - ``R`` trained, after shortening, at the end
   * - CI, seed 411
     - 1,220 us
     - 265 s
     - 64, 63, 0 and 62, 64, 0
     - 180, 183, 180
   * - Release, seed 411
     - 2,616 us
     - 538 s
     - 318, 318, 0 and 318, 314, 0
     - 180, 196, 180
   * - Release, seed 412
     - 2,632 us
     - 556 s
     - 318, 317, 0 and 318, 314, 0
     - 180, 196, 181

Answered falls short of sent by up to four in a leg, with none missed.
Requests in flight at either end of a leg count in only one of the two
figures, and the parent model does not check a frame that an ``R`` change
has cut. Which of the two accounts for each frame was not traced.

``UP_SLIP`` read 32 and ``UP_EYE_CHANGES`` 0 after every leg of every
run, at release length too. All three cables drift together and the hub's
clocks follow the parent's clock through the cleaner, so the receive side
sees no drift and makes no eye change. The slip term of the deadline, one
bit for each bit of slip above 32, is therefore not exercised by this case.

``two_hubs``, ``two_hubs_drift``, ``two_hubs_group2`` and
``two_hubs_relock`` (seeds 191 and 192) pass at CI length with this
testbench, in 368, 228, 262, 345 and 317 s. The wall times were taken two
to four runs at a time on a shared machine.

The plant ``requests`` fails the case on its own check, after each leg::

   973437234 ERROR the parent of hub 0 sent no align request after shortening

and ``two_hubs_drift`` with ``+parent_cable_ps=110000`` fails at once::

   2 ERROR parent cables of 110000 ps are past the specification's 100000 ps and need +margin_probe_ps

Not run here: a parent cable whose data pair drifts against its clock
pair at 100 ns, which would move the slip. It is the next section.

Data pair drifting alone
------------------------

``two_hubs_slip_drift`` drifts only the parent's data pair toward hub 0
(``up_prxd``), at 4 ps/us. Both of our receive clocks follow the clock
pair, ``clk_link`` through the cleaner and ``eclk_parent`` through the
parent PLL, so the receive eye moves only when ``up_prxd`` moves against
``up_pclk``. The return pair is sampled by the parent and never reaches
our receiver, so it stays steady. Drifting it as well would move the eye
no further, and it would move our frames at the parent, which then
changes ``R`` and, through its round trip, our offset.

The data pair starts below 100 ns with the other two at their drawn skews
to it, is lengthened to exactly 100 ns and, at a release, shortened by
twice as much. Before and after each leg the testbench reads
``UP_SLIP``, ``UP_EYE_CHANGES``, the centre tap, ``UP_RX_LATENCY`` and
``UP_ARRIVAL``, and it fails a leg without an eye change or with a
retrain, a return-delay change or a change of ``UP_DELTA_CHANGES``. The
firing limit stays at 1875 ps. The hub does not see the asymmetry that
the drift adds, and by the Timing hub specification, "Transmit path and
turnaround", neither its stream nor its offset follows the data pair. The
turnaround check is made at each bring-up, before the drift, and would
not hold after it, because the parent's round trip keeps the trained data
pair::

   RESULT hub 0 after lengthening: parent round trip 187875 ps over 194048 ps of data cables
   RESULT hub 0 after shortening: parent R 186 to 186 (trained 186), UP_RETURN_DELAY 186, UP_SLIP 34, UP_EYE_CHANGES 8
   RESULT hub 0 after shortening: UP_SLIP 29 to 34, eye changes in the leg 5, centre tap 102, UP_RX_LATENCY 66, UP_ARRIVAL -3

Every run below uses the testbench of this change, seed 436 in CI and
seeds 436 and 437 at a release. The current RTL is that of ``0c95cee``,
and ``38dd5ff`` is release 2.0, built with ``--rtl-dir``. The margin probe
(``+margin_probe_ps``) sets the length that the data pair reaches, outside
the specification, for example 110 ns from 104 ns at a release. The wall
times were taken four runs at a time on a shared machine.

.. list-table::
   :header-rows: 1

   * - RTL and run
     - Data pair
     - ``UP_SLIP`` after each leg (eye changes)
     - Requests sent, answered, missed (lengthening, shortening)
     - ``R``
     - Result
     - Wall time
   * - ``0c95cee``, CI
     - 98.8 to 100 ns
     - 31 (1)
     - 130, 130, 0
     - 181
     - Pass
     - 280 s
   * - ``0c95cee``, release, 436
     - 94 to 100 to 88 ns
     - 29 (3), 34 (5)
     - 600, 600, 0 and 1186, 1186, 0
     - 186
     - Pass
     - 1,293 s
   * - ``0c95cee``, release, 437
     - 94 to 100 to 88 ns
     - 29 (3), 34 (5)
     - 600, 600, 0 and 1186, 1186, 0
     - 186
     - Pass
     - 1,300 s
   * - ``38dd5ff``, CI
     - 98.8 to 100 ns
     - 31 (1)
     - 130, 130, 0
     - 181
     - Pass
     - 281 s
   * - ``38dd5ff``, release, 436 and 437
     - 94 to 100 to 88 ns
     - 29 (3), 34 (5)
     - 600, 600, 0 and 1186, 1186, 0
     - 186
     - Pass
     - 1,272 s and 1,277 s
   * - ``38dd5ff``, release, 436, margin probe
     - 104 to 110 to 98 ns
     - 29 (3), 34 (5)
     - 600, 0, 600 and 1186, 0, 1186
     - 176
     - Fail, 1880 parent errors
     - 1,169 s
   * - ``38dd5ff``, release, 437, margin probe
     - 104 to 110 to 98 ns
     - 29 (3), 34 (5)
     - 600, 600, 0 and 1186, 1186, 0
     - 176
     - Pass
     - 1,176 s
   * - ``38dd5ff``, CI, margin probe
     - 108.8 to 110 ns
     - 31 (1)
     - 130, 0, 130
     - 171
     - Fail, 154 parent errors
     - 268 s
   * - ``0c95cee``, CI, margin probe
     - 108.8 to 110 ns
     - 31 (1)
     - 130, 98, 32
     - 171
     - Fail, 32 parent errors
     - 260 s
   * - ``0c95cee``, CI, margin probe
     - 102.8 to 104 ns
     - 31 (1)
     - 130, 98, 32
     - 177
     - Fail, 32 parent errors
     - 246 s
   * - ``0c95cee``, CI, margin probe
     - 101.8 to 103 ns
     - 31 (1)
     - 130, 130, 0
     - 178
     - Pass
     - 259 s
   * - ``0c95cee``, CI, margin probe
     - 100.8 to 102 ns
     - 31 (1)
     - 130, 130, 0
     - 179
     - Pass
     - 254 s
   * - ``0c95cee``, release, 436, margin probe
     - 104 to 110 to 98 ns
     - 29 (3), 34 (5)
     - 600, 380, 220 and 1186, 736, 450
     - 176
     - Fail, 670 parent errors
     - 1,319 s
   * - ``0c95cee``, release, 437, margin probe
     - 104 to 110 to 98 ns
     - 29 (3), 34 (5)
     - 600, 600, 0 and 1186, 1186, 0
     - 176
     - Pass
     - 1,337 s

The release 2.0 runs at 100 ns print the same result lines as the current
RTL, line for line. The parent never changed ``R`` during the drift, so
``R`` stayed where training put it, 186 at a release (data pair at 94 ns)
and 181 in CI, well above the 175 down to which release 2.0 knew its
requests. ``UP_ARRIVAL`` plus ``UP_RX_LATENCY`` read 63 bits after every
leg (0 and 63, 3 and 60, -3 and 66), so the receive side handed each
parent frame over at the same place against our grid at every slip. The
pin moved with the cable, and each eye change took one bit of that back
into the slip. The slip term of the deadline counts from the pin, so with
the data pair drifting alone it does not shorten the time from a frame's
hand-over to our decision, and only ``R`` sets the margin.

The margin probe shows this on release 2.0, at an ``R`` of 176. Seed 436
missed every request from the first frames after the link came up, at
slip 32, and went on missing them at slip 29 and at slip 34::

   770080000 ERROR parent: child frame 2400 is type 44 where an align frame was requested
   RESULT hub 0 after lengthening to 110000 ps: parent sent 600 align requests, 0 answered, 600 missed
   RESULT hub 0 after shortening to 98000 ps: parent sent 1186 align requests, 0 answered, 1186 missed

Seed 437 answered every request at the same ``R``, at slip 29 and at
slip 34 as well. Neither seed's outcome changed with the slip, which is
what a deadline fixed against our grid gives. Why seed 436 misses at an
``R`` that seed 437 clears was not traced. The crate-side unit bench
shows a spread of four bits in ``R`` by the arrival phase.

The current RTL misses requests at the margin probe too, but only the
second frame of a request pair and only once the drift has begun. On seed
436 in CI (``R`` of 171) every request was answered from the bring-up at
770 us until 919 us, 110 us or about 440 ps into the drift, and from then
on the second frame of most pairs went out as an idle frame::

   808997234 INFO parent data pair of hub 0 drifts by 1200 ps from 108800 ps, UP_SLIP 32, centre tap 37 of 80 a bit
   918880000 ERROR parent: child frame 2865 is type 41 where an align frame was requested
   RESULT hub 0 after lengthening to 110000 ps: parent sent 130 align requests, 98 answered, 32 missed

The parent's request pair is also its hub align window, where our
receive side probes. Under a one-sided drift the probe on the trailing
side sees errors in every window, and its dwell falls on the second
frame's type symbol. We read the misses as that type symbol being spoiled
by our own probe, which leaves the request to the window-loss rule. That
rule (``window_lost`` in ``upstream_crate_side``, from ``rx_frame_error``)
works from the whole frame, so these frames keep the whole-frame deadline
of release 2.0. This was not traced in the RTL. The same CI leg passes at
an ``R`` of 178 and 179 and fails at 177, so on seed 436 these frames are
answered down to an ``R`` of 178, the smallest that a 100 ns cable trains.
The specification's 138 bits of margin hold for frames whose type symbol
arrives intact, and a frame spoiled by our probe has no spare bit at that
``R`` on this seed. No RTL was changed. Within the specified cable length the case passes on both
designs, because the data pair starts short and ``R`` is 181 in CI and 186
at a release.

The CI run makes one eye change, toward a smaller slip. On seed 436 the
scan leaves the centre at tap 37, and the change comes when the centre
falls below tap 16. The probes follow the eye about 16 taps behind (tap 85
after 1.2 ns, where 69 would be exact), so the leg needs 1.2 ns. A trial
run of the same bench on seeds 431, 432 and 434, 1 ns out and 2 ns back,
made one eye change each way and took 1,750 us and 360 s, so the slip
above 32 is left to the release length. In trials, seeds 433 and 435 left
the centre at tap 96, where a 1.2 ns leg makes no eye change.

Three plants change the stimulus, and each made the case fail on its own
check. ``clock_pair`` drifts the clock pair with the data pair, which is
the drift of ``two_hubs_long_cable`` and moves no eye (CI)::

   1144741234 ERROR the receive side of hub 0 made no eye change after lengthening
   1144741234 ERROR the offset of hub 0 to the parent changed 5 times after lengthening

``retrain`` writes the retrain bit of ``UP_RX_CONTROL`` halfway through
the leg (CI)::

   1147565234 ERROR the receive side of hub 0 retrained 1 times after lengthening

``return_pair`` drifts the return pair with the data pair (release
length). The parent shortened ``R`` from 186 to 183, and our crates moved
about 3 ns, half the return pair's change, as Round trip and delay gives
for an asymmetry that the host has not entered::

   2392821234 ERROR our stream moved at the parent: 3 return-delay changes after lengthening
   2392821234 ERROR the offset of hub 0 to the parent changed 24 times after lengthening
   2408836000 ERROR hub 0: after lengthening: crate 3 fired -3556 ps from the parent's instant of bit 1203910

With this testbench ``two_hubs_long_cable`` and ``two_hubs_drift`` still
pass at CI length (228 s and 215 s).

Not run: a data pair that trains at 100 ns beside a 100 ns return pair,
so that ``R`` is at its smallest (178 to 180) while the eye drifts, and
seeds other than 436 and 437 at a release. Not run either: the slip at 28
or 36, where the upstream unit bench's sample-tag check fails (run record
"Upstream receiver: moved parent windows"). The release legs stop at 29
and 34.
