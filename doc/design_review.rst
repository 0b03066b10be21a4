Design review
=============

Every row is a fault shown with a concrete case. Rows R1 to R13 come from the
review of the original architecture and S1 to S6 from a second review of it.
Rows C1 to C9 come from the review of the changed plan (12 ns crossing
windows, align windows in both directions, the bit-level crossbar, the 0 to
511 return delay and the parent tick offset), and rows X1 to X9 from a
review of the crossing scheme as built, which worked edge-by-edge cases
through the RTL. Row X10 comes from a review of the parent clock's
holdover and return as built.
Rows from F1 on were found later, while writing the specification and the
Murphi models and while tracing failing runs. Rows G1 to G5, in their own
section below, come from the review of the second result group. A test
named here exists in the tree unless it is marked open or not yet written,
and naming it does not mean that it has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Claim that ``eclk_main`` cannot reach banks 2 and 3, which would leave
       crates 4 to 7 and ``ptxd`` without an edge clock. The Trellis ``ECLK_L``
       and ``ECLK_R`` muxes show ``ECLKBRIDGECS1`` driving ``G_JBRGECLK1``,
       which ECLK1 of banks 2, 3, 6 and 7 can select.
     - rejected
     - None needed. ECLK1 carries the bridged main edge clock in all four banks
       and bank 2 ECLK0 the parent's. The LRC PLL with a second cleaner output
       is the fallback.
     - Confirmed by the routed runs: the router used dedicated routes for
       ``eclk_left`` on ECLK0 of banks 7 and 6 and for the bridged
       ``eclk_right`` on ECLK1 of banks 2 and 3 (Full-size place and route,
       fourth run)
   * - R2
     - A trigger frame started 20 ns before a merge release holds its port for
       300 ns, so that crate's merged frame leaves 272 ns after the others and
       a second result group overruns 600 ns.
     - high
     - Every port transmits on one 40-tick frame grid. Merged frames use
       reserved slots that no other frame may take.
     - ``tests/cases/reserved_slots.json``; ``tests/cases/sequencer_slots.json``
       (a table trigger for every free slot)
   * - R3
     - Latency followed the symbol phase of the latest result (12 ns or more
       between epochs), and per-port transmit delays tied one crate's latency
       to the other cables and could not change on a running stream.
     - high
     - Crates lock their transmit grid to the received one with a commanded
       return delay, so all results land on one receive grid. The hub never
       delays its own streams. Drift is absorbed by one-bit return-delay
       changes.
     - ``tests/cases/resets.json``, ``tests/cases/basic.json`` (one forwarding
       latency across crates, epochs and resets)
   * - R4
     - A ping ending at crate symbol 3 waits 13 symbols for its echo and one
       ending at symbol 15 waits 1, so the round trip varies by 240 ns.
     - high
     - The echo carries its wait in symbols, and the hub subtracts it with
       ``T_TA`` and ``R``. Align frames never replace an echo.
     - ``tests/cases/resets.json`` (delay within one bit, the same each time)
   * - R5
     - Time in whole ticks lets crates with one-way delays of 10 ns and 13 ns
       fire 3 ns apart, and up to 8 ns apart with 60 ns of skew.
     - high
     - Sync and trigger frames carry time to the bit, and crates fire on that
       bit.
     - ``tests/cases/triggers.json``
   * - R6
     - One result that fails its CRC leaves its reorder slot incomplete for
       ever, and epoch N+4 then overwrites it or is lost.
     - high
     - Entries carry the full epoch number. Every epoch is released at a fixed
       time, complete or not, with absent sources flagged. Late, duplicate and
       early results are dropped and counted.
     - ``tests/cases/faults.json``, ``model/epoch_messages.m``
   * - R7
     - Repeating the ``CLKDIVF`` reset cannot change its start phase, because
       the sequencer is locked to the same PLL, so a start in the wrong phase
       loops for ever.
     - high
     - On the wrong phase ``clk_sys`` is moved one ``eclk_main`` period through
       the PLL's dynamic phase port and checked once more. A second failure is
       a flagged start-up fault.
     - ``tests/cases/clock_phase.json`` (both start phases, same delays and
       latency)
   * - R8
     - The upstream turnaround varied by 0 to 8 ns with the cleaner's lock
       phase, which moves our time against the parent's by up to 4 ns after
       every power cycle.
     - medium
     - ``ptxd`` is delayed by whole bits so that our frames follow the parent's
       by ``T_TA + R``. The rounding leaves at most half a bit, so at most 0.5
       ns on the one-way delay.
     - ``tests/cases/upstream_resets.json`` (turnaround seen by the parent
       model over power cycles with random cleaner phases)
   * - R9
     - A subscription update spans several register writes, so at least one
       epoch is built from new selects and an old mask.
     - medium
     - The host writes a shadow bank and a commit epoch, and the engine reports
       the first epoch built from the active bank.
     - ``tests/cases/subscription.json``, ``model/merge_pipeline.m``
   * - R10
     - After holdover the upstream port retrained before the cleaner relocked,
       the FIFO drifted a word and the latency changed by a tick.
     - medium
     - The port stays down until the cleaner reports lock and the parent phase
       has been stable for 65536 ticks.
     - ``tests/cases/parent_loss.json`` (2 us in CI, 2 us and 200 us at a
       release)
   * - R11
     - The reference pair AD1/AE1 is a C/D pair, and the CRC was said to cover
       14 bytes where a frame has 13 between comma and CRC.
     - low
     - Bank table and frame definition corrected. The pin check compares PIO
       letters.
     - ``tests/test_check_pins.py`` with
       ``tests/cases/bad_pins_swapped_pair.lpf``
   * - R12
     - ``prxd`` had no input delay, and stepping the parent PLL for the FIFO
       leaves its sample anywhere in the bit, on a transition for about a third
       of boards.
     - medium
     - ``prxd`` passes through ``DELAYF`` with the same eye training and
       tracking as a crate receiver.
     - ``tests/cases/upstream_resets.json`` (no upstream frame error over
       random cleaner phases and parent cables)
   * - R13
     - A crate that subscribes to bit 0 of all eight crates needs eight source
       bytes, but a byte-select merged frame has six lanes, so two bits are
       lost.
     - changed
     - Subscriptions are now bit-level: any 48 of the 384 source bits, one from
       each crate included. The six-byte limit is gone, and no rejection in
       host tooling is needed.
     - ``tests/cases/subscription.json`` (one bit from each crate)
   * - S1
     - A return delay of 0 to 159 bits had no room for drift. A link trained at
       ``R`` = 155 whose cable shortens by 3 bits needs 158, and the next bit
       wraps to 0 and moves the frame by a whole slot.
     - high
     - Absolute receive grid at ``D_RX`` = 380 bits and ``R`` from 0 to 511. A
       trained ``R`` lies between 178 and 280, so at least 178 bits of drift
       remain each way.
     - ``tests/cases/drift.json``
   * - S2
     - With byte lanes a crate could not take one bit from each of the eight
       crates.
     - high
     - Bit-level crossbar, time-multiplexed over a 12-cycle scan of the active
       bank, same 16-cycle latency.
     - ``tests/cases/subscription.json``
   * - S3
     - Probes a few taps from the centre see errors only once the eye edge has
       reached them, so the live sample is already near the edge when the
       tracker reacts.
     - medium
     - Probes at ``P`` = half the eye less 4 taps, at most 18. The assumed
       ``MOVE`` rate sets the limit, because the walk out and back must fit in
       one 80-tick window (see F10).
     - ``tests/cases/drift.json``
   * - S4
     - The upstream receiver trains on align frames, but a parent sends none
       toward its crates, so a hub below another hub can never train.
     - high
     - Hub-to-crate align type 0x08, sent in hub align windows (two consecutive
       slots with no merged frame, once per ``ALIGN_PERIOD``) and in every free
       slot while a port is in tap scan.
     - ``tests/cases/parent_link.json`` (the parent model's align frames and
       windows against the rule); every case with a parent model, for example
       ``tests/cases/upstream_resets.json``
   * - S5
     - Walking the tap to the next eye during live traffic sampled live frames
       near the eye edge.
     - high
     - The whole eye change happens inside one 80-tick align window: ``LOADN``
       to tap 64, at most 32 moves (66 ticks), and a one-bit ``R`` change at
       the window's second frame.
     - ``tests/cases/drift.json``
   * - S6
     - Our time base starts at an arbitrary instant, so crates under this hub
       shift against crates under another hub by a different amount after every
       power-up.
     - medium
     - The offset to the parent's time is measured at each sync from the parent
       and added to every sync and trigger time. Small changes are adopted at
       once and larger ones on a host command.
     - ``tests/cases/two_hubs.json``; ``tests/cases/upstream_resets.json``
   * - C1
     - The detector that fixes the tick parity samples a ``clk_sys`` signal in
       ``clk_link``, so it has the 4 ns window that it removes. Routes of
       3.5 ns and 4.5 ns give opposite parities, and the windows fall back to
       4 ns or the latency moves by 16 ns between builds. The same holds for
       the ``CLKDIVF`` phase check with rising-edge samples only.
     - high
     - The detector is one flop pair (``sys_toggle`` to ``sys_sample``),
       and the crossing check bounds its routed delay from both sides on
       every seed, as it does for the phase check's probe flops, which
       sample 0.5 ns before a ``clk_link`` edge and 3.5 ns after the one
       before it. The parity state is not reset by any domain reset.
     - ``sim/unit/top`` sweeps the detector route from 0.5 ns to 11 ns (the
       runs above 4 ns must fail) and the probe route from 0.5 ns to 7 ns
       (the runs above 3.5 ns must fail); ``tests/test_check_crossings.py``;
       ``tests/cases/parity_fault.json``
   * - C2
     - With both result groups and an align window beside them, six
       consecutive hub-to-crate slots (1.92 us) carry no trigger, so a
       trigger queued with a lead for the cable, the queue and the merged
       slots only leaves up to four slots late and fires after its tick.
     - high
     - The sequencer's lead is 16 slots, which covers the longest blocked
       run, and the send scheduler never uses a hub align window or a merged
       slot of either group. A trigger that cannot make its tick is dropped,
       flagged and counted, never sent late.
     - ``tests/cases/sequencer_blocked.json`` (every blocked-slot pattern at
       the shortest epoch), ``tests/cases/sequencer_slots.json``,
       ``sim/unit/sequencer``
   * - C3
     - A parent tick offset in whole bits drops the cleaner's sub-bit phase,
       so crates move by up to 1.8 ns against the parent's time between
       power-ups.
     - high
     - The phase count of the parent PLL's alignment gives the sub-bit
       phase, which start-up nulls by stepping all four main PLL outputs
       together before the domains are released. The offset is then taken
       in whole bits and its fraction passed down in the sync frames.
     - ``tests/cases/two_hubs.json`` (crates under two hubs over power
       cycles with random cleaner phases), ``sim/unit/upstream``, and row
       F15
   * - C4
     - An offset measured only at start goes stale when the parent cable
       warms, and a ``clk_link`` reset alone restarts the FIFO's read side.
     - high
     - The offset follows every parent sync. One-bit changes are adopted at
       an announced slot, larger ones on a host command, and the FIFO start
       and the measurement run again after any reset that reaches
       ``clk_link``.
     - ``tests/cases/two_hubs_drift.json``, ``tests/cases/two_hubs.json``
       (a ``clk_link`` reset alone), ``sim/unit/upstream_tx``
   * - C5
     - An upstream eye change moves the parent's frames by one bit in our
       domain, which a return-delay command cannot undo, so the offset stays
       a bit wrong and ``ptxd`` jumps a bit outside the parent's window.
     - high
     - A slip stage ahead of the upstream receiver moves by the bit inside
       the parent's align window, and the arrival times handed to the crate
       side include it, so nothing outside the port moves.
     - ``tests/cases/parent_drift.json``, ``sim/unit/upstream`` (drift both
       ways with an eye change), ``tests/cases/two_hubs_slip_drift.json``
       (a 100 ns data pair, both ways at a release)
   * - C9
     - Crates under the parent fire within one bit of its tick and ours
       within one bit of our corrected tick, so across levels the error is
       up to two bits.
     - medium
     - The specification shares the one-bit limit between the levels: the
       parent's fraction is passed down and whole-bit rounding happens once,
       at the crate that fires, leaving 1,875 ps of the 2,000 ps for one
       level of hubs below the top.
     - As C3
   * - C6
     - The 248 ns pipeline budget rounds up to the next transmit grid
       boundary, so the latency is 520 ns, and the crossbar's 12 cycles
       exceed the 10 cycles of comma, type and timestamp.
     - low
     - Already so in the specification: 520 ns stated, payload streamed to
       the ports as it completes.
     - Latency check of every top-level case
   * - C7
     - The latency at the pins moves with the receive tap by up to 3.2 ns.
     - low
     - Already so in the specification: fixed in bits at the sampling plane,
       the pin spread stated (521 to 524.5 ns).
     - ``tests/cases/drift.json`` (latency check)
   * - C8
     - After a ``clk_link`` reset alone, ready returns before the parity is
       fixed again, so an access in the first cycle after the reset crosses
       on an unknown parity.
     - medium
     - The parity state is kept out of every reset, and ``rst_link`` is
       released only while it is valid and at the start of an even tick.
     - ``tests/cases/resets.json`` (each reset alone with an access in the
       first cycle after it) with the two-cycle path checks bound to every
       crossing
   * - X1
     - One bad detector sample spoils two ticks of ``phase_seen``, which met
       the two-miss threshold, so ``link_phase`` was wrong for two ticks and
       a crossing could lose, double or move a pulse.
     - medium
     - ``link_phase`` turns round only after three ticks in a row disagree.
     - ``sim/unit/top`` (``tb_clock_reset`` flips one sample after the
       release and requires no wrong tick)
   * - X2
     - A ``clk_sys`` reset alone cleared the retrain toggle, while the ports
       kept the value they had seen, so every link retrained an odd number
       of times was retrained again.
     - medium
     - The toggle is kept out of the ``clk_sys`` reset.
     - ``tests/cases/reset_state.json`` (a retrain request, then a
       ``clk_sys`` reset alone, after which ``RETRAINS`` must not grow on
       any link)
   * - X3
     - Time-base settings crossed only as pulses. After a ``clk_sys`` reset
       alone the registers showed the defaults while the time base kept the
       old values, and after a ``clk_link`` reset alone the reverse.
     - medium
     - ``hub_regs`` sends the settings again after either reset in three
       words: results disabled, then the epoch length, then the registered
       results enable. The first version sent the registered enable in the
       first word, so after a ``clk_link`` reset with results on the time
       base ignored the length (found by ``link_reset_state``).
     - ``tests/cases/reset_state.json`` (``clk_sys`` and ``clk_rgmii_rx``
       resets alone) and ``tests/cases/link_reset_state.json``
       (``clk_link`` reset alone with results enabled) compare
       ``EPOCH_LENGTH`` and ``CONTROL`` with the grid and results enable at
       the pins and in every crate model
   * - X4
     - The link settings capture in ``hub_regs`` was written inline, so no
       two-cycle check saw it, and the crossing check judges captures by
       name and cannot see their parity.
     - medium
     - The settings now cross through ``sys_to_link`` in ``link_monitor``,
       which the bound checks cover. The crossing check now also finds a
       crossing's registers by their source line in ``link_to_sys`` or
       ``sys_to_link``, so a capture flop that Yosys names after its load
       is still classed. Its blindness to the parity stays and is listed as
       a known issue.
     - Two-cycle checks in every top-level case
   * - X5
     - Losing main PLL lock during the start-up correction leaves
       ``clk_sys`` and the probes stepped, because nothing restores the
       static phases, and a model that keeps the shifts over relock settles
       in the wrong phase with no fault. On the RTL of ``a84859d`` with the
       present PLL model, ``tb_clock_reset`` with lock lost after 8 of the
       16 ``clk_sys`` steps settled ``clk_sys`` 6,150 ps after ``clk_link``
       instead of 3,900 ps and released the domains, and with lock lost
       after 24 steps it never finished.
     - medium
     - Every pass of start-up step 1 reloads the static phase of all four
       outputs with ``PHASELOADREG`` before the lock count, so the phase
       check runs again from a known phase before any port leaves reset.
       The sequencer owns the phase port until step 5 and takes it back at
       every loss of lock, and ``parent_clocks`` abandons a null cut short
       by one. ``RST`` was not used, because it stops ``clk_sys``, which
       runs the sequencer. The PLL model now keeps its steps over a relock
       (assumed), and both the reload and the relock behaviour remain to be
       confirmed on a device.
     - ``sim/unit/top``: ``tb_lock_loss`` loses lock at each step of the
       correction and of the null in turn, in both divider phases, and a
       design without the reload fails it; ``tb_clock_reset`` loses lock
       after 8 and 24 correction steps and in the start-up null, and fails
       with the reload blocked (``+skip_reload``); ``tb_ecp5_models`` checks
       the model's relock, ``PHASELOADREG`` and ``RST``
   * - X6
     - The phase choice depends on the insertion delay of the edge clock
       and ``CLKDIVF``, which nothing compensates or measures. 1.0 ns of it
       with a 1.05 ns probe route settles both start phases in the wrong
       phase.
     - medium
     - The probes were moved to 3.5 ns and 7.5 ns after ``clk_sys``, so
       the probe route and this insertion together have 3.5 ns less the
       setup and jitter. The insertion stays an assumed figure in the Clock
       and reset plan, to be confirmed on a device.
     - Open
   * - X7
     - The crossing classes missed the release flop under its port name
       (``rst_link``) and the ``rst_rgmii_rx`` release, so the check could
       not pass.
     - low
     - Both added to ``constraints/crossings.csv``.
     - ``make crossings`` on the routed runs
   * - X8
     - The documents described one check clock on both edges, 256 samples,
       the sequencer on the reference output and the domains released after
       a start-up fault, unlike the RTL.
     - low
     - Start-up section and Clock and reset plan corrected.
     -
   * - X9
     - During a ``clk_link`` reset ``STATUS`` still showed every link up,
       because the frozen status stage kept its last word.
     - low
     - The monitor counts a link as down while its crossing delivers
       nothing.
     - ``sim/unit/monitor`` (up bits during a ``clk_link`` reset). From the
       pins a read sent during the reset is held until it ends
       (``tests/cases/link_reset_state.json``)
   * - X10
     - The sub-bit null ran only at a full start. A cleaner that relocks
       to the parent at another phase after holdover moves our grid against
       the parent's by up to a bit for the rest of the run. On the RTL of
       ``a84859d``, ``tb_clock_reset`` with the parent clock returning 1 ns
       later left the grid 1,100 ps after the parent's clock instead of
       100 ps, reported a residual of -1,000 ps and still showed the
       sub-bit phase as nulled.
     - high
     - A null is owed from every start and every loss of the parent clock.
       Once the phase is stable after a return, the null runs before FIFO
       start step 4, stepping every output later in rounds of one step per
       output with 256 ticks between rounds, so that it can run under live
       crate links without changing any latency. A loss during the rounds
       lets them finish. The nulled and residual-valid bits clear at every
       loss.
     - ``sim/unit/top``: ``tb_clock_reset`` returns the parent clock 1 ns
       (1.7 ns in one run) later and requires the grid back within 500 ps,
       and fails with the return null blocked (``+skip_return_null``).
       ``tests/cases/two_hubs_relock.json``: two hubs, one loses its parent
       clock at a time and the cleaner relocks a random number of bits
       plus half a bit away; no crate may move more than 750 ps across a
       loss, and the RTL before the fix fails (every crate moves about
       1,000 ps)
   * - F1
     - A crate sends an early result for epoch 5 during epoch 0, which is
       inside the window and is held. The epoch length is changed before
       epoch 5 is released, numbering restarts at 0, and the new epoch 5 is
       merged with the old result (``epoch_messages`` without the flush).
     - medium
     - A restart empties the reorder buffer and makes epoch 0 the next to
       release. The merge engine has no restart input yet, and the RTL
       empties the buffer only on a release outside the window, which
       misses this case (see F14).
     - ``model/epoch_messages.m``; ``sim/unit/merge_engine`` numbering restart;
       ``sim/unit/top`` restart strobe at the new origin;
       ``tests/cases/restart_flush.json`` (results 7 epochs ahead held across
       a change from 32 to 8 slots, then no duplicate and one absent
       source in the new numbering, and a second round with results for
       epochs 0 and 5 held before any release, the failing case itself)
   * - F2
     - A result for epoch ``e`` that reaches the merge engine in the same cycle
       as the release strobe of ``e`` is written after the release has read the
       entry, so it is neither merged nor counted late and stays held outside
       the window (``merge_pipeline``, no bypass).
     - high
     - The window moves in the release cycle, so the result is late.
     - ``model/merge_pipeline.m``, ``sim/unit/merge_engine`` release-cycle
       results, run by ``make unit``
   * - F3
     - A result for ``e + 8`` in the release cycle of ``e`` is written to the
       entry that the release reads in that cycle. If the read returns the new
       data, the tag check fails and crate 0's accepted result for ``e`` is
       reported absent (``merge_pipeline``, write-first read).
     - high
     - The release reads the entry as it was before the write.
     - ``model/merge_pipeline.m``; ``sim/unit/merge_engine``
       ``release_cases.sh``, case ``e_plus_8``, and the random unit test,
       whose model reads the entry before a result for ``e + 8`` is written
   * - F4
     - If the release's clear overrides a result written to the same entry in
       the same cycle, an accepted result for ``e + 8`` is lost without a
       count, and a second copy is later accepted (``merge_pipeline``, clear
       wins).
     - high
     - A result write wins over the release clear. The reorder bank moves
       both ends of its window in the release cycle, and an entry that the
       release empties in that cycle counts as free.
     - ``model/merge_pipeline.m``; ``sim/unit/merge_engine``
       ``release_cases.sh``, case ``e_plus_8`` (every crate, a second copy
       later), and the random unit test. The pins cannot place a result in
       the release cycle
   * - F5
     - A commit armed again in the swap cycle stays pending after the swap, and
       the next release swaps back, so the new table is used for one epoch only
       (``merge_pipeline``, arm wins).
     - medium
     - The commit stays pending through the swap cycle, and arming it again
       then is ignored. Both cycles are taken at the merge engine's ports.
       A register write reaches the commit logic a cycle after the ports,
       so the swap is applied a cycle after the engine's release stage.
     - ``model/merge_pipeline.m``; ``sim/unit/merge_engine``
       ``release_cases.sh``, cases ``commit_0``, ``commit_1`` and
       ``commit_2`` (the write 0, 1 and 2 cycles after the strobe). The
       pins cannot time a write to one cycle
   * - F6
     - A crossbar that reads the live bank pointer while the swap lands a cycle
       later takes bit 0 from the old bank and bit 1 from the new
       (``merge_pipeline``, live pointer).
     - medium
     - The bank chosen for a release travels with it through the scan.
     - ``model/merge_pipeline.m``, ``tests/cases/subscription.json``
   * - F7
     - The second result group was placed in frame ``E (e + 1) + 1``, which
       ignores the origin, so with ``O`` = 64 and ``E`` = 8 the group lands 64
       slots early.
     - low
     - Frame ``O + E (e + 1) + 1``.
     - Second result group test (open, second group not built)
   * - F8
     - The configuration frame carried only the low 32 bits of the origin slot.
       A crate that retrains 2^32 slots (23 minutes) after the origin cannot
       rebuild it, its epoch numbers are wrong and every result it sends is
       late or early.
     - medium
     - The full 40-bit origin goes in bits 47 to 8 of the timestamp field, and
       the payload's copy must match.
     - ``tests/cases/origin_retrain.json`` (the testbench presets the time
       base to 2^32 + 1024 slots past an origin of 2^36 with
       ``+slot_preset`` and ``+origin_preset``, then training and a
       retrain)
   * - F9
     - The eye change was said to take 64 ticks, but ``LOADN`` takes up to 2
       ticks and 32 moves take 64.
     - low
     - Stated as 66 ticks, which still leaves 14 of the 80.
     - ``tests/cases/drift.json``
   * - F10
     - The largest probe fills the align window exactly: 18 moves out, 8 ticks
       of dwell and 18 moves back take 80 ticks at one move per two ticks. If a
       move takes effect later than assumed, the first bits after the window
       are sampled off centre.
     - medium
     - The schedule is fixed to the tick. If the ``DELAYF`` move latency
       exceeds two ticks, the limit on ``P`` drops to 17. It depends on the
       assumed ``MOVE`` rate, which is unconfirmed.
     - ``tests/cases/drift.json`` with the modelled move latency. Device figure
       unconfirmed (open)
   * - F11
     - Time in bits wraps after 6.5 days and slot numbers after 4.07 days, and
       nothing said how comparisons behave across the wrap.
     - low
     - Every comparison uses the difference modulo the field width, and epoch
       boundaries are found by counting slots. Hub time is the authority
       after a slot-number wrap, so the time of a slot is taken from the
       tick counter and never formed as ``160 n``.
     - ``tests/cases/slot_wrap.json`` (the testbench presets the time base
       to 512 slots before the wrap with ``+slot_preset``, then triggers
       across it and a retrain after it)
   * - F12
     - The ``clk_link`` to ``clk_sys`` crossing leaves 3.1 ns for clock-to-out
       and route, but a port at the die edge is much further than that from the
       merge engine.
     - medium
     - The holding register of each crossing sits beside its capture register
       next to the merge engine, and the long route is an ordinary ``clk_link``
       path that nextpnr times.
     - ``scripts/check_crossings.py`` on every seed of ``make full``, with
       12 ns windows since the tick parity is fixed (rows C1 and C8)
   * - F13
     - At the pins the forwarding latency follows the tap, so it moves by up to
       3 ns while a cable drifts, although the sampling-plane figure is
       fixed. The first statement of the range (0 to 3.5 ns of receive
       delay) left out the half bit to the mid-bit sample, and the top-level
       testbench measured 3.56 to 3.70 ns on links trained near tap 112.
     - low
     - The receive delay is stated as 1.0 to 4.5 ns, derived from the
       mid-bit sample, the tracked tap range and the lag of the sample
       behind the eye centre while a cable drifts (4.31 ns measured in the
       drift case), and the latency at the pins as 521 to 524.5 ns, under
       600 ns. The latency is counted from the latest result that arrived,
       so it differs by the links' receive delays when the latest crate's
       result is missing.
     - ``tests/cases/drift.json`` (latency check)
   * - F14
     - The merge engine's ports carry no indication that epoch numbering
       restarted, so the flush of F1 cannot be made exactly, and the results of
       the new epoch 0 are counted late.
     - medium
     - A one-cycle restart strobe, ``epoch_restart``, at tick 2 of slot
       ``O + 3`` from the time base through ``link_to_sys`` empties the
       reorder buffer before the first result of the new numbering.
     - ``epoch_restart`` from the time base through ``link_to_sys``; checked in
       ``sim/unit/top`` (time base) and ``sim/unit/merge_engine`` (emptying)
   * - F15
     - The sub-bit null never ran at a start under a parent. The cleaner is
       switched to the parent only once ``parent_clocks`` sees the parent
       clock in ``clk_link``, after start-up step 2, and it drops its lock
       while it pulls in, so step 5 found ``cleaner_lock`` low and skipped
       the null. In ``parent_drift`` our grid then sat 768 ps from the
       parent's clock, the data 0.59 bit after a grid edge, and ``L_up``
       rounded to the far edge (turnaround 1,187 ps short). With the null
       in place, ``two_hubs_drift`` still took ``T_pin`` a bit early on
       both hubs: their tap scans measured 50 and 44 taps per bit instead
       of 80, and ``C / taps_per_bit + 0.1`` passed 1 at ``C`` = 48 and 40.
     - high
     - Step 5 waits until the cleaner has been locked with the parent
       selected for 128 ticks, then searches afresh and nulls, within a
       time-out of 65,536 ticks. ``L_up`` rounds with ``floor(C /
       taps_per_bit)``, which matches the sampling edge's place 0 to 250 ps
       after our grid on the models and keeps the tap part at 0 while ``C``
       is below the measured taps per bit.
     - ``tests/cases/parent_drift.json``, ``tests/cases/two_hubs_drift.json``
       (turnaround), ``sim/unit/top`` (``tb_clock_reset`` with a cleaner
       that loses lock at the switch, which fails on the earlier
       ``parent_clocks``)
   * - F16
     - The PLL model ran from the phase at which it first measured its
       input and never followed it. A whole parent cable warming at
       20 ps/us moved the parent's data 5 ns against our sampling clock
       in ``two_hubs_drift``, four times faster than the tracker follows,
       and the hub counted 31 upstream frame errors and moved its crates
       2 ns against the parent.
     - high
     - The PLL model's anchor follows every input edge by a quarter of
       the error, at least 1 ps, so both PLLs follow the parent clock as
       a locked loop does.
     - ``sim/unit/top`` (``tb_ecp5_models``, 2 ns of input drift, which
       fails on the earlier model), ``tests/cases/two_hubs_drift.json``
   * - F17
     - The link monitor answers a read of crate 0's ``TOTAL_ACCEPTED``
       after 40 cycles. ``hub_regs`` gives up at 16 cycles and answers it
       as unmapped, and the next operation of the datagram, a read of
       crate 0's ``TOTAL_REJECTED``, is forwarded to the monitor in time
       for the late answer, which is taken as its own. The host reads the
       accepted total as the rejected one. The host port's own 64-cycle
       time-out has the same fault one level up.
     - high
     - Every request gets exactly one answer. A requester that times out
       keeps a flag that the target owes an answer and discards that
       answer when it comes. ``hub_regs`` keeps a flag per unit and
       answers an access to a unit that owes an answer as not carried out
       without forwarding it. The host port issues nothing while its flag
       is set and gives an operation up after 64 cycles of waiting. A
       timed-out operation is reported as not carried out (``reg_timeout``
       from ``hub_regs``), no longer as unmapped.
     - ``sim/unit/host_port`` (``tb_host_late_answer``, a target that
       answers after the time-out); it fails on the RTL before the fix
   * - F18
     - A port that gives ``accepted`` on every tick puts up to 216 pulses
       into the count of one total between two visits of the totals sweep,
       but the count was 5 bits wide. It wrapped every 32 pulses, so
       ``TOTAL_ACCEPTED`` lost 32 for every wrap with no flag, while the
       specification promised exact totals only up to 31 pulses in 256
       ticks.
     - medium
     - The counts are 8 bits wide, which holds the 216 pulses of the
       longest gap between visits (108 cycles with host reads), so every
       pulse is counted at any rate and the limit is gone from the
       specification.
     - ``sim/unit/monitor`` (``+burst``, 300 and 600 pulses on consecutive
       ticks); it fails on the RTL before the fix
   * - F19
     - A hub below a parent learnt the parent's align request on frame
       ``n`` only three ticks after the whole frame was delivered, 84 to 86
       bits after its last bit, and decides its own frame ``n`` 24 to 27
       bits before ``T_TA + R``. Requests were lost below ``R`` = 175, and a
       100 ns parent cable trains an ``R`` of 178, so it kept 3 bits of
       margin. Release 1.0's ``two_hubs_drift`` seed 141 sent a status frame
       where an align frame was requested, which this deadline would
       explain, though that run was not traced.
     - medium
     - The receive side hands over the type byte when the type symbol has
       decoded, 144 bits ahead of the frame, and the crate side writes its
       request into that frame's ring entry, matched by start time.
       Requests are honoured from ``R`` = 36 to 40, 138 bits of margin at
       100 ns.
     - ``sim/unit/upstream`` (type hand-over on every frame),
       ``sim/unit/upstream_tx`` (``receive_lag`` runs, ``R`` down to 0,
       plants ``early_entry`` and ``early_off``),
       ``tests/cases/two_hubs_long_cable.json``, which misses requests on
       the release 2.0 RTL with the cable at 110 ns
   * - F20
     - After F19, a frame in one of our probe windows whose type symbol the
       probe spoiled was known as lost only from its end, so the parent's
       request pair kept the whole frame's deadline. ``two_hubs_slip_drift``
       with the cable beyond 100 ns lost the pairs' second frames from
       ``R`` = 177 down, and at 100 ns only about 3 bits were left.
     - low
     - The receive side hands such a type symbol over as lost
       (``rx_type_lost``) in the tick of ``rx_type_valid``, and the crate
       side writes the frame's entry as lost, so it gets the type byte's
       deadline. A probe that turns the type symbol into another valid code
       group still leaves the whole frame's deadline (known issue).
     - ``sim/unit/upstream`` (every loss against the frame's end, plants
       ``type_lost_late``, ``type_lost_everywhere``, ``type_lost_never``),
       ``sim/unit/upstream_tx`` (``spoiled_type`` runs, plants
       ``lost_ignored`` and ``lost_plain``), ``two_hubs_slip_drift`` margin
       probe at ``R`` = 177 (``runs/type-symbol-loss.rst``)

Review of the second result group
---------------------------------

The second result group was reviewed the same way before its RTL was
written, from the requirements, the plan for the group and the specification
of the first release. G1 and G2 also fail on the first release, with dense
triggers or at ``E = 5``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1
     - A return-delay frame could go only in the result slot ``n``. At
       ``E = 5`` the group-1 merged frame of the epoch before always holds
       slot ``n`` (at ``E = 6`` the group-2 one does), and a trigger in slot
       ``n`` of every epoch does the same at any ``E``. A retraining link
       then stays in its start state and a drifting cable's eye change never
       finishes. Pings, which wait for the pending change, stop too.
     - high
     - The return-delay frame goes in the first slot that no frame of higher
       rank takes and names the first ``F`` from three frames on for which
       neither ``F - 1`` nor ``F`` is a result frame of either group. The
       release-length run of this case then found the port pinging once
       per 512 slots, not 256, and dropping a ping that fell due during an
       eye change. The ping now follows the last one by 256 slots and a due
       ping waits for the change.
     - ``tests/cases/group2_drift.json`` (``E`` = 4, 5 and 6, with and
       without group 2, triggers in every free slot), whose ``E = 5``
       variants failed the ping count on the release 2.0 candidate
   * - G2
     - At ``E = 4``, ``ALIGN_PERIOD = 8``, both groups and one table trigger
       per epoch, the hub windows take slots ``8k + 3`` and ``8k + 4`` and
       the triggers the two slots left, so sync, ping, configuration and
       return-delay frames get no slot. A results disable never reaches a
       crate.
     - medium
     - The first slot after each hub window that is neither merged nor in a
       window is a link management slot and never carries a trigger. The
       blocked run and the lead are derived again (Lead, in the Timing hub
       specification): 7 slots, so ``LEAD`` stays 16 with 3 slots spare.
       At ``E = 5`` with ``ALIGN_PERIOD = 8`` the run reached 12 slots, so
       ``ALIGN_PERIOD`` is now at least 9, where the run is at most 7 for
       every ``E`` from 4 to 40.
     - ``tests/cases/group2_full_rate.json``
   * - G3
     - A parent with the second group moves its hub window off ``n + 6``. At
       ``E = 5``, ``ALIGN_PERIOD = 16`` it sends the window in slots 17 and
       18 while the child predicts 16 and 17, probes a live merged frame and
       walks its eye centre to the probe margin every 80 slots.
     - medium
     - Hub windows avoid ``n + 5`` and ``n + 6`` whether group 2 is enabled
       or not, and the child predicts them so. A hub of release 1 under this
       hub is stated as not supported. The child also predicts the
       windows that a merged slot moved, so it uses every window. The
       two-hub case then showed a second fault. Until key 0x01 arrives the
       child predicts with ``E = 8``, and a window it predicted that way
       probed the parent's key 0x03 in the frame after key 0x01, so one hub
       never enabled its results. The child now uses no window before key
       0x01 has arrived and none predicted before a key 0x01 was loaded.
     - ``tests/cases/two_hubs_group2.json``, which failed on the release
       2.0 RTL with one hub returning no result frame; the upstream unit
       testbench at ``E = 4`` and 5 with a release-2 parent uses every
       window
   * - G4
     - Absent, late, duplicate and early counters per crate and per group
       add 32 16-bit counters (about 670 LUT equivalents) and a wider read
       multiplexer (about 440), most of the 1,146 that a tenth of the merge
       engine allows.
     - medium
     - The per-crate counters count both groups, and four engine-wide
       counters count group 2 alone.
     - ``make sizes-compare BASE=26525d7`` (both trees in one run, merge
       engine at most 1.10 times release 1.3's LUT equivalents): 12,566
       against 11,484, 1.0942 times, on ``32bd4ee``
   * - G5
     - The 144-bit history entry has no spare bit, so the group-1 and
       group-2 merged frames of one crate and epoch differ only in time,
       which an origin change or a ``clk_link`` reset makes ambiguous. A
       145th bit would add a block RAM.
     - low
     - The time field gives its top bit to the group (43 bits, 19.5 hours
       before it wraps).
     - ``tests/cases/group2_history.json``
