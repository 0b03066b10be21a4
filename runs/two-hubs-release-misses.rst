Two-hub misses at release length
================================

Release 1.0 left three runs of the two-hub cases listed: ``two_hubs_relock``
seeds 191 and 192, where ``UP_FRAME_ERRORS`` grew at one hub, and
``two_hubs_drift`` seed 141, where the parent model saw status and idle
frames in slots where it had asked for align frames. We ran all three at
release length again on the RTL of ``da1772b`` (the RTL of ``9e4d654``) with
temporary ``$display`` tracing in the upstream receiver, the crate side,
``parent_clocks`` and the parent model, and then on the changes below
without the tracing.

Frame errors after a relock
---------------------------

Every counted frame was the parent frame right after a hub align window in
which the receive side had probed, with the receive side up and the parent
training or running our link. None fell while the parent clock was lost or
while the receive side retrained, and none was a window frame. On seed 192,
hub 0 counted its first one at 765.07 us, in the first bring-up before any
loss, and its second at 4722.83 us, 10.9 us after its receive side came up
again after the 2 us loss at 4079 us (null 4658 to 4669 us, FIFO start at
4670.8 us). On seed 191, hub 1 counted three at 5536.88, 5542.00 and
5547.12 us, after the 2 us loss at 4845.5 us (null 5471.6 to 5481.4 us,
FIFO start 5481.9 us, receive side up at 5522.8 us, parent up at
5540.8 us).

The interface counts parent frames not accepted while up, window frames
excepted, and the specification allows no error in a trained link, so
these counts are faults. The trace of the first one shows how the frame
failed. The tracker probed from its centre at tap 86 down to tap 68 and
walked back, and its last moves were these (``DELAYF`` tap per tick)::

   764596179 tap=83  764612179 tap=84  764628179 tap=85  764644179 tap=86  764660179 tap=87

The frame after the window began at the aligner at 764716 ns, and its
comma and type byte decoded as::

   764756179 idx=0 data=a0 comma=0 ok=0 known=0
   764772179 idx=1 data=01 comma=0 ok=0 known=1

Its first word held one bit of the next bit time, as at a tap below the eye
edge. The align pattern of the window's first frame broke at the aligner
136 ns (17 ticks) after the move to tap 83, so the eye edge lay at about
tap 83.5, two and a half taps below the centre, and the words at the start
of the following frame had been sampled at taps 82 and 83. The tracker
takes a move to reach the aligner 7 ticks after it is made. That figure
leaves out the slip stage, which delays every word by ``S`` bits, 8 ticks
at the 32 bits that training sets, so every probe walk reached the aligner
about 9 ticks after the window had started and the last moves back fell
into the live frame after it. With a centre several taps from the edges
those words were still good, which is why the misses needed a scan that
had left the centre close to an edge.

The receive side now takes a sample lag of 16 ticks (8 for the path, 8 for
the slip), sends the window command at frame tick 22 instead of 31, the
first tick at which the window schedule is ready, and changes the slip 13
ticks after ``LOADN``, when the first word sampled after it leaves the
slip stage. The upstream unit bench has a new check: a shadow of the path
carries each bit's ``DELAYF`` tap through the gearbox, FIFO, slip stage and
aligner, and every word that the tracker takes as settled must carry the
tap that its tag names, give or take the one tick by which the sampling
phase moves a move's first word. On the old receiver it failed on all four
phase seeds (585 to 640 of about 17,000 words), and a receiver built
without the slip term (``plant_sample_lag``) fails it. A scan that puts
the centre near an edge is not reproduced in the unit bench, so the
top-level test of the fix is ``two_hubs_relock`` seed 192 at CI length,
which counted the first-bring-up error (``UP_FRAME_ERRORS reads 1``) and
now runs in CI beside seed 191.

Align requests on a long parent cable
-------------------------------------

``two_hubs_drift`` lengthens all three parent cables of hub 0 by 16 ns. On
seed 141 they start at 93 ns and end at 109 ns, past the 0 to 100 ns that
the specification supports. The parent shortened our return delay one bit
at a time (187 at training, 174 from frame 4769), and once ``R`` reached
174 every frame was decided before the parent's frame of the same number
had been received, so its align request was not known (crate side,
frames 4768 and 4784)::

   decide n=4768 known=1 behind=1 hvalid=1 halign=1 R=175 choose_align=1 kind=44
   decide n=4784 known=0 behind=1 hvalid=0 halign=0 R=174 choose_align=0 kind=44

The specification treats a request that is not known in time as not made,
and requires it to be known only for ``R`` of at least ``99 + L_acc``
bits, which a cable up to 100 ns gives (178 bits or more). The hub did as
specified, and the testbench drove the cable outside the specified range.
It now shortens the cables where lengthening them would take one past
100 ns, so seed 141 drifts from 93 to 77 ns. The RTL of the fix above with
the old testbench still failed seed 141 with the same 82 parent errors.

Results
-------

Release-length runs with ``python3 sim/run_tests.py --release --jobs 4``;
before is the traced RTL of ``da1772b``, after the worktree with the
changes and no tracing.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``two_hubs_relock`` seed 191
     - Fail, ``UP_FRAME_ERRORS`` 3 (after loss 6)
     - Pass, ``UP_FRAME_ERRORS`` 0 after every loss, crates moved at most
       148 ps across a loss, worst crate 1,169 ps from the parent
   * - ``two_hubs_relock`` seed 192
     - Fail, ``UP_FRAME_ERRORS`` 2 (first bring-up and after loss 5)
     - Pass, ``UP_FRAME_ERRORS`` 0 after every loss, crates moved at most
       124 ps across a loss, worst crate 985 ps from the parent
   * - ``two_hubs_relock`` seed 192, CI length
     - Fail, ``UP_FRAME_ERRORS`` 1
     - Pass
   * - ``two_hubs_drift`` seed 141
     - Fail, 82 parent errors, every one a missed align frame
     - Pass, cables shortened from 93 to 77 ns
   * - ``two_hubs_drift`` seed 142
     - Pass
     - Pass, cables lengthened from 58 to 74 ns

On the same worktree the CI suite passed 30 of 30 (28 cases, with
``two_hubs_relock`` now on two seeds and the clock phase comparison),
``sim/unit/upstream/run.sh`` passed with no word sampled away from its tag
in any run (16,595 to 59,153 words a run), and ``sim/unit/top/run.sh``
passed.

Not checked: the fix's timing in the routed design (no place-and-route
run), and the probe walk away from ``S = 32``, where every 4 bits of slip
move the walk a tick against the window (Hub design, Upstream port).
