Upstream port against its top-level cases
=========================================

The upstream port and its top-level cases were written separately, and on
the merged design all five cases failed. We ran each one at its CI length
(``python3 sim/run_tests.py <case>``) and, where the log did not say enough,
a copy of the testbench that printed ``rx_frame_time`` less the true pin
time of each parent frame, the crate side's state at each decision and the
time base's tick against simulation time. Those copies were scratch builds
and are not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
     - Side that was wrong
   * - ``upstream_resets``
     - Fail, sync times 34,029 bits off after a power cycle
     - Pass
     - Reference model
   * - ``parent_loss``
     - Fail, ``TIME_LO`` 354 ticks behind the elapsed time
     - Pass, 0 ticks
     - Testbench
   * - ``two_hubs``
     - Fail, status and idle frames in the parent's align request pairs
     - Fail, align requests all met, one bad frame and 8 upstream frame
       errors on hub 0
     - RTL and specification, then not found
   * - ``parent_drift``
     - Fail, turnaround 1187 ps short
     - Fail, unchanged
     - RTL, not fixed
   * - ``two_hubs_drift``
     - Fail, turnaround 1020 ps short
     - Fail, unchanged
     - RTL, not fixed

Sync times after a power cycle
------------------------------

A full reset clears ``Delta``, so until the upstream port comes back the
hub sends its crates sync frames in local time. The reference model kept
the offset of the previous power-up and judged those syncs against it::

   1101181819 ERROR crate 3: sync time is -34029 bits after its slot, cable is 51716 ps (26 bits)

The old offset was 34,054 bits, so the hub was right. The reference now
forgets the offset whenever it restarts with the hub, and
``upstream_resets`` passes.

Time over a parent clock loss
-----------------------------

The tick count ran on through the loss at exactly one tick per 8 ns, and
the adopted offset did not change. The testbench timed the first
``TIME_LO`` read from its start and the second from its end, so one
register read (about 2.8 us) showed up as a 354-tick step. Both reads are
now timed from their start::

   RESULT loss 0: TIME_LO moved 0 ticks from the elapsed time

Align requests in probed windows
--------------------------------

In ``two_hubs`` the second hub sent status and idle frames in parent frames
2816 and 2817, 3520 and 3521, and 4224 and 4225. The receive side had never
delivered those parent frames, because it was probing its eye in exactly
that window, so the crate side could not see their align request and took
them as not requested. The parent's align request pair and its hub align
window start on the same boundary unless a result frame moves the pair, so
every probe cost the parent two align frames in the slots where it probes
its own receiver. The specification now takes a parent frame lost in a
probed window as align-requested unless rule 3 puts a result in it, and
``upstream_crate_side`` does so from ``rx_frame_error`` and
``rx_align_window``. The crate-side unit test has a run that loses one
window in three this way, and two result frames that must still carry
their results, and a planted run without ``rx_align_window``, which fails
on the align checks::

   FAIL frame 132 is type 0x41, expected 0x48

With the change ``two_hubs`` sends an align frame in every requested slot.
It still fails at its end::

   1663988000 ERROR hub 0: hub 0: parent counted 0 errors and 1 bad frames
   1666837234 ERROR hub 0: hub 0: UP_FRAME_ERRORS reads 8

Eight errors are what takes the receive side down once. The hub in
``two_hubs_drift`` whose cables stay put shows the same pair, so the cause
is not in the power cycle. There the receive side rejected eight frames in
a row (parent frames 2802 to 2809, 178 us after it came up) with its centre
at tap 84, the tracker idle and no window open, and the parent's one bad
frame is the one that the hub cut when it went down. A still cable and a
still tap that lose every frame point at the stream moving under the
aligner. A slow drift of ``clk_link`` against the parent seems unlikely,
because in ``two_hubs`` the second hub's parent frames kept their arrival phase
(bit 71 or 72 of the slot) from 697 us to its ``clk_link`` reset at
1536 us. We did not find the cause. The turnaround of the second
hub in ``two_hubs`` was -989 ps, 11 ps inside the limit.

Turnaround
----------

The parent's round trip of our link is off by the error of ``T_pin``. The
transmit side places its frames exactly where ``T_pin`` puts them, and the
whole error comes from ``T_pin``:

.. list-table::
   :header-rows: 1

   * - Case
     - Centre tap
     - ``T_pin`` less the truth (ps)
   * - ``parent_drift``, just after training
     - 64
     - 813
   * - ``parent_drift``, before the drift
     - 89
     - -1187
   * - ``parent_loss``
     - 87 to 98
     - -821
   * - ``upstream_resets``
     - 23 to 36
     - -455
   * - ``upstream_resets`` after a power cycle
     - 64
     - -137

Two faults show here. First, after the sub-bit null the parent's data
edges should sit at one phase to our bit grid, but the error spreads over
most of a bit from run to run and moved by 318 ps and 799 ps when only the
cleaner phase changed. Second, ``T_pin`` steps by a whole bit when the
tracked centre crosses 0.9 of the taps per bit, although the sample stays
in the same bit. In ``parent_drift`` the centre moved from 64 to 89 while
the cable was still, and ``T_pin`` fell by a bit. In ``two_hubs`` the second
hub's parent frames flipped between bits 72 and 71 of its slot while its
cable stood still. Fitting the error as 25 ps per tap plus a
constant gives constants from -1737 to -1121 ps across these runs, so no
single rounding point for the tap part keeps every run within half a bit
while the null leaves the phase that loose. We left ``L_up`` as it is.

Other cases
-----------

With these changes ``basic``, ``clock_phase``, ``drift``, ``faults``,
``full_rate``, ``resets``, ``triggers``, ``history``, ``parity_fault``,
``reserved_slots``, ``retrain_alone``, ``sequencer_slots``,
``subscription`` and ``parent_link`` passed at CI length, and
``sequencer_blocked`` failed on its listed window rule. ``make lint`` was
clean, and ``make unit`` and ``make fourstate`` passed. The planted
``turnaround``, ``offset`` and ``parent_fire`` expectations made
``upstream_resets`` fail, and ``fire`` made ``two_hubs`` fail, as they must. The release lengths were not run.

Still failing
-------------

``parent_drift`` and ``two_hubs_drift`` stay in the known failures. Besides
the turnaround, ``parent_drift`` shows no upstream eye change over 3 ns of
drift. The receive side went down six times instead and counted 44 frame
errors, and the offset changed twice. We did not look further into the
drift path.
