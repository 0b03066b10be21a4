Hub verification plan
=====================

The hub is checked in one top-level testbench that sees it only at its
pins. Eight crate models sit behind their own cables, a PHY and host model
talks to the hub over RGMII, and a line monitor on every crate pin of the
hub decodes each frame with the time of its first bit. A reference model
takes these frames and predicts, from the Timing hub specification alone,
what the hub must send next and when. It never looks inside the RTL, so it
stays an independent check of it.

Testbench
---------

``sim/tb/tb_hub.sv`` holds the hub, a jitter cleaner model driving
``clk_ref`` from a local 125 MHz oscillator, and for each crate a
``model_crate`` with three ``model_cable`` instances (``fclk`` and ``txd``
toward the crate, ``rxd`` back). Two ``model_line_monitor`` instances per
crate watch ``crate_txd`` and ``crate_rxd`` at the hub pins, recovering
their bit grid from the line itself. ``sim/tb/model_phy.sv`` is the PHY and
the host. It answers ARP requests for the host address, resolves the hub
by ARP and then carries out register reads and writes as UDP datagrams in
the format of the Timing hub interface, "Register access over UDP". It
checks the FCS, the IPv4 header checksum, addresses, ports, sequence
numbers and opcodes of every reply, and it flags any change on the RGMII
transmit pins within 400 ps of its sampling point (2 ns after each
``rgmii_txc`` edge, the PHY's own transmit clock delay). It drives
``rgmii_rxc`` a quarter period after the data, as a PHY with its receive
delay enabled does.

A parent model (``model_parent``) sits on the upstream port behind three
cables of its own, and the cleaner takes the parent's clock from the
``up_pclk`` cable, as the board fans it out. The parent stays silent, with
``up_pclk`` and ``up_prxd`` low, unless a case sets ``parent``. When it
runs, its cables are drawn from 0 to 100 ns, the clock within 100 ps of the
data toward us and the return within 400 ps, and the parent's asymmetry is
set from the two data cables, because the hub times its frames from the
``up_prxd`` pin. The reference then adds the parent offset ``Delta`` to
every sync and trigger time that it checks, and host trigger times are
written in the parent's scale.

``sim/tb/tb_reference_pkg.sv`` contains the reference model. Its checks
are listed below with the figure of the specification each one rests on.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Specification section
   * - Transmit grid
     - Every hub output frame starts within 100 ps of ``t0 + 320 ns n``,
       and no slot is empty. ``t0`` is taken from the slot number of the
       first sync or ping frame.
     - Units and grid
   * - Sync and ping slot fields
     - The slot number in a sync or ping frame equals its slot at the pins.
     - Frame types
   * - Sync time
     - A sync frame's time lies within one bit of ``160 n`` plus the
       ``txd`` cable delay, modulo 2^48. The slot ``n`` is counted on from
       the first slot number seen and does not wrap at 2^40.
     - Time and triggers
   * - Epoch configuration
     - The origin is the 40-bit field of the timestamp, and the payload
       repeats its low 32 bits. A new origin is a multiple of 64 at least
       64 slots ahead, and every port names the same one.
     - Frame types, Epochs and results
   * - Receive grid
     - Every crate frame on a trained link reaches the hub pins between
       1.0 and 4.5 ns before bit ``160 n + 380`` of hub time, the receive
       delay that the specification states.
     - Round trip and delay, Forwarding latency
   * - Merged slot
     - Merged epoch ``e`` leaves in slot ``O + E (e + 1) + 5`` on all
       eight ports, in the same picosecond, and a reserved slot carries
       nothing else.
     - Forwarding latency
   * - Source mask
     - Bit ``i`` is set exactly when crate ``i``'s result for the epoch
       was accepted under the acceptance rules (valid frame, not late,
       not a duplicate, not more than 7 epochs early).
     - Epochs and results
   * - Payload
     - Each subscribed bit equals the selected source bit, 0 for an index
       from 384, from the bank in force for that epoch.
     - Subscriptions
   * - Bank switch
     - The new bank applies from the commit epoch exactly, and
       ``SUB_ACTIVE_EPOCH`` reads that epoch.
     - Subscriptions
   * - Forwarding latency
     - From the end of the latest accepted result at the pins to the first
       bit of the merged frame, between 521 ns and 524.5 ns, for every
       merged frame.
     - Forwarding latency
   * - Latency spread
     - Merged frames whose latest accepted result came from the same crate
       have exactly the same latency over the whole run, resets included
       (twice ``jitter_ps`` is allowed when cable jitter is on). A crate
       whose return cable has drifted during the run is left out of this
       comparison, but not of the range above.
     - Forwarding latency
   * - Link delays
     - ``ROUND_TRIP`` lies within 16 (one bit) of the cable round trip,
       ``ONE_WAY`` within 16 of the ``txd`` cable delay, and both repeat
       exactly after every reset.
     - Round trip and delay
   * - Triggers
     - A trigger frame reaches every trained crate ahead of its fire time,
       every crate model fires within one bit of ``t0 + 2 ns T``, and the
       fire instants of all crates lie less than one tick (8 ns) apart. The
       widest spread is reported, and a spread over one bit is an error of
       its own (see below).
     - Time and triggers, The one-bit limit in a hierarchy
   * - Counters
     - The growth of ``ABSENT_COUNT``, ``LATE_COUNT``, ``DUPLICATE_COUNT``,
       ``EARLY_COUNT``, ``FRAME_ERRORS`` and ``RETRAINS`` between two reads
       matches the events the model saw between them.
     - Epochs and results, Link loss and retraining
   * - Frame integrity
     - No hub output frame fails to decode, no crate model counts a
       receive error, and no crate frame fails unless a fault put it there.
     - Frame format
   * - Restart after a reset
     - After a ``clk_link`` or full reset, the first hub frame that decodes
       cleanly opens with the negative-disparity comma (``0011111010`` in
       transmission order).
     - Resets

The round trip the model expects is the ``fclk`` cable plus the ``rxd``
cable plus the crate model's transmit phase (``tx_phase_ps``), because a
crate that launches late looks like a longer cable to the hub. The host
writes each link's ``ASYMMETRY`` from the cable values before training so
that ``ONE_WAY`` can be held to the ``txd`` cable. For example, with a
12.0 ns ``txd`` cable, a 12.3 ns ``rxd`` cable and a 0.9 ns crate phase,
the round trip is 25.2 ns (201.6 sixteenths), ``ASYMMETRY`` is
``(12.0 - 13.2) / 0.125 = -9.6``, written as -9, and ``ONE_WAY`` must read
within 16 of 96.

Each line monitor takes its running disparity afresh from the first comma
after a line gap or a reset, as a receiver does after a ``clk_link`` reset.
A gap is a run of more than five equal bits, which no 8b/10b stream
contains, or a pause of more than two ticks in the forwarded clock of a
crate model's receiver. The testbench also tells the monitors on the hub
outputs when it asserts and releases a ``clk_link`` or full reset. Only the
disparity carried across the comma is waived. Every frame is still checked
in full, and the resynchronization ends with the first frame that decodes
cleanly.

A full reset or a power cycle stops ``clk_ref`` through an enable that
passes only while the cleaner output is low, as in a clock gate, so the
reference always returns with a whole pulse. With a plain AND gate an
enable that rose in mid-pulse started ``clk_ref`` with a runt, and the PLL
model ran the whole hub about 1.5 times too fast under lock, so no link
trained. ``tb_hub`` and ``tb_two_hubs`` also check the hub's clock rate.
Every 2,000 ``clk_link`` periods out of reset must take 16 us within a
tick.

The latency is grouped by the crate whose result arrived last because the
receive delays of two links differ. For example, when crate 1's result for
an epoch is dropped and crate 5's becomes the latest, the latency at the
pins changes by the difference of the two links' receive delays (250 ps in
the ``faults`` case), while the figure at the sampling plane stays the
same.

The acceptance rules are applied at crate frame granularity. A result in
crate frame ``m`` is late if its epoch's result frame is before ``m``,
because the release of an epoch follows the end of its result slot. It is
early if its epoch is more than 7 beyond the first epoch whose result
frame is at or after ``m``.

Tests
-----

Each test is a JSON file in ``tests/cases/`` with a short CI version and a
long release version. ``sim/run_tests.py`` builds the testbench once and
runs them.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Design review findings
   * - ``basic``
     - Trains all eight links with random cables (up to 60 ns of skew),
       loads a random subscription table through UDP writes, commits it,
       enables results and checks every merged frame and its latency.
       Malformed datagrams must be dropped without a reply.
     - R3
   * - ``resets``
     - Full resets (reference clock stopped until the PLL drops lock) and
       forced resets of ``clk_sys``, ``clk_link`` and ``clk_rgmii_rx``
       alone, at random times in mid-traffic. A register read is sent to
       arrive as each reset ends. After each reset every link must report
       the same ``ROUND_TRIP``, ``ONE_WAY`` and ``RETURN_DELAY`` as before,
       the forwarding latency must keep its value, and the hub outputs must
       restart with negative running disparity.
     - R3, R4
   * - ``reserved_slots``
     - Queues bursts of twenty triggers, 160 bits apart and 48 us ahead,
       as fast as the register path accepts them, while merged frames
       flow. Merged frames must keep their slots and their latency, and
       every trigger must fire.
     - R2
   * - ``triggers``
     - Sends triggers with random cables and crate phases. All eight
       crate models must fire on one tick, each within one bit of the hub
       instant. Seeds 43 and 44 at a release fire across 2,034 and
       2,126 ps, over one bit but inside the 2,500 ps that rounding and
       measurement allow, so they stay listed misses of the one-bit spread.
       ``+plant=tick`` must fail the tick check.
     - R5
   * - ``faults``
     - A result with a bad CRC (crate 1), a dropped result (crate 2), a
       result sent one epoch early so that the real one is a duplicate
       (crate 3), a late result (crate 4), a result ten epochs ahead
       (crate 5) and a link drop of 20 frames mid-epoch (crate 6). The
       masks, the counters, the retraining of crate 6 alone and its
       ``LAST_GOOD_ROUND_TRIP`` and ``LAST_GOOD_ONE_WAY`` are checked.
     - R6
   * - ``clock_phase``
     - Runs ``basic`` with each ``CLKDIVF`` start phase (``+clkdivf_phase``
       of the primitive model). The runner compares the reported link
       delays and forwarding latency of the two runs line by line.
     - R7
   * - ``subscription``
     - Writes a second table under full traffic and commits it six epochs
       ahead. Crate 0 takes one bit from each of the eight crates. A shadow
       write while the commit is pending must be rejected and counted, and
       no merged frame may mix the two tables.
     - R9, R13
   * - ``drift``
     - Lengthens the cables of crates 0, 3 and 6 and shortens those of
       crates 1, 4 and 7, all three pairs of a cable alike, by more than a
       bit time (2.5 ns at 2 ps/us in CI, 8 ns at 2 ps/us at a release).
       The receiver sees twice the drift, through the forwarded clock and
       the return pair, so 4 ps/us, below the 4.9 ps/us that one tap
       (25 ps, assumed) per align window of the default 16-slot period
       follows. No frame error, absent source or receive-grid
       violation may occur, every sync frame must follow the ``txd``
       cable within a bit, ``ROUND_TRIP`` and ``ONE_WAY`` must match the
       drifted cables, every latency must stay in range and the drifting
       links must make eye changes. A drift of the return pair alone is an
       asymmetry change, which the hub cannot follow by design (Round trip
       and delay).
     - R3
   * - ``full_rate``
     - Sets the shortest epoch (4 slots), so that results arrive at the
       highest rate, and sends triggers. Nothing may be dropped.
     -
   * - ``upstream_resets``
     - Under the parent model: resets of ``clk_parent`` alone (forced
       ``rst_parent``) and power cycles, each with a new random cleaner
       phase. The parent's round trip of our link must equal the two data
       cables within half a bit, and repeat within 50 ps over a
       ``clk_parent`` reset, ``UP_RX_LATENCY`` must repeat over a
       ``clk_parent`` reset, ``UP_FRAME_ERRORS`` must stay 0, the adopted
       offset must lie within half a bit of the true offset, and crates
       must fire within 1875 ps of the parent's instant.
     - R8, R12, S4, S6
   * - ``parent_loss``
     - Stops the parent clock for 2 us and, at a release, also for 200 us.
       ``STATUS`` must flag the loss with the crate links still up and
       ``cleaner_select`` must be low. The cleaner model must still be in
       holdover after a loss shorter than its lock delay, and locked to the
       local oscillator after one longer than the lock delay and 10 us of
       settling. ``TIME_LO`` must keep counting,
       ``PARENT_LOSSES`` and ``HOLDOVER_ENTRIES`` must grow by one, and
       the upstream link must stay down until the cleaner has relocked and
       524 us have passed. Crates must then fire on the parent's instant
       with the offset kept.
     - R10
   * - ``parent_drift``
     - Lengthens the parent's data cable by 3 ns at 4 ps/us (9 ns at a
       release) against a steady clock cable. ``UP_FRAME_ERRORS`` must
       stay 0 with at least one upstream eye change, the parent must see
       no error and command no return-delay change, ``UP_DELTA_CHANGES``
       must not move, and crates must still fire on the parent's instant.
     - C5
   * - ``two_hubs``
     - Two hubs under one parent, four crates each (``sim/tb/tb_two_hubs.sv``).
       Power cycles of one hub at a time with a new cleaner phase, then a
       ``clk_link`` reset of one hub alone. After each, crates under both
       hubs must fire within 1875 ps of the parent's instant.
     - S6, C3, C4 (reset)
   * - ``two_hubs_drift``
     - The same two hubs while all three parent cables of one hub drift by
       5 ns at 20 ps/us (16 ns at a release). The cables are lengthened,
       or shortened where that would take one past the 100 ns of cable
       that the specification supports. Crates under both hubs must still
       fire on the parent's instant, with no error at either end.
     - C4 (drift)
   * - ``two_hubs_long_cable``
     - The same two hubs with the parent cables of one hub at 100 ns, the
       longest that the specification supports. The longest of the three
       pairs is placed at 100 ns and the other two keep their drawn skews
       below it. The cables drift 3 ns shorter at 20 ps/us and back to
       100 ns (16 ns each way at a release). The parent must have sent
       align requests in each leg, every one must be answered with an
       align frame, and crates under both hubs must fire on the parent's
       instant after each leg. A ``parent_cable_ps`` past 100 ns fails at
       once, and a longer cable is set only as a margin probe
       (``+margin_probe_ps``).
     - C4 (drift)
   * - ``two_hubs_slip_drift``
     - The same two hubs with only the parent's data pair toward hub 0
       (``up_prxd``) drifting, at 4 ps/us against a steady clock pair. It
       starts 1.2 ns below 100 ns and is lengthened to exactly 100 ns. At a
       release it starts 6 ns below, and after reaching 100 ns it is
       shortened by 12 ns, so that the slip moves to either side of 32.
       Every leg must make an upstream eye change, the parent must have
       sent align requests in each leg and every one must be answered, the
       parent must command no return-delay change, ``UP_DELTA_CHANGES`` and
       ``UP_RETRAINS`` must not move, and crates under both hubs must fire
       within 1875 ps of the parent's instant after each leg.
     - C4 (drift), C5
   * - ``two_hubs_relock``
     - The same two hubs, with the parent clock of one hub at a time lost
       for 2 us or 60 us (past the cleaner's 40 us lock delay). The cleaner
       relocks at a new phase, a random number of bits plus half a bit
       (within 200 ps) from the old one. The hub must flag the loss with
       its crate links up and bring the upstream link back, and the host
       adopts a held offset. Crates under both hubs must then fire within
       1875 ps of the parent's instant, and no crate may move more than
       750 ps against it across the loss, twice the hub level's residual
       shares (250 ps and 125 ps). As in ``two_hubs``, neither end may
       count an error and ``UP_FRAME_ERRORS`` must stay 0. One loss in CI
       on seeds 191 and 192, eight at a release.
     - C4 (relock)
   * - ``two_hubs_restart``
     - The same two hubs under a parent whose ports restart their training
       every 40 slots while a hub sends nothing, with the parent's data
       655 ps after its clock at the hub's pins. A release adds 463, 560
       and 671 ps, and 655 ps with results on, so that the parent also
       sends merged frames while it trains. Each hub is trained at start-up
       and again after each of four retrain requests (``UP_RX_CONTROL`` =
       0x3, nine at a release). ``UP_EYE`` and ``UP_RX_LATENCY`` are read
       50 slots after the receive side is up. Once the parent has trained
       the hub, its frames must start at ``up_ptxd`` within half a bit plus
       150 ps (1,150 ps) of ``T_TA + R`` after the parent's frames at
       ``up_prxd``, and within half a bit of where they started in the
       first training. Near half a bit of skew both grid edges lie inside
       that limit, which is why the CI run uses 655 ps.
     - R8, F15
   * - ``sequencer_slots``
     - Loads a schedule table of ``E - 3`` entries per epoch, one for each
       free slot on average, while merged frames flow. Every table trigger
       must fire at all eight crates within one bit of its instant, every
       port must send it in the same slot, never in a merged slot of
       either group, with no trigger missed or entry skipped, and the
       merged frames must keep their slots and latency.
     - R2
   * - ``sequencer_blocked``
     - One table trigger per epoch at the shortest epoch, with
       ``ALIGN_PERIOD`` 9, so that the align window walks across every
       position of the epoch. The same checks as ``sequencer_slots``, and
       every hub align window must start at the first clear pair at or
       after a slot number that is a multiple of ``ALIGN_PERIOD``. At a
       release every table slot is run, with periods 9, 10 and 11.
     - C2
   * - ``retrain_alone``
     - Drops crate 2 for 20 slots while its three cables grow by 3 ns. It
       must retrain alone while the others merge, show the new
       ``ROUND_TRIP`` and its old delays in ``LAST_GOOD_*``, and grow
       ``TOTAL_DOWNS`` by one. After a ``clk_link`` reset alone, every link
       must show its delays from before the reset both as current and last
       good values, and ``TOTAL_DOWNS`` must not move.
     -
   * - ``reset_state``
     - Runs 12-slot epochs with results on and retrains crate 5 once
       through ``LINK_CONTROL``, so that its retrain toggle is odd. After a
       ``clk_sys`` reset alone, with a read in the first cycle after it,
       ``CONTROL`` and ``EPOCH_LENGTH`` must read their defaults, the pins
       and every crate model must show 8-slot epochs from a new origin with
       results off, ``RETRAINS`` must not grow on any link and
       ``TOTAL_DOWNS`` must read 0. The length and results are then written
       again, and after a ``clk_rgmii_rx`` reset alone the registers, the
       pins and the crates must still agree.
     - X2, X3
   * - ``link_reset_state``
     - Runs 12-slot epochs with results on and resets ``clk_link`` alone
       for 3 us, with a read of ``STATUS`` and every ``LINK_STATE`` sent
       200 ns into the reset. The host never rewrites a register. The read
       must be answered after the reset with every crate link down.
       ``EPOCH_LENGTH`` must still read 12 and ``CONTROL`` results on, the
       pins and every crate model must show 12-slot epochs with results on
       within 400 slots of the links coming up, the delays must repeat, and
       merged frames must follow on that grid.
     - X3, X9 (from the pins)
   * - ``history``
     - Arms a capture of crate 3's results and crate 5's merged frames
       (``HIST_SELECT`` 0x2008) at 32-slot epochs, reads it back while it
       runs, following the writer, and reads the rest after a stop. Every
       entry must match a frame seen at the pins in kind, crate, timestamp
       and payload, at tick 146 to 149 after ``40 n`` for a result from
       crate frame ``n`` and 15 to 18 ticks before ``40 m`` for a merged
       frame in slot ``m``, one value each throughout. No entry may read
       invalid, ``HIST_DROPS`` must stay 0, and each selected source must
       give one entry per epoch. At a release every source is also
       selected at once.
     -
   * - ``mdio``
     - Clause 22 reads and writes through ``MDIO_REQUEST`` and
       ``MDIO_STATUS`` against the PHY model on ``phy_mdc`` and
       ``phy_mdio``, over several PHY and register addresses. Every frame
       at the pins must match its request bit for bit, with MDC's period
       and low time, MDIO changing only near the fall of MDC and released
       in the turnaround. Busy must read set until the frame's last MDC
       fall, a second request while busy must be rejected and counted in
       ``MDIO_REJECTS``, operation codes 0 and 3 must start nothing, and
       the PHY's registers must match a shadow copy. ``plant=mdio_data``
       and ``plant=mdio_clock`` must fail. At a release the PHY answers
       with 0 and 300 ns of delay.
     -
   * - ``parent_link``
     - The parent model against a crate model (``sim/tb/tb_parent_link.sv``),
       as described in the Verification models document.
     - S4 (model)
   * - ``restart_flush``
     - At 32-slot epochs crates 3 and 5 send a result 7 epochs ahead of
       the next release, which the hub holds. Results are then disabled,
       the length set to 8 and results enabled again, so the numbering
       restarts at a new origin before that epoch is released. Crate 5
       sends its result for the same epoch number in the new numbering and
       crate 3 drops it. No ``DUPLICATE_COUNT`` may grow, and crate 3 must
       be counted absent for that epoch. A second round changes to 16-slot
       epochs, holds every crate's result for epoch 0 and those of crates
       3 and 5 for epoch 5, and disables results before epoch 0 is
       released, so that the next epoch to release is still 0 when the
       length changes to 8. The same checks follow, with crate 3 absent in
       the new epoch 5.
     - F1
   * - ``origin_retrain``
     - Starts the time base 2^32 + 1024 slots after an origin at slot
       2^36 (see Time base preset). Every link trains there, crate 2 drops
       for 20 slots and retrains, and no ``ABSENT_COUNT``, ``LATE_COUNT``,
       ``DUPLICATE_COUNT`` or ``EARLY_COUNT`` may grow outside the drop.
     - F8
   * - ``slot_wrap``
     - Starts the time base 512 slots before the slot-number wrap, with
       the origin there. Triggers fire from 2,000 bits before the wrap to
       3,000 after it, epochs run on across it, then crate 4 drops and
       retrains and a second set of triggers must fire at every crate. No
       result may be counted absent, late, duplicate or early outside the
       drop.
     - F11

The CI versions took the following simulated and wall times on this
machine, with ten runs at once after a build of 84 s. The whole set took
4 min 20 s of wall time and about 18 min of CPU time.

.. list-table::
   :header-rows: 1

   * - Case
     - Simulated (us)
     - Wall (s)
     - Result
   * - ``basic``
     - 524
     - 98
     - pass
   * - ``resets``
     - 669
     - 124
     - fail (restart after a reset)
   * - ``reserved_slots``
     - 400
     - 77
     - pass
   * - ``triggers``
     - 188
     - 31
     - pass
   * - ``faults``
     - 328
     - 61
     - pass
   * - ``clock_phase`` (two runs)
     - 284, 304
     - 51, 50
     - pass, and the two runs compare equal
   * - ``subscription``
     - 726
     - 143
     - pass
   * - ``drift``
     - 882
     - 176
     - pass
   * - ``full_rate``
     - 285
     - 51
     - pass

On one core the set would take about 15 minutes. Most of it goes into
training (about 50 us of simulated time per start), the 384 table writes
and the drift itself. The release versions ran once on ``75511dd``
(Release-length runs of the acceptance set, in ``runs/``). ``parent_loss``,
``upstream_resets`` and ``two_hubs`` ran again at release length after the
clock gate, the PLL model's period check and the holdover expectation
described below (Power cycles and parent-clock losses at release length,
in ``runs/``).

The cases for the upstream port, the trigger sequencer, the link monitor
and the frame history were written before those units were merged. Without
its unit a case stops at once with an error. On the merged design the
first run (commit ``ace4a53``, CI lengths) failed eight of them. The fixes
that followed were in the testbench as often as in the RTL, and on
``e76668d`` (the clean-clone CI run) the results are these:

.. list-table::
   :header-rows: 1

   * - Case
     - Result on ``e76668d``
   * - ``sequencer_slots``, ``parent_link``
     - Pass
   * - ``sequencer_blocked``
     - Passes since the align period boundaries fall on multiples of
       ``ALIGN_PERIOD`` after every write
   * - ``history``
     - Passes since the specification gives the merged frames' time as
       measured (tick 21 of the slot before)
   * - ``retrain_alone``
     - Passes since the two-cycle check exempts the edge at which
       ``rst_link`` clears a stage
   * - ``upstream_resets``
     - Passes since the reference model clears the parent offset at a full
       reset, as the hub does
   * - ``parent_loss``
     - Passes since the testbench times both ``TIME_LO`` reads from their
       start
   * - ``parent_drift``, ``two_hubs_drift``
     - Fail, listed: the parent measures our turnaround about 1 ns short,
       and under drift the upstream receiver goes down instead of making an
       eye change
   * - ``two_hubs``
     - Fails, listed: after a power cycle one hub counts 8 upstream frame
       errors. The missed align answers it first showed are fixed

Two-cycle checks
~~~~~~~~~~~~~~~~

``sim/tb/crossing_checks.sv`` holds one check per crossing direction, and
``sim/tb/crossing_binds.sv`` binds them to every ``link_to_sys`` and
``sys_to_link`` in the RTL builds of ``tb_hub``. A ``link_to_sys`` stage must
not change on the ``clk_link`` edge just before the ``clk_sys`` edge that
takes it, except on an edge where ``rst_link`` clears it, and the data of a
``sys_to_link`` must not change between the two ``clk_link`` edges before its
capture. ``tests/cases/parity_fault.json`` delays the tick parity
detector's route by 6 ns, which turns the parity round, and passes only when
the checks report it.

The ``link_to_sys`` check is skipped at a ``clk_sys`` edge with no
``clk_link`` edge in the 12 ns before it, which happens only when the clocks
restart after a full reset (see Crossing check in the Clock and reset
plan). The crossing testbench of ``sim/unit/top`` covers this. With
``+pause`` it stops both clocks for 2 us right after each of eight stage
loads and restarts them as the PLL model does, and it must pass. The same
run with ``+wrong_phase`` as well must fail. Before the exception, the
``+pause`` run failed at the first ``clk_sys`` edge after each stop, as
``resets`` did at release length.

Each case was also run against its unit's sources before the merge, with
these results.

.. list-table::
   :header-rows: 1

   * - Case (CI length)
     - Result against the unit's sources before the merge
   * - ``sequencer_slots``
     - Passes: 30 table triggers fired at all eight crates, worst 824 ps
       from the hub's instant, no free slot left idle in the checked
       epochs. With ``plant=table_fire`` it fails
   * - ``sequencer_blocked``
     - Passes: all 12 table triggers fired on their bit (worst 1005 ps),
       none was missed, none took a merged slot, and no hub align window
       was misplaced. The window check failed on the time base that
       counted the period from its own start (an align frame in slot 710
       with ``ALIGN_PERIOD`` 9)
   * - ``retrain_alone``
     - Against the merged design without the link monitor: the dropped
       link retrains alone with the new round trip, and ``LAST_GOOD_*``
       hold the old delays, also across a ``clk_link`` reset. It fails
       because ``TOTAL_DOWNS`` cannot be checked
   * - ``history``
     - Passes: 18 entries read during and after the capture, results at
       tick 147 and merged frames 17 ticks before their slot, no invalid
       entry, no drop. With ``plant=history_time`` it fails
   * - ``upstream_resets``
     - Fails. While the parent model asked for training mode every 16
       slots of its tap scan, the receive side stayed in tap scan for
       1150 us (``UP_RX_STATE`` 0x601, ``UP_EYE`` 0x0010503b). Asking every
       256 slots, the upstream link came up 723 us after the start, the
       adopted offset lay 1/16 bit from the true one, and the turnaround
       error was -455 ps. Over a ``clk_parent`` reset the parent's round
       trip (43,374 ps) and ``UP_RX_LATENCY`` (63 bits) repeated, and after
       a power cycle the turnaround error was -137 ps. No crate fired on the
       parent's instant, because those sources leave the offset out of the
       time base. After the power cycle the crates' sync frames carried
       their slot start plus 452,043 bits, the time since the first start,
       before any offset had been adopted
   * - ``parent_loss``, ``parent_drift``, ``two_hubs``, ``two_hubs_drift``
     - Not run against the unit's sources

``resets`` fails because the hub opens the first frame after each
``clk_link`` and full reset with the positive-disparity comma
(``1100000101``). Every other check of that case passes, the frames after
the reset included.

Design review findings R1 and R11 concern the pin plan and place and
route, and are covered outside this testbench.

Design review findings F2, F3, F4 and F5 have no testbench case. F2 to F4
need a result to reach the merge engine in the ``clk_sys`` cycle of a
release strobe. On a trained link a result reaches the engine 6 ticks
before the strobe of its own slot, or a whole number of slots away from
it, so no crate frame can be placed in that cycle from the pins. F5 needs
``SUB_COMMIT`` to land in the ``clk_sys`` cycle after a release that
swapped banks. A register write crosses RGMII and the host port, and its
cycle of arrival cannot be set from the pins to within one 16 ns cycle, so
a test would have to sweep the write time and could not tell which write
hit. These findings are left to the merge engine's unit tests (see Merge
engine release cycle).

Time base preset
~~~~~~~~~~~~~~~~

Findings F8 and F11 need the slot counter 2^32 slots past the origin (23
minutes) or at the slot-number wrap (4.07 days). ``tb_hub`` takes
``+slot_preset=S`` and ``+origin_preset=O`` for these runs. At the first
``clk_link`` falling edge after ``rst_link`` ends, the testbench adds ``S``
to every slot count of ``time_base`` by hierarchical assignment (``slot``,
``ahead_slot``, ``next_slot``, ``lead_slot`` and their registered
increments), ``40 S`` to ``tick``, ``160 S`` to ``next_slot_bits`` and
``next_slot_time``, sets ``epoch_origin`` to ``O`` and moves the epoch
counters on by ``(S - O) / 8``. ``O`` defaults to ``S``. It must be a
multiple of 64 and ``S - O`` a multiple of 8, the epoch length after reset,
so that the position within the epoch does not change. No port has sent a
frame at that point, so the hub then runs as one that started that long
ago. The preset is in the testbench only and is left out of netlist runs.
The reference model takes ``O`` as its epoch origin after every restart.

Only ``basic`` and ``subscription`` load a full subscription table,
because 384 register writes take about 220 us of simulated time. The
other cases set ``table`` to 0, and their merged payloads are not
checked, while masks, slots and latency still are.

Each register write takes about 0.5 us through the host port, and a
trigger needs three of them, so the host can queue one trigger every five
slots or so. ``reserved_slots`` therefore cannot keep a trigger waiting
for every free slot. ``sequencer_slots`` does, with the schedule tables,
which read up to eight entries per slot.

A history entry takes five reads, about 2.5 us, while a capture of every
source writes 16 entries per epoch. The readout can follow the writer
only with a few sources and long epochs, so ``history`` selects two
sources at 32-slot epochs, and the release run that selects all 16 reads
most of its capture after the stop.

The tracker follows one tap (25 ps) per align window, which is 4.9 ps/us
at ``ALIGN_PERIOD`` 16. Both versions of the drift test stay below that
rate (4 ps/us in CI, 2 ps/us at a release). A first version that drifted
all three cables of a crate at 100 ps/us lost frames, as it must.

Second result group
-------------------

The crate model sends a group-2 result frame in frame ``n + 1`` while key
0x03 has bits 0 and 1 set, and the reference model keeps a second set of
held results, banks and latencies for group 2. It checks every 0x09 frame
against the bank that the epoch's 0x04 frames came from, expects an idle
frame in slot ``n + 6`` for a crate whose subscribe bit is clear, and fails
on an align request on either result frame. Group-2 payloads are drawn
from the same source index space, over the group-2 results.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Design review findings
   * - ``group2_basic``
     - Both groups at the default epoch, every crate taking one bit of each
       of the eight crates in each group. Merged frames of both groups and
       one latency per group, 520 ns at the sampling plane
     -
   * - ``group2_unsubscribed``
     - As ``group2_basic`` with crate 5 not subscribed to group 2, which
       must get an idle frame in every slot ``n + 6``
     -
   * - ``group2_faults``
     - Missing, late, duplicate, early and corrupt group-2 results. The
       per-crate counters count both groups and the ``G2_*`` counters
       group 2 alone
     -
   * - ``group2_commit``
     - A subscription commit armed in each ``clk_sys`` cycle around the two
       releases of an epoch. Both groups of every epoch must come from one
       bank, and the swap must come at a group-1 release
     -
   * - ``group2_enable``
     - Group 2 switched on and off through ``CONTROL`` bit 2, and a write
       of bit 2 while results are enabled, which must leave it unchanged
       at the pins and in every crate
     -
   * - ``results_enable``
     - Writes ``EPOCH_LENGTH`` 16 while the links train, with results off
       since the time base started, and ``CONTROL`` so that it is taken in
       slot ``n0 + 5`` of epoch 10 (``n0`` its group-1 result frame). Every
       port's merged frame 0x04 of epoch 11 must mark all eight sources
       present, crate 0's payload must carry the bits its selects take
       from each crate, and no ``ABSENT_COUNT`` or ``EARLY_COUNT`` may
       grow. Results are then off for 8 epochs and enabled again in the
       same way, with the 0x09 frames and ``G2_ABSENT_COUNT`` and
       ``G2_EARLY_COUNT`` checked too when group 2 is on. CI enables
       ``CONTROL`` 0x2 and then 0x6, a release also 0x6 and then 0x2.
     -
   * - ``group2_resets``
     - A ``clk_sys`` reset alone and a ``clk_link`` reset alone between the
       two releases of an epoch, with a register access in the first cycle
       after each
     -
   * - ``group2_restart``
     - Early group-2 results held across an origin change must be emptied,
       so that no duplicate is counted and a dropped result is absent in
       the new numbering
     -
   * - ``group2_link_drop``
     - A crate link drops between its group-1 and group-2 result frames,
       retrains alone, and both groups merge again
     -
   * - ``group2_drift``
     - Cables drift through several eye changes, and one link retrains, at
       ``E`` = 4, 5 and 6 with and without group 2 and table triggers in
       every free slot. No frame error may occur, and pings and
       return-delay frames must go on. CI runs ``E = 5`` with group 2
     - G1
   * - ``group2_full_rate``
     - Table triggers in every free slot at ``E = 4`` with both groups,
       with a results disable, an origin change and results on again, each
       of which must reach every crate while the triggers run
     - G2
   * - ``two_hubs_group2``
     - Two hubs under a parent with results and group 2 at ``E = 5``. Both
       result frames must come back to the parent, with no upstream frame
       error and the child's upstream eye centre held within 2 taps over the
       observation, which starts once the probes have taken the centre from
       the tap scan's pick to the eye centre
     - G3
   * - ``group2_history``
     - Frame history of both groups across an origin change, read back
       during and after the capture against the frames at the pins
     - G5

The management slot lowers the trigger rate at the shortest epoch (Lead,
in the Timing hub specification). ``sequencer_blocked`` runs one table
trigger per epoch at ``E = 4`` with ``ALIGN_PERIOD`` 9 to 11, above that
rate, so triggers must be missed there, and the case, which allows no
miss, cannot pass until it is changed. This follows from the rate and has
not been run.

The time base testbench predicts the management slot after every hub
window and measures the longest run closed to triggers, which must be 7
slots at ``E = 4`` with ``ALIGN_PERIOD`` 8 and 12 at ``E = 5`` with
``ALIGN_PERIOD`` 8, the setting that ``ALIGN_PERIOD`` now refuses. The
bench sets the period directly on the time base, below the register's
limit, to show the case. The sequencer testbench counts a management slot as
closed (see Trigger sequencer unit test).
The merge engine's random reference test (``merge_engine_tb``, eight
seeds) drives both groups, about 510 of some 1,090 merged frames per seed
being group 2.

Extended Murphi models
~~~~~~~~~~~~~~~~~~~~~~

Both Murphi models gain the group dimension, at two crates, two groups, two
reorder entries per crate and group, and epoch numbers modulo four.
``model/group_messages.m`` works at the level of messages. The time base
sends the group-1 release of each epoch and then its group-2 release, each
of them live or silent as results are enabled or disabled at its tick, and
the host switches results at any point between releases. A ``clk_sys`` reset of the merge engine can come at any point,
the pending commit is lost with it and the active bank survives.
``model/group_pipeline.m`` follows the release pipeline cycle by cycle,
cut to the input register and the three stages that touch shared state
(entry read and clear, window move and bank swap, and the two crossbar
reads of the frame's group), with host shadow writes and commits in any
cycle, any release live or silent, and a ``clk_sys`` reset in any cycle. Each rule that a model made us
adopt has a switch, and turning it off brings back its counterexample.

Each model states on its first line what it leaves out. Both leave out the
counters and use one payload value, so data is checked by the group and
epoch of the entry that is merged, and more than two crates. The message
model also leaves out link drops (a lost result and a silent crate cover
them), the commit epoch (the next release that may swap takes a commit),
changes of the group-2 enable (they only make group-2 releases silent and
stop group-2 results, which results disabled already cover). The pipeline model leaves out the scan
steps after the first two, a register write and a result in one cycle
(they touch no common state), more than one select per group, a restart
into a busy pipeline (results are disabled around a restart) and results
in the cycle after a restart strobe (the time base keeps four slots before
the first result of the new numbering).

With every rule on, both models pass on two threads: ``group_messages``
in 139 s (3,878,968 states, crates taken as a symmetric scalarset) and
``group_pipeline`` in 277 s (2,283,816 states), which is close to the
300 s limit. In the pipeline model a result never enters in the same cycle
as a silent release, because stage A treats a silent release exactly as a
live one. Each rule
switched off gives a counterexample, listed below with the case of
``sim/unit/merge_engine/release_cases.sh`` that is to repeat it.

.. list-table::
   :header-rows: 1

   * - Rule switched off
     - Counterexample
     - Unit case
   * - Own window per group
     - The group-1 release of epoch 0 moves the only window, so the
       group-2 release of 0 lies behind it, empties every group-2 entry and
       counts on-time group-2 results late
     - ``group2_around_*`` (crate ``c``'s result ``c`` cycles after each of -11, -3, 5, 13 and 21 cycles from the group-1 release strobe)
   * - Entries indexed by group
     - A crate's group-2 result for 0 comes before its group-1 result,
       takes the shared entry and is merged as its group-1 result
     - ``group2_first``
   * - Restart empties both groups
     - A group-2 result held two epochs ahead survives a restart and is
       merged into the new epoch of the same number
     - ``restart``
   * - Only a group-1 release swaps
     - A commit armed between the two releases of 0 is taken by the
       group-2 release, so epoch 0 is merged from two banks
     - ``commit_between_0`` to ``commit_between_20``
   * - Group 2 reads the active bank
     - A copy of the group-1 bank, cleared by a ``clk_sys`` reset between
       the releases, sends the group-2 frame of 0 from the old bank
     - ``reset_between_1``, 2, 3, 8, 14 and 17, each with a register read in the first cycle after the reset
   * - Silent releases
     - The time base sends no release while results are disabled. In the
       message model the window stays behind the time base at once. In the
       pipeline model a silent group-1 release of 0 is missing, and an
       on-time group-1 result for 2 is judged two ahead of the stale window
       and dropped as early
     - ``results_enable`` at the top level, which failed on the time base
       without silent releases. The merge engine's unit set has no case

The rules of the first release (read before write, write over clear, the
window moving in the release cycle, arming in the swap cycle, the bank
latched at the release) are kept per group in the pipeline model, and
``e_plus_8`` runs in the release cycle of each group. ``counters`` checks
the per-crate counters and the four group-2 counters with several crates
in one cycle. Eight planted expectations each fail on their own check, and
the 52 runs pass (``release_cases.sh``).

Size of the merge engine
~~~~~~~~~~~~~~~~~~~~~~~~

The merge engine with both groups must take at most 1.10 times the LUT
equivalents (logic, distributed RAM and carry, as ``make sizes`` counts
them) of the engine without the second group, and no more block RAMs.
Both figures must come from one run of the same tools, so that synthesis
noise between runs does not decide the result. ``make sizes-compare
BASE=26525d7`` synthesizes this tree and the RTL of release 1.3 with the
hierarchy kept and fails when the merge engine is over its budget or has
more block RAMs than before (``ENGINE_BUDGET`` sets the ratio).
``tests/test_unit_sizes.py``, in ``make unit``, runs the same check on
typed-in synthesis figures of release 1.3 and release 2.2 (11,484 and
12,566 LUT equivalents, 1.0942 times). It must pass them and fail with a
limit of 1.09, with the engine at 1.10005 times, with a block RAM added,
with the base figure cut to 11,000, and on an unknown unit, an unreadable
limit or a missing engine or base (``runs/sizes-check.rst``).

Upstream port and a second hub
------------------------------

Under a parent, crates must fire within 1875 ps of the parent's own
instant of the bit, the figure of the Timing hub specification, "The
one-bit limit in a hierarchy", for one level of hubs. The parent's
instant is ``start_ps + 2 ns T`` at the parent model's pins. The
turnaround is held to half a bit, the bound that remains without the
sub-bit null, and each run prints the figure it saw. The parent model's
round trip of our link holds the two data cables only, because the hub
refers its stream to the ``up_prxd`` pin. For example, with 40.0 ns toward
the hub and 40.3 ns back, the parent must measure 80.3 ns within 1 ns.

The cleaner model drops its lock when the hub switches it to the parent
during start-up, and start-up step 5 waits for the new lock (4 us in
``tb_hub``, 40 us in ``tb_two_hubs``) before it nulls. The PLL model
follows its input's phase, so both PLLs move with the parent's clock and
with the cleaner as locked loops do. Two unit runs in ``sim/unit/top``
guard this. ``tb_clock_reset`` drops the cleaner's lock for 20 us at the
switch and fails on a ``parent_clocks`` that skips the null then, and
``tb_ecp5_models`` drifts the PLL input by 2 ns and fails on a model that
does not follow it.

The same unit testbench covers restarts and returns. ``tb_clock_reset``
stops the reference for 1 us after 8 and after 24 correction steps and in
the first round of the start-up null, and every run brings the parent
clock back 1 ns later than it left (1.7 ns in one run). A restart must end
in the right divider phase with tick 0 in place, and a return must put our
grid back within 500 ps of where the start-up null put it against the
parent clock, with ``clk_sys`` never more than 300 ps from its place while
the domains run. With the reload of the static phases blocked
(``+skip_reload``) the first restart settles ``clk_sys`` 6,150 ps after
``clk_link`` and the run fails, and with the null after a return blocked
(``+skip_return_null``) the grid stays 1 ns off and the run fails. With
the same testbench and PLL model, the RTL of ``a84859d`` settled
``clk_sys`` 6,150 ps after ``clk_link`` after the restart at 8 steps, did
not finish within 40 ms after the restart at 24 steps, and left the grid
1 ns off after every return. A loss of the parent clock inside the null
after a return must let its rounds finish, and a ``parent_clocks`` that cuts
them short (a copy changed by the run script) must fail, which it does with
``clk_sys`` left 250 ps off its place.

Phase tracking alone cannot correct a wrong period. At power-up the
cleaner slews its output toward its input by up to 20 ps a cycle, and a
PLL that starts during the slew measures a short cycle (7,980 ps gives a
VCO eighth of 249 ps). The PLL model therefore checks its first-cycle
period against the mean of the next 512 cycles, and if the mean gives
another VCO step it drops lock and starts again from the mean. A start on
a settled reference is unchanged. ``tb_ecp5_models`` starts two more PLLs,
one behind a cut first pulse and one behind a slewing reference, and both
must run at exactly 4 ns. The model without phase tracking or the check
ran the main PLL of hub 0 in ``two_hubs`` seed 133 at 7,968 ps, and that
hub never found a stable phase to the parent. Phase tracking alone does
not fix it. Behind the slewing reference of the unit test, CLKOP then runs
at 3,984 to 4,004 ps a cycle, 3,994 ps on average, and slips against CLKI.

The hub nulls its phase to the parent before any domain is released, so
its grid holds from the start. The expected offset is the hub's time origin
less the parent's, in bits. Until the hub adopts it, the reference accepts
a sync frame with or without it, and from the first trigger on it demands
the offset. A full or ``clk_link`` reset clears the offset, so after one
the reference expects sync frames without it until the crate links are up
again, and then accepts either until the hub has adopted a new one. During
a parent-clock loss the reference pauses, because the cleaner model has no
hitless switching and slews its output toward the local oscillator and
back, which moves the hub's grid by up to half a tick. It then takes the hub's time origin afresh from the hub's own
frames, and time is checked through ``TIME_LO``, which must advance with
the elapsed time within 16 ticks. The elapsed time runs from the start of
the read before the loss to the start of the read after it, because one
read takes about 350 ticks.

In ``parent_drift`` only the data cable toward us drifts. The hub's clock
does not move, so by the Timing hub specification, "Transmit path and
turnaround", neither its stream nor ``Delta`` may move, and the parent
must see no change of our landing that needs a new return delay. In
``two_hubs_drift`` all three parent cables of hub 0 drift together at
20 ps/us. The hub's clocks follow the parent's clock through the cleaner,
so the receive side sees no drift, while the parent's return-delay
changes and ``Delta`` follow the cable.

``two_hubs_long_cable`` puts the parent cables of hub 0 at 100 ns, which
trains an ``R`` of 180 bits on seeds 411 and 412. Shortening the cables
raises ``R`` one bit at a time and lengthening them back lowers it again,
so the smallest ``R`` of the run is the trained one, at both ends of the
drift. The parent asks for an align frame in two frames out of every 16,
which gives about 64 requests in each CI leg and 318 at a release. As in
``two_hubs_drift`` the receive side sees no drift, so ``UP_SLIP`` stays
at the trained 32 and no eye change is made. The case checks the request
deadline at the trained slip only. The release 2.0 design, which took the
request from the whole frame, passes it at 100 ns and misses requests with
the cable at 110 ns as a margin probe (run record "Two hubs with a 100 ns
parent cable").

``two_hubs_slip_drift`` moves the slip with the data pair at 100 ns. Both
of our receive clocks follow the parent's clock pair, ``clk_link`` through
the cleaner and ``eclk_parent`` through the parent PLL, so the receive eye
moves only when ``up_prxd`` moves against ``up_pclk``. The return pair is
sampled by the parent and never reaches our receiver, so the case drifts
the data pair toward the hub alone and keeps the other two steady. A pair
that drifts alone changes the link's asymmetry, which the hub cannot see.
The arrival grid does not follow later changes of ``T_pin``, and
``Delta`` is measured against that grid (Timing hub specification,
"Transmit path and turnaround" and "Time offset to the parent"), so our
stream and offset stay where training put them and the crates keep their
place against the parent's instant. The firing check therefore keeps its
1875 ps. A retrain of the receive side would seed the grid afresh from the
moved ``T_pin`` and bring the asymmetry in, and the case fails on any
retrain. The turnaround check compares the parent's round trip with the
two data cables. It is made at each bring-up, before the drift, and would
not hold after it, because the parent's round trip keeps the data pair's
trained length.

On seed 436 the scan leaves the upstream centre at tap 37, and an eye
change toward a smaller slip comes when the centre falls below tap 16.
The probes follow the eye about 16 taps behind, so the CI leg of 1.2 ns
makes one eye change (slip 31) in 280 s on a shared machine. A trial with
1 ns out and 2 ns back made one change each way but took six minutes, so
the slip above 32 is left to the release length, where the slip goes to
29 and then to 34 with every request answered. Seeds that leave the centre
near tap 96 make no eye change in the CI leg, and the leg check then
fails.

With the data pair drifting alone the parent never changes ``R``, and
``UP_ARRIVAL`` plus ``UP_RX_LATENCY`` stays at its trained value, so each
parent frame is handed over at the same place against our grid at every
slip. The slip term of the request deadline counts from the pin, which
moves by the bits that the slip takes back, so the margin is set by the
trained ``R`` alone. Release 2.0 therefore passes the case as well. With
the margin probe at 110 ns (``R`` of 176) it misses every request on one
seed and none on the other, whatever the slip.

The margin probe also shows a limit of the current design. The parent's
request pair is its hub align window, where our receive side probes, and
under a one-sided drift the probe's dwell can spoil the second frame's
type symbol. That frame's request then comes from the window-loss rule,
which works from the whole frame and so has the deadline of release 2.0.
On seed 436 the second frame of most pairs is missed once the drift has
begun at an ``R`` of 177 and below, and every request is answered at 178
and 179, so at the smallest ``R`` of a 100 ns cable these frames have no
spare bit on that seed (run record "Two hubs with a 100 ns parent
cable").

``tb_two_hubs`` holds two copies of ``tb_hub_under_parent``, each with its
own local oscillator, cleaner (random phase, 40 us lock delay), PHY and
host, four crates and its own parent model. The two parent models share
one time grid, as two ports of one parent hub. A power cycle stops that
hub's reference for 4 us and draws a new cleaner phase.

Each bring-up under a parent waits for the parent phase to be stable for
65536 ticks (524 us), so every upstream case simulates at least 0.6 ms,
and a power cycle costs as much again. The CI lengths are chosen for one
power cycle and one loss.

Resets of one domain and lock loss
----------------------------------

``reset_state`` and ``link_reset_state`` compare the registers with what
the time base does after a reset of one domain alone. The reference model
learns the epoch grid from the configuration frames at the pins, and each
crate model keeps the grid and results enable that it was last sent, so a
register that disagrees with the time base shows against both. During a
``clk_sys`` reset the reference model still follows the configuration
frames, because the time base announces the default length in the first
slots after the release. After a restart it takes the first grid that a
crate is sent as the one in force, because the time base may already have
moved to the registered length while every link was training. Merged
slots reach ports that are still training, so until that first grid
their slots are not checked.

``STATUS`` cannot be read from the pins while ``clk_link`` is in reset.
The read side of the host port's reply FIFO is in ``clk_link`` and is
cleared during that reset, and the executor starts a datagram only when
the FIFO is usable again, so a request that arrives during the reset is
carried out after it. ``link_reset_state`` checks that such a read is held
and answered. The up bits that ``STATUS`` shows during the reset are
checked in the link monitor unit test instead.

``sim/unit/top/tb_lock_loss.sv`` runs ``clock_reset`` with a stand-in for
the parent null, which steps CLKOS, CLKOS2, CLKOS3 and CLKOP twice each
while the sequencer waits in start-up step 5. The reference stops for
200 ns at one point in each start-up pass, so that the main PLL drops its
lock there. The points are the first check, each of the 48 correction
steps, the settling wait, the second check, each of the 8 null steps,
``rst_sys`` released alone, and 1 us after ``rst_link``. The divider phase
that needs no correction reaches only the checks, the null and the
releases, 11 points. The testbench checks the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Pass condition
   * - Start of every pass
     - At its first phase verdict, ``clk_sys`` and both probes stand where
       they stood in the first pass after power-up
   * - No port ready early
     - ``rst_link`` is low only after the sequencer accepted the phase in
       the same pass. ``rst_sys`` likewise, except after a start-up fault
   * - Crossing windows
     - Every ``clk_link`` edge out of reset has a ``clk_sys`` rise 3.9 ns
       later, within 125 ps (half a fine step)
   * - End state
     - No fault, the probes 3.5 ns and 7.5 ns after ``clk_sys``,
       ``link_phase`` right on every tick, tick 0 begins 3.9 ns before a
       ``clk_sys`` rise, and one restart for every loss

``+plant=phase`` (``clk_sys`` expected one step later) and
``+plant=ready`` (the check never counted as passed) must fail.

.. list-table::
   :header-rows: 1

   * - ``clock_reset`` and PLL model
     - Result
   * - ``a84859d``, whose PLL model clears its steps at a relock, one
       loss per run (``+lock_loss_at=N``) in divider phase 1
     - Fails at points 1 to 47 and 51 to 56, passes at 0, 48 to 50 and 57
       to 60. A step pulse that the sequencer or the null issues in the
       two ``clk_sys`` cycles before it sees the loss lands after the PLL
       has restarted from its static phases. ``clk_sys`` then settles one
       step late (4,150 ps after ``clk_link``), or a probe one step off
   * - ``a84859d`` with a PLL model that keeps its steps over a relock,
       every point in one run
     - Fails. In divider phase 1 the fourth pass settles ``clk_sys``
       6,150 ps after ``clk_link``, with the probes 1,250 ps and 5,250 ps
       after it, and releases every domain without a fault, so 119,059
       ``clk_link`` edges out of reset miss the crossing window. In phase 0
       a pass ends in a start-up fault. One loss per run fails at points 1
       to 46 and 51 to 55
   * - Static phases reloaded at the start of every pass, with the PLL
       model that keeps its steps
     - Passes in both divider phases (61 and 11 losses in one run) and
       at each of the 61 points alone. Every pass begins with ``clk_sys``
       where the first did, and the run ends 3,900 ps after ``clk_link``
       with the probes at 3,500 ps and 7,500 ps

Checking the checks
-------------------

The ``plant`` plusarg puts one wrong expectation into the testbench, so
that a run on a correct hub must fail. It is meant for a single run by
hand, for example ``sim/run_tests.py basic --plusarg plant=latency``.

.. list-table::
   :header-rows: 1

   * - Value
     - Wrong expectation
     - Check that must fail
   * - ``round_trip``
     - Every cable round trip 2 bits longer
     - Link delays
   * - ``table``
     - Every subscription entry moved to the next source bit
     - Payload
   * - ``latency``
     - 4 ns added to every measured latency
     - Forwarding latency
   * - ``grid``
     - Transmit grid tolerance below zero
     - Transmit grid
   * - ``fire``
     - Hub instant of every trigger 3 bits later
     - Triggers
   * - ``tick``
     - Every trigger's spread across the crates taken one tick (8 ns) wider
     - Triggers, the same tick
   * - ``receive_delay``
     - Receive delay window moved one bit (2 ns) later
     - Receive grid
   * - ``spread``
     - 1 ps added to the latency of every odd epoch
     - Latency spread
   * - ``resume_disparity``
     - Positive-disparity comma expected after a reset
     - Restart after a reset (``resets`` case)
   * - ``turnaround``
     - Parent round trip expected one bit longer
     - Turnaround seen by the parent (``upstream_resets``)
   * - ``parent_fire``
     - Parent instant of every trigger one bit later
     - Firing against the parent (upstream cases)
   * - ``offset``
     - True parent offset taken one bit larger
     - Adopted offset (upstream cases)
   * - ``table_fire``
     - Every table trigger expected 2 bits later
     - Triggers (``sequencer_slots``, ``sequencer_blocked``)
   * - ``last_good``
     - ``LAST_GOOD_ROUND_TRIP`` expected one sixteenth larger
     - Last good delays (``retrain_alone``)
   * - ``history_time``
     - Every result entry's time taken four ticks later
     - History entry times (``history``)
   * - ``holdover``
     - Cleaner model locked after a short parent-clock loss and in
       holdover after a long one
     - Cleaner state at the end of a loss (``parent_loss``)
   * - ``fire`` in ``two_hubs``
     - Parent instant 2 bits later
     - Firing of both hubs' crates
   * - ``relock`` in ``two_hubs_relock``
     - Every crate's move across a parent clock loss taken half a bit
       larger
     - Crate move across a loss
   * - ``requests`` in ``two_hubs_long_cable``
     - No align request sent in either drift leg
     - Align requests of each leg
   * - ``clock_pair`` in ``two_hubs_slip_drift``
     - The parent's clock pair drifts with the data pair
     - Eye changes of each leg, offset to the parent
   * - ``return_pair`` in ``two_hubs_slip_drift``
     - The return pair drifts with the data pair
     - Return-delay changes and offset to the parent
   * - ``retrain`` in ``two_hubs_slip_drift``
     - The host asks for a receive-side retrain halfway through the
       first leg
     - Retrains of the receive side
   * - ``round_trip``, ``fire`` in ``parent_link``
     - Round trip 2 bits longer, parent instant 3 bits later
     - The parent model's own checks
   * - ``retrain_repeat``
     - ``RETRAINS`` of the retrained crate one higher after the ``clk_sys``
       reset
     - No second retrain (``reset_state``)
   * - ``grid_sys``
     - The registered 12-slot epochs kept at the pins after the ``clk_sys``
       reset
     - Registers against the grid (``reset_state``)
   * - ``grid_link``
     - 8-slot epochs at the pins after the ``clk_link`` reset
     - Registers against the grid (``link_reset_state``)
   * - ``status_in_reset``
     - Every crate link up in the read sent during the ``clk_link`` reset
     - ``STATUS`` after the read (``link_reset_state``)
   * - ``no_flush``
     - Results held before a new origin kept in the reference model
     - Source mask (``restart_flush``)
   * - ``origin_low``
     - Crate models take the origin from the payload's low 32 bits,
       extended to the nearest 40-bit value, as before finding F8
     - Counters and source mask (``origin_retrain``)

Of the plants for the new cases, ``table_fire`` (``sequencer_slots``) and
``history_time`` (``history``) were seen to fail against the units'
sources before the merge, ``last_good`` failed with its own error in
``retrain_alone``, and both ``parent_link`` plants failed. On the merged
upstream port ``turnaround``, ``offset`` and ``parent_fire`` each made
``upstream_resets`` fail on its own check, and ``fire`` made ``two_hubs``
fail on the firing of both hubs' crates. ``holdover`` makes ``parent_loss``
fail at CI length, because the 2 us loss must then end locked.

The three plants of ``two_hubs_slip_drift`` change the stimulus rather
than an expectation. ``clock_pair`` and ``retrain`` made its CI run fail on
the eye-change and retrain checks, and ``return_pair`` made both release
runs fail on the return-delay and offset checks and on the firing of hub
0's crates, which moved about 3 ns, half the return pair's change.

``retrain_repeat`` and ``grid_sys`` each made ``reset_state`` fail on its
own check, and ``reset_state`` also failed on ``RETRAINS`` of crate 5
against a copy of ``link_monitor`` that clears the retrain toggle with
``rst_sys``. ``link_reset_state`` failed on the design until ``hub_regs``
sent results disabled with the first two settings words after a reset and
the registered enable in a third. Its plants were run against a copy of
``hub_regs`` with that change, where ``grid_link`` and ``status_in_reset``
each made it fail on its own check.

``no_flush`` makes ``restart_flush`` fail on the mask of crate 3 in the
epoch it dropped, and ``origin_low`` makes ``origin_retrain`` fail from the
first training with ``ABSENT_COUNT`` growing on every crate. Each of the
three new cases also ran against a changed copy of the design
(``--rtl-dir``). With the merge engine's ``epoch_restart`` tied to 0,
``restart_flush`` fails because every result of the first epoch in the new
numbering is counted late. With the restart still moving the next epoch to
0 but no longer emptying the reorder banks (their ``empty`` input tied to
0), it fails in both rounds, because results of the new numbering are
counted as duplicates of those held from before (crates 3 and 5 in the
first round, every crate in the second). The second round needs a CONTROL
write to reach the time base within about one slot. The testbench
measures how long such a write takes to reach the time base and crate 0
(2.06 us and 2.99 us in the CI run), times the write from that, and fails
if epoch 0 was released or the held results were not seen at the pins.
With the configuration frame's timestamp field cut to the low 32 bits of
the origin, ``origin_retrain`` fails. ``slot_wrap`` fails with the sync
time formed as 160 times the slot number (see Known misses of the review
cases).

Known misses of the review cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No review case is listed in ``tests/known_failures.txt``. ``slot_wrap``
failed on the RTL of ``747add4``. Up to the wrap and across it, slots,
merged epochs, results and the triggers of the crates trained before it
were correct, but the sync frames sent after the wrap carried ``160 n`` of
the wrapped 40-bit slot number ``n`` (``next_slot_time`` in ``time_base``),
which is 2^40 slots, or 1.76 x 10^14 bits, short of hub time. Crate 4,
which retrains after the wrap, took its time from them and never fired
the second set of triggers. The Timing hub specification now keeps hub
time as the authority and gives slot numbers modulo 2^40 in Units and
grid, and ``time_base`` forms the next slot's time from the tick counter.

Frame history and MDIO unit tests
---------------------------------

``sim/unit/history/run.sh`` runs ``history_capture`` alone in Verilator
against a cycle model in the testbench. The model keeps the frames in one
queue in arrival order and writes one per cycle, so it states the write
order more simply than the unit's group pick, and it takes the capture
rules of the Timing hub specification. The testbench drives results in
cycle 14 and merged frames in cycle 12 of a 20-cycle slot, so that results
queue behind merged frames, and once both in the same cycle. Every entry
read back is compared with the model, and the status registers after every
phase. The phases are: stop when full with readout during the capture, an
entry limit, wrap with a stop trigger and post count with readout near
both ends of a wrapping history, start on a trigger code with a partial
selection and a stop command, a new arm during a capture, drops with every
source delivering every cycle, and a ``clk_sys`` reset during a capture.
The unit is also elaborated in Icarus. ``+plant=time`` (every entry time
one tick late) and ``+plant=limit`` (the entry limit one higher) must fail.

``sim/unit/mdio/run.sh`` runs ``mdio_master`` against the MDIO PHY model in
Verilator, and once in Icarus. It checks writes and reads, the busy length
of 2,080 cycles, the identifier, an absent PHY, a request while busy, the
status during a read, the counter clear, a bad operation code, unmapped
addresses and a reset during a frame, and that ``MDIO`` changes only with
the falling edge of ``MDC``. The PHY's output delay is run at 0, 300 and
470 ns, which all pass, and at 490 ns, which must fail because the data
then reaches the pin after the first synchronizer flop takes it. A planted
read expectation (``+plant=read_data``) must fail as well.

Slice-cell multiplexers and flow tools
--------------------------------------

The crossbar's 64-to-1 groups (``merge_mux64``), the transmit byte
multiplexer (``link_byte_mux``) and the history's holder multiplexers
(``history_mux8``) are built from ``LUT4``, ``PFUMX`` and ``L6MUX21``
cells. Each is proved equal to ``data[select]`` for every input by a Yosys
SAT proof that uses Yosys's own models of the cells, not ours, and the same
proof on a copy with one ``PFUMX``'s inputs swapped must fail. The proofs
run in the merge engine, crate port and history unit tests.

``sim/unit/upstream`` has a drift run in which the parent's align window
frames carry the align request (``window_request``), as a parent's do when
its request pair falls on its window. The same run on a copy of the
receiver whose tracker takes the request bit as clear only
(``plant_request``) must fail. The same bench checks every compare that the
receiver and ``parent_clocks`` register a tick before they read it against
the direct compare, at every tick where the logic reads it, and its
``schedule`` and ``search`` plants must fail. For every frame that it
accepts, the receive side must have handed the type byte over exactly 36
ticks earlier, with the frame's align request and the low bits of its
start time. A receiver that takes the request from the wrong bit
(``plant_type_bit``) and one that hands the type byte over with its frame
(``plant_type_late``) must fail on that check.

A type symbol that fails in a window frame must go over as lost
(``rx_type_lost``) in the tick of ``rx_type_valid``, and the same bench
judges every loss from the ports. Its frame must be rejected in a window
36 ticks later, its time must name the frame's first bit at the pin, its
lead from the pin must match that of ``rx_type_valid`` at the same slip,
and no window frame may be rejected without a hand-over of either kind.
Our probes spoil no frame on the models without drift, so the parent
spoils the type symbol of every second window frame that is sampled on a
tap walk, and a run that used a window without a loss fails. A receiver
that reports every spoiled type symbol, run with type symbols spoiled
outside windows too, and one that reports none must fail.

``sim/unit/equivalence/run.sh`` (outside ``make unit``, because it reads
a base commit) runs the unit benches of ``time_base``, ``parent_clocks``
and the upstream receive and crate sides on a pair of each unit, the
current RTL and that of release 2.2 (``BASE``, by default ``db99e94``),
and compares every output of the pair at every ``clk_link`` tick. Each
bench run must pass and show no mismatch, and a planted change in each
unit must show mismatches. The 8b/10b encoder of ``link_code_pkg``, which
both sides of a pair share, is compared with the base commit's for all
1,024 inputs, and a copy that flips a data bit must differ.

Since release 2.2 the receive side reports a type symbol spoiled in a
window (``rx_type_lost``) and the crate side acts on it. Every port that
the current RTL adds must be named to the pair script, or the pair is not
written and its runs fail. The differences are these:

.. list-table::
   :header-rows: 1

   * - Unit
     - Difference
     - Treatment
     - Reason
   * - Upstream receiver
     - New output ``rx_type_lost``
     - Excluded by name in the lockstep pair and in ``formal_receiver.sh``.
       The lockstep runs print how many ticks it was set (29 to 187).
     - The report is new function. Every other output, the type symbol's
       hand-over included, is compared and proved.
   * - Upstream crate side
     - New input ``rx_type_lost``
     - Tied to 0 in the lockstep pair. A tick on which the bench drives
       it high counts as a mismatch.
     - Release 2.2 has no such input, which is the same as one held low.
   * - Upstream crate side
     - Align frames in the slots of frames whose type symbol was lost
     - ``crate_probe_loss`` is listed in ``tests/known_failures.txt``,
       and ``crate_probe_loss_unreported`` runs the same schedule with the
       loss unreported (``+type_loss_unreported``)
     - With the report the crate side answers such a frame from the type
       symbol's time, so ``line_word`` differs in 60 ticks.

The time base, the parent clock block and the encoder are unchanged since
release 2.2, so their pairs guard later changes. ``receive_spoil_outside``
spoils type symbols outside windows as well. A run that no longer differs
but is still listed fails, and so does a listed run that is no longer run.
The comparison sees only what the benches drive. A planted stale compare
of the pending return-delay frame was not seen by them, so that change is
equal by the argument in the design document, not by this run.

``formal_receiver.sh`` proves the upstream receiver, flattened with its
memories mapped to flops, equal to release 2.2's with Yosys's
``equiv_simple -seq 2`` and ``equiv_induct``, with ``rx_type_lost``
excluded. ``formal_parent_clocks.sh`` does the same for ``parent_clocks``,
with the ECP5 primitives as black boxes that the induction leaves out.
Each must fail with ``--plant`` (the receiver's window decision without
``!change_pending``, the cleaner flag a tick early), and a failure counts
as caught only where Yosys stops at ``equiv_status -assert``. Any earlier
stop is reported as not compared. Without the memory mapping, and with the
primitives in the induction, Yosys stopped on a cell with no SAT model,
and both plants had been taken as caught on that error.

The results on the RTL of ``ee9cf88`` (``runs/equivalence-release-2.2.rst``):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``run.sh``
     - Passes against ``db99e94`` with 28 runs that show no mismatch (the
       encoder's included) and ``crate_probe_loss`` listed. The four plants
       differ on their outputs (``time_info`` in 20,840 ticks,
       ``rx_align_window`` in 836, ``reg_rdata`` in 5,500, ``clk_parent``
       in 1) and the encoder plant on 512 inputs.
   * - ``formal_receiver.sh``
     - 3,077 cells proven, and ``--plant`` leaves 2 unproven
   * - ``formal_parent_clocks.sh``
     - 224 cells proven against ``db99e94`` and against ``26525d7``, and
       ``--plant`` leaves 1 unproven against each

The crate bench (``sim/unit/upstream_tx``) checks the registers that rely
on the three ticks of settling after a step. At every decision the ring
entry, the echo lag and rule, the status rule, the align pair and the
result rule must equal the values worked out from that tick's state, and
at every epoch step the end-of-epoch compare must match the current
position. Its ``stale_decision`` run, which takes the decision's registers
from four ticks earlier, and its ``every_epoch_tick`` run, which checks
the compare in every tick, must fail. The trigger queue's registered
full flag was proved equal to the previous one with Yosys ``equiv_induct``
by hand.

The same bench hands each parent frame's type byte over 36 ticks ahead of
the frame. In half the frames lost to a probe the type symbol is taken
as spoiled, and the loss goes over at that time instead
(``rx_type_lost``). A parent align request counts from four ticks after
the type byte's hand-over or three ticks after the frame's, and every
frame we send must follow from that. The
script steps ``R`` from 200 down to 0 and back, one value every four
frames, far below the 140 to 143 bits from which the frame alone comes
in time, and every run must honour at least one request through the type
byte alone. With the bench's usual hand-over, 48 to 51 bits after the
frame's last bit, every request is known at any ``R``. The
``receive_lag`` runs hand frames over 84 to 87 bits after their last bit,
as late as the receive side at the trained slip, and there requests are
honoured from ``R`` = 36 to 40, by the arrival phase. A crate side that writes the type byte into the
ring entry of the frame before (``plant_early_entry``) and one that never
writes it (``plant_early_off``) must fail.

The ``spoiled_type`` runs lose the frame after each step of ``R`` in a
window with its type symbol spoiled, and four request frames at ``R`` of
199 and 202 and two result frames as well. The ``spoiled_type_N`` runs
hand these losses over with the type symbol alone, at the receive side's
lag and the four arrival phases. Such a frame must be an align frame
wherever the loss came at least four ticks before the decision, a result
frame where rule 3 has one, and otherwise what the later rules give. At
the receive side's lag the loss is answered from ``R`` = 36 to 40 by the
arrival phase, as a request is. A crate side that ignores the loss
(``plant_lost_ignored``) and one that takes it as an intact type byte
with its request bit (``plant_lost_plain``) must fail on that check.

``tests/test_route_settings.py`` runs ``flow/route_settings.py`` on a small
placed-design file: it must change the settings block and leave the
attributes alone, add a setting with ``--add``, and reject an unknown
setting and a setting without a value.

The check scripts of a routed run each have a test of their own beside the
crossing check's. ``tests/test_check_hold.py`` runs the hold check on a
two-flop design (``tests/cases/checks/hold_skew.sdf``) whose path passes by
0.148 ns on the SDF alone and must fail once the assumed clock skew is
taken off. ``tests/test_check_rgmii_budget.py`` runs the RGMII budget on a
small routed RGMII port against copies of the specification. It must pass
the centred structure and fail when a receive pin has no input delay or a
tap count other than the ``SCLK_CENTERED`` preset, when ``RXC`` comes from
a pin that is not a ``PCLK`` input or reaches the pins without a ``DCCA``,
and when the board skew leaves a negative margin. It must stop with an
error when a budget section, a row, a figure or the routed netlist is
missing. ``tests/test_compare_netlists.py`` gives the
netlist comparison of ``make synth-twice`` small netlists that differ only
in source directories, which must compare equal, and in a flop's reset
value or the order of two cells, which must not.

Runner
------

``sim/run_tests.py`` builds in ``build/tb/`` and prints one line per run
and a closing line ``N passed, N failed``. A run passes only if the
simulation ends with ``TEST PASS`` for its own test, reports no ``ERROR``
line and exits with status 0. A missing verdict, a crash or a time-out is a
failure. Each build and run line gives the wall time and the CPU time (user
and system, with child processes) of the step.

.. list-table::
   :header-rows: 1

   * - Option
     - Effect
   * - ``NAME ...``
     - Runs only the named cases
   * - ``--release``
     - Runs the long versions
   * - ``--coverage``
     - Builds with ``--coverage-line`` and writes a line coverage summary
       of ``rtl/`` to ``build/tb/coverage_summary.txt``
   * - ``--coverage-target P``
     - Fails when the coverage of ``rtl/`` is below ``P`` percent
   * - ``--netlist FILE``
     - Runs ``basic`` against a synthesized netlist, with the ECP5 cell
       models read from the installed Yosys at build time
   * - ``--plusarg ARG``
     - Passes ``+ARG`` to every run
   * - ``--jobs N``
     - Runs up to ``N`` builds and simulations at once. Under ``make -j``
       the number is set by make's job slots instead (see below)
   * - ``--no-build``, ``--log-name NAME``
     - Reuses the last binary and keeps the logs of this invocation apart
   * - ``--build-dir DIR``
     - Builds and logs in ``DIR`` instead of ``build/tb/``
   * - ``--rtl-dir DIR``
     - Takes the design from ``DIR`` instead of ``rtl/``

The netlist run takes the ECP5 cells from ``cells_sim.v`` of the installed
Yosys and leaves out the cells that ``sim/models/ecp5`` models itself, block
RAM (``DP16KD``) among them. The run stops with an error if the netlist
still uses a cell that exists there only as a black box.

Verilator inlines every task that waits at each of its call sites, so the
host model runs its datagrams in a single server process, and the build
limits loop unrolling (``--unroll-count 4``) to keep the generated C++ to a
size that compiles in about a minute.

Case files hold plusargs by name. A ``runs`` count repeats a case with
consecutive seeds, and ``variants`` runs it once per listed override,
with ``compare`` naming the log line prefixes that must read the same in
every variant. ``variants`` may also sit inside the ``ci`` or ``release``
entry, so that CI runs one override and a release all of them. ``top``
names the testbench module (default ``tb_hub``), and each top is built
once.

The tops build side by side, and the runs of a top start as soon as its own
build is done, so the two-hub runs start while ``tb_hub`` is still
compiling. Runs start in the order of their simulated time-out
(``timeout_us``), the longest first, because that follows their length
closely enough to keep a long run from starting last. Under ``make -jN`` the
runner takes every slot past its own from make's jobserver, and
Verilator's compile jobs do the same, so the suite shares the ``N`` slots
with the unit sets, synthesis and the planted faults of the same make, and
``make -j15 ci`` keeps to 15 jobs on a machine of 15 cores. The runner
looks for a free slot four times a second instead of waiting on the
jobserver, so that make takes a freed slot first whenever it has a target
to start. Otherwise the queue of runs takes every slot as it frees and
synthesis starts only after the last run.

A case that needs a unit which ``rtl/`` does not hold stops at its start
with an error, so that it fails at once instead of running to its time-out.
The runner defines ``HUB_UPSTREAM``, ``HUB_SEQUENCER``, ``HUB_HISTORY``,
``HUB_MONITOR`` and ``HUB_MDIO`` when ``upstream_port.sv``,
``trigger_sequencer.sv``, ``history_capture.sv``, ``link_monitor.sv`` and
``mdio_master.sv`` exist. ``--rtl-dir DIR`` builds against another copy of
the design, for example a unit's work in progress or a planted fault.

Netlist and four-state runs
---------------------------

The netlist smoke test runs ``basic`` against the synthesized hub. The
netlist is written from Yosys's JSON with ``write_verilog -noattr`` and
passed to ``sim/run_tests.py --netlist FILE``. Its 11 block RAMs are
simulated by our own ``DP16KD`` model. Three of them are 1024 x 9 or
2048 x 9 read-before-write memories (the subscription mirror and the two
host FIFOs), and eight are 36-bit tables written through port A and read
through port B. The model follows the memory layout that Yosys assumes for
this cell (Yosys manual, "The memory_libmap pass", sections "RAM
dimensions" and "init property"), so it shares any misreading that Yosys
has of the device.

The four-state run is a separate, small testbench for Icarus Verilog
(``sim/tb/tb_hub_four_state.sv``), because Icarus does not accept the
main testbench (it has unpacked structs and multi-dimensional ``foreach``
loops). It holds ``hub_top`` with the ECP5 models, with
``LOCK_SETTLE_CYCLES`` at 64 and ``PHY_RESET_CYCLES`` at 256, loops every
crate line back with 3.3 ns of delay and ties the other inputs to their
idle levels. From the moment that ``rst_sys``, ``rst_link`` and
``rst_rgmii_rx`` are all low, it checks every change of every output pin
for 20 us. A pin other than ``phy_mdio`` must read 0 or 1, and ``phy_mdio``
must read 0, 1 or z (released), never x. ``sim/run_four_state.py`` builds
and runs it. A build message from Icarus other than its note on
``always_comb`` sensitivity, a missing verdict or a time-out fails the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - Netlist smoke test
     - ``sim/run_tests.py --netlist FILE``
     - On the netlist of commit ``b8d4f81``, ``basic`` passes: 524 us
       simulated, 1,192 merged frames, forwarding latency 521.7 ns with no
       spread, 328 s of simulation after a 597 s build. On ``3e9c067`` it
       failed with no merged frame at all, from an enable that slang had
       made an undriven implicit net and Verilator had resolved
   * - Four-state run
     - ``sim/run_four_state.py``
     - Passes: resets released at 5.4 us,
       14,521 pin events checked, no unknown value, ``phy_mdio`` released
       throughout. 17 s
   * - Same, with an x forced onto ``rgmii_tx_ctl`` for 100 ns
     - ``--testbench`` with a changed copy
     - Fails, 76 unknown values reported on ``rgmii_tx_ctl``
   * - Same, with the reset of ``phy_reset_n`` removed from ``host_port``
     - ``--rtl-dir`` with a changed copy
     - Fails, ``phy_reset_n`` unknown from the end of reset

Icarus Verilog 13 does not accept a few constructs that Verilator and
Yosys take, so the RTL avoids them: assignment patterns with member names
(positional patterns are used), struct member reads in a function that a
parameter evaluates (``frame_crc`` takes the packed struct whole), a
conditional between two enum constants without a cast, a genvar
conditional on the first port of ``crate_port`` (a wire holds it), and a
member select on an element of an unpacked struct array (the element is
copied first).

The following were not run: the netlist test with the output register
(``REGMODE`` ``OUTREG``) or chip selects in use, because Yosys sets
neither, and any check of the INITVAL layout against Lattice's own
documentation or a device. The four-state run shows only unknown values
that reach the pins, and Icarus treats an unknown ``if`` condition as
false, which can hide a missing reset.

Readings of the specification
-----------------------------

The testbench takes these readings where the specification and interface
leave a point open.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading in the testbench
   * - Subscribed bits whose source crate is absent
     - Not checked, because no value is specified
   * - Payloads before the first commit
     - Not checked, because the bank contents after reset are not specified
   * - Hub IP address
     - 192.168.1.10 (``+hub_ip`` changes it), and the MAC address is
       learned by ARP
   * - RGMII timing
     - The hub sends data and clock edge-aligned, and the PHY model adds
       the 2 ns delay in both directions
   * - "Frames resume in slot 1, with negative running disparity"
     - The running disparity before the first comma is negative, so that
       comma is sent in its negative-disparity form, as at start-up
   * - Domain resets
     - ``rst_sys``, ``rst_link``, ``rst_rgmii_rx`` and ``rst_parent`` in
       ``hub_top`` are forced for 1 us, and the read that follows the
       release also reads ``MDIO_STATUS``, ``CLOCK_STATUS``,
       ``UP_RX_STATE``, ``UP_TX_STATE``, the parent link's
       ``LINK_STATE``, ``SEQ_CONTROL`` and ``HIST_CONTROL``, each of which a
       unit in the design must answer as mapped. Afterwards the host rewrites ``ASYMMETRY``, the
       table and ``CONTROL``, because the specification does not say which
       registers survive

Trigger sequencer unit test
---------------------------

``sim/unit/sequencer/run.sh`` (part of ``make unit``) runs
``trigger_sequencer`` and ``time_base`` with the real ``link_to_sys`` and
``sys_to_link`` crossings, clocked as after start-up, once for each tick
parity. The testbench writes the tables and registers through the
register target and drives register triggers straight into the crossing.
Its model follows the rules of the specification's section on the trigger
sequencer slot by slot. It predicts every table entry read (value and
slot), every trigger handed to the ports (slot, fire time and code) and
every counter, and it checks that no trigger leaves for a slot that is
blocked or too late. The hub align windows are taken from the time base,
whose own testbench covers them. That testbench writes ``ALIGN_PERIOD``
six times at different ticks of a slot, among them a write of the value
in force, a write that cancels another at its load boundary and a write
just after an old boundary whose window is still owed. It predicts every
crate and hub window slot by slot from the rule in Align windows, and a
run with ``+late_period``, which expects each change one slot later, must
fail. The model also reads the sequencer's
enable and commit state at each table read, so that a register write and
a read in nearby cycles need no cycle-exact prediction.

The scenario runs at the shortest epoch (4 slots) with ``ALIGN_PERIOD`` 8
and goes through three tables. The first is overloaded (six triggers per
epoch with three in one slot, an entry out of order and one past the
epoch), so that triggers are missed and the table queue overflows. The
second fires one trigger per epoch and is committed ten epochs ahead,
with shadow writes refused while the commit is pending. A register
trigger ties with one of its entries. The third has nine entries in one
slot, so that the ninth is skipped. Register triggers include one whose
fire time has passed and a burst of six that overflows the register
queue. Counters are cleared in the cycle in which a slot's events arrive.

Ten runs each plant one wrong expectation (``+plant=``) and must fail:
the hand-over tick, the deadline, the second group's merged slot, a
management slot taken as free, the order on equal fire times, the number of entries read per slot, the
commit epoch, the skip count, the counter clear and the lead.

Merge engine release cycle
--------------------------

``sim/unit/merge_engine/release_cases.sh`` (``make release_cases`` there,
part of ``make unit``) runs ``merge_release_cases_tb`` once per case, each
from reset. The testbench drives the engine's ports directly, one result per
crate and epoch and a release every 20 cycles, and reads the registers
through the engine's own register port. A cycle below is a rising edge at
the engine's ports, and offset 0 is the release strobe.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected, from the Reorder and release rules and Subscriptions
   * - ``e_plus_8``
     - Every crate's result for ``e + 8`` at offset 0 of the release of
       ``e`` (``e`` = 3), and a second copy with other data four epochs
       later
     - Epoch 3 merged from its own results, epoch 11 with every source
       present and the first copies' data, ``DUPLICATE_COUNT`` 1 and
       ``EARLY_COUNT`` and ``LATE_COUNT`` 0 on every crate
   * - ``commit_0``, ``commit_1``
     - A commit for epoch 14 that swaps crate 0's row to crate 1's bits,
       and ``SUB_COMMIT`` written again at offset 0 or 1 of the swapping
       release
     - The second write has no effect: epochs 14 to 17 use the new bank,
       ``SUB_COMMIT`` reads not pending on bank 1, ``SUB_ACTIVE_EPOCH``
       reads 14
   * - ``commit_2``
     - The same write at offset 2
     - It arms a commit whose epoch has passed, so epoch 15 swaps back and
       ``SUB_ACTIVE_EPOCH`` reads 15

Three planted expectations must fail: ``second_copy`` (epoch 11 expected
with the second copies) with ``e_plus_8``, ``arm_taken`` (a swap back
expected) with ``commit_0`` and ``arm_ignored`` (no swap back expected)
with ``commit_2``. A failing case listed in ``tests/known_failures.txt``
is reported and lets the script pass.

On the current design every case and the three plants pass. The reorder
bank moves both ends of its window in the release cycle, so a result for
``e + 8`` is written to the entry that the release reads and empties in
that cycle. The read takes the entry as it was, and the write wins over
the clear. Register writes reach the commit logic a cycle after the
ports, so the engine applies the swap a cycle after its release stage and
the commit stays pending through the swap cycle as seen at the ports.

On the RTL of ``747add4`` two cases failed. In ``e_plus_8`` every crate's
result for epoch 11 was counted early, the second copy was accepted
instead, and epoch 11 carried the second copies' data, because the bank
moved only the late bound in the release cycle. In ``commit_1`` the write
was taken at offset 2 inside the engine, after the pending commit had
ended, so the commit was armed again and epoch 15 swapped back.

The random unit test (``merge_engine_tb``, ``make test``) follows the
same reading. Its model takes the release before the results of the same
cycle, with the whole window moved, so a result for ``e + 8`` beside a
release (about 1 % of the results) checks findings F3 and F4 as well.

Changed copies of ``merge_reorder`` show that ``e_plus_8`` and the random
test (seed 1, 600 epochs) see both findings. The results below came from
``release_cases.sh`` with ``RTL_DIR`` set to each copy and from
``merge_engine_tb`` built on it.

.. list-table::
   :header-rows: 1

   * - ``merge_reorder``
     - ``e_plus_8``
     - ``merge_engine_tb``
   * - Current
     - Pass
     - Pass
   * - That of ``747add4`` (window's far end fixed in the release cycle)
     - Fails, epoch 11 carries the second copies
     - Fails at cycle 332, a payload that matches neither bank
   * - Release clear wins over the result write (F4)
     - Fails, epoch 11 carries the second copies
     - Fails at cycle 332, a payload that matches neither bank
   * - Release read returns the result being written (F3)
     - Fails, epoch 3 has every source absent
     - Fails at cycle 14,917, crate 0 marked absent

Host port late answers
----------------------

``sim/unit/host_port/tb_host_late_answer.sv`` (``make late_answer`` there,
part of ``make unit``) runs ``host_port`` against a register bus model that
answers one address, 0x6000, after 100, 300 or 1,000 ``clk_sys`` cycles and
every other access in order 2 cycles after it is free. Each datagram puts
the slow access first and reads and writes of ordinary registers after it.
Every reply record must be either carried out, with its own register's
data, or not carried out, with opcode bits 7 and 6 clear and the request's
data. The slow access must be reported as not carried out, no record may
carry the late answer's data, no operation may be carried out before the
late answer has come, and the bus model must see no access while an answer
is owed. After the 100-cycle answer all four following operations must be
carried out, after the 300-cycle answer at least one but not the first,
and after the 1,000-cycle answer none. A datagram sent after each must be
carried out whole. The run with ``+plant=slow_done``, which expects the
slow access carried out, must fail.

The test was run against ``rtl/`` as it is and against a copy with the
changed host port. On ``rtl/`` it fails: the operation after the 100-cycle
access is issued at the time-out, takes the late answer as its own and
returns ``0x5107A115`` for register 0x24, and accesses are issued while an
answer is owed.

Unknown opcodes
---------------

``sim/unit/host_port/tb_host_port.sv`` sends one datagram with the
opcodes 0x81, 0x82, 0xC1, 0xC2, 0x41 and 0xFF, each addressing a mapped
register. Every reply record must have opcode bits 7 and 6 clear and the
request's data, the register bus model must see no access, and the
addressed registers must read back unchanged. Bits 5 to 0 of such a reply
are left open by the interface and are not compared, and the FCS is
checked against the bytes received.

Return-delay frames after an epoch-length accept
------------------------------------------------

``sim/unit/top/tb_return_delay.sv`` runs ``time_base`` with one crate
port's ``link_transmitter`` and decodes the transmitter's line by slot.
Results stay off. ``EPOCH_LENGTH`` goes from 8 to 6 at tick 15 of slot
155 (new origin 256), and a return-delay frame sent in slot 158 must name
``F = 163`` with the align request on frames 162 and 163. Then 24 accepts
of lengths 4 to 9, at 24 different ticks and 68 to 126 slots before
their new origins, each have a return-delay frame in every free slot from
two before to eight after the accept. Each frame must name the
first ``F`` from ``s + 3`` whose position is not 0, 1 or 2 under the length
and origin in force at its decision. The frame decided in the slot of an
accept is left out, because the specification does not say which
numbering it follows. ``+plant=f_rule`` allows position 2 and must fail.
``tb_time_base`` checks ``next_position`` at every slot end, those just
after an accept included.

Link monitor bursts
-------------------

``sim/unit/monitor/run.sh`` also runs ``tb_link_monitor`` with ``+burst``
(``monitor_burst``, in Verilator and in Icarus). After the other phases
the totals are cleared, one kind of one link pulses on 300 consecutive
ticks, and then every kind of every link pulses on 600 consecutive ticks
while the host reads totals without a break. Each total read after a burst
must equal the pulses given, exactly. ``+plant=burst`` expects one pulse
more on link 1 and must fail. On ``rtl/`` as it is the run fails: link 1
reads 44 for its 300 pulses, because the 5-bit count of pulses not yet
added wraps before the sweep comes round.
