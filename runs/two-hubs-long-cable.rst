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

Not run: a parent cable whose data pair drifts against its clock pair at
100 ns, which would move the slip.
