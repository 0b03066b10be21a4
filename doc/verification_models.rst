Verification models
===================

The top-level testbench surrounds the hub with behavioural models of its
neighbours: a crate model per crate port, a cable model per LVDS pair, a line
monitor wherever a serial line is observed, and a jitter cleaner model. They
are written from the Timing hub specification alone and share none of the
hub's RTL, so they act as an independent check on it. Every model uses
```timescale 1ps/1ps`` and runs in real time with delays, under Verilator 5
with ``--timing`` and under Icarus Verilog with ``-g2012``.

The sources are in ``sim/models``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model_pkg.sv``
     - 8b/10b encoder and decode table, CRC-16/CCITT-FALSE, frame
       serialiser, result payload function, record types
   * - ``model_crate.sv``
     - ``model_crate``, the crate end of one link
   * - ``model_cable.sv``
     - ``model_cable``, one LVDS pair
   * - ``model_line_monitor.sv``
     - ``model_line_monitor``, a frame observer for one serial line
   * - ``model_cleaner.sv``
     - ``model_cleaner``, the board's jitter cleaner
   * - ``model_parent.sv``
     - ``model_parent``, a parent hub's end of the upstream link
   * - ``model_mdio_phy.sv``
     - ``model_mdio_phy``, the management side of a PHY

Knobs and logs are module variables, read and written through the hierarchy
(for example ``crate0.tx_phase_ps``). Icarus has no queues of structs, so
every log is a queue of raw vectors and is read through an accessor such as
``frame_at(i)`` that returns the record type from ``model_pkg``. Times are in
ps. A bit index counts bit periods from the first edge a model saw.

Crate
-----

The crate takes its bit grid from the forwarded clock. Each rising edge of
``fclk`` at the crate's pins starts a tick of four bits, 2 ns apart, and
``rxd`` is sampled in the middle of each bit. Frames are found at K28.5 and
must start on the first bit of a tick. Hub frames are numbered from the slot
numbers in sync and ping frames and counted on by one per frame in between.

Crate frame ``n`` starts ``T_TA + R`` bits after the first bit of hub frame
``n`` reached the crate's pins, delayed further by ``tx_phase_ps`` to model
the crate's own transmit phase. Its content follows the priority in Timing
hub specification, Transmit grid, and an extra result requested by a fault
knob goes out after any pending echo, in place of an align, status or idle
frame. A return-delay change holds the line or drops bits exactly as the
specification states. Note that the round trip the hub measures is therefore
the ``fclk`` cable delay, plus ``tx_phase_ps``, plus the return cable delay.
The data cable toward the crate only has to stay within half a bit of
``fclk``, so the two cables toward a crate must drift together.

Local time is set by a sync frame at the first bit of that frame at the
crate's pins. A trigger fires on the bit whose local time equals its fire
time, and ``fire`` is high for exactly that bit, from the bit's start on the
``fclk`` grid. A trigger whose fire time is before the bit that follows the
trigger frame's last bit is discarded and counted as late.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``fclk``
     - in
     - Forwarded 125 MHz clock at the crate's pins
   * - ``rxd``
     - in
     - Hub data at the crate's pins
   * - ``txd``
     - out
     - Crate data at the crate's pins
   * - ``fire``
     - out
     - High for one bit when a trigger fires

The parameter ``INDEX`` is the crate number. It selects the result payloads.

.. list-table:: Knobs
   :header-rows: 1

   * - Name
     - Default
     - Meaning
   * - ``tx_phase_ps``
     - 0
     - Transmit phase after the ``fclk`` bit grid, 0 to 1999
   * - ``initial_return_delay``
     - 0
     - ``R`` after ``reset_crate()``
   * - ``training_after_reset``
     - 1
     - Training mode after ``reset_crate()``
   * - ``seed``
     - 1
     - Seed of the result payloads
   * - ``second_group``
     - 0
     - Also send a second result group in frame ``O + E (e + 1) + 1``
   * - ``status_interval``
     - 0
     - Send a status frame in free frames whose number is a multiple of
       this, 0 for never
   * - ``tx_mute``
     - 0
     - Hold ``txd`` low while set
   * - ``keep_limit``
     - 0
     - Longest log, 0 for no limit

The crate resets itself at time 0. A testbench that changes
``initial_return_delay`` or ``training_after_reset`` calls ``reset_crate()``
afterwards, and the same call models a crate reset at any time. It clears the
link state and the transmitter's running disparity but keeps the logs.

.. list-table:: Tasks and functions
   :header-rows: 1

   * - Call
     - Effect
   * - ``reset_crate()``
     - Crate reset
   * - ``clear_logs()``
     - Empty every log and counter
   * - ``fault_corrupt_result(e)``
     - Send epoch ``e``'s result with one CRC bit inverted
   * - ``fault_drop_result(e)``
     - Send no result for epoch ``e``
   * - ``fault_duplicate_result(e)``
     - Send epoch ``e``'s result in its slot and again in the next free frame
   * - ``fault_late_result(e)``
     - Send epoch ``e``'s result in the first free frame after its slot
   * - ``fault_far_ahead_result(e, k)``
     - After epoch ``e``'s result, send a result for epoch ``e + k`` in the
       next free frame
   * - ``link_drop(t)``
     - Hold ``txd`` low for ``t`` ps from now. The crate keeps running
   * - ``local_time()``
     - Local time in bits, or -1 before the first sync
   * - ``current_return_delay()``
     - ``R`` of the frame on the line
   * - ``error_count()``, ``fire_count()``, ``last_fire_ps()``
     - As named
   * - ``received_at(i)``, ``sent_at(i)``, ``merged_at(i)``
     - Log records

The payload of every result comes from
``model_pkg::result_payload(INDEX, epoch, seed, group)``, which a testbench
calls to predict it.

.. list-table:: Logs
   :header-rows: 1

   * - Name
     - Record
   * - ``received``
     - Every hub frame: frame number (-1 when unknown) and the line monitor
       record, which holds the type, fields, CRC, first-bit time at the
       crate's pins and check flags
   * - ``sent``
     - Every crate frame: number, start time and bit index, ``R``, type,
       fields and CRC inversion
   * - ``merged``
     - Merged result frames: number, first-bit time, present mask, epoch and
       payload
   * - ``fire_times_ps``, ``fire_local_times``, ``fire_codes``
     - One entry per fired trigger
   * - ``sync_values``, ``sync_times_ps``
     - One entry per accepted sync

.. list-table:: Counters
   :header-rows: 1

   * - Name
     - Counts
   * - ``errors``
     - Everything the crate did not expect, the sum of the seven counters
       below
   * - ``frame_errors``
     - Hub frames refused for code, disparity, control, CRC, type or
       truncation
   * - ``framing_errors``
     - Hub frames that did not start 160 bits after the previous one
   * - ``tick_phase_errors``
     - Hub frames that did not start on the first bit of a tick
   * - ``return_delay_rejects``
     - Return-delay frames with ``F`` less than two frames ahead, or before
       the frames were numbered
   * - ``config_errors``
     - Configuration frames with an unknown key, an epoch length below 4 or
       two copies of the origin that differ
   * - ``unaligned_delay_changes``
     - Return-delay changes at an ``F`` where frames ``F - 1`` and ``F`` did
       not both carry the align request
   * - ``align_on_result``
     - Align requests on a result frame while results are enabled
   * - ``frames_accepted``
     - Hub frames accepted
   * - ``late_triggers``, ``unsynced_triggers``, ``triggers_fired``
     - Trigger outcomes
   * - ``echoes_sent``, ``echoes_abandoned``, ``results_sent``
     - Transmit outcomes
   * - ``renumbers``
     - Sync or ping slot numbers that disagreed with the count
   * - ``tx_frames_dropped``
     - Crate frames overtaken by a return-delay cut of more than a frame

The crate's receiver is a line monitor instance, ``receiver``, so its
``sample_hazards`` counter tells whether ``rxd`` moved within 100 ps of a
sample point. A hub reset that restarts the time base shows as renumbering,
and one that also moves the frame grid shows as one framing error, so a
testbench that resets the hub reads the counters before and after.

A top-level testbench wires each crate as below. The ``fclk`` and ``txd``
cables are given the same delay, or nearly so, and the round trip that the
hub must report is the sum given above.

.. code-block:: systemverilog

   model_cable fclk_cable (.a(crate_fclk[i]), .b(fclk_at_crate));
   model_cable down_cable (.a(crate_txd[i]), .b(rxd_at_crate));
   model_cable up_cable (.a(txd_at_crate), .b(crate_rxd[i]));
   model_crate #(.INDEX(i)) crate (.fclk(fclk_at_crate), .rxd(rxd_at_crate),
                                  .txd(txd_at_crate), .fire(fire[i]));


Cable
-----

A cable is a transport delay with runtime knobs. Each input edge leaves
after the delay in force when it entered, plus a uniform random jitter.
Edges never pass each other, so a falling delay or a large jitter cannot
reorder them. Delays up to 100 ns one way, and beyond, are fine. A crate link
uses three cables: ``fclk`` and data toward the crate, and data back.

.. list-table:: Knobs and calls
   :header-rows: 1

   * - Name
     - Meaning
   * - ``set_delay(ps)``
     - Set the delay and clear any drift accumulated so far
   * - ``set_drift(rate)``
     - Drift rate in ps per microsecond, signed. The delay changes smoothly
       from its present value, so it can move across many bit times
   * - ``skew_ps``
     - Constant added to the delay, for per-pair skew
   * - ``jitter_ps``
     - Peak edge jitter, uniform in plus or minus this value
   * - ``seed``
     - Jitter seed
   * - ``cut_line(level)``, ``reconnect()``
     - Hold the output at a level, and carry edges again
   * - ``current_delay_ps()``
     - Delay in force now, as a real

Line monitor
------------

A line monitor decodes one serial line into frames. With ``USE_REF_CLK`` set
it uses ``ref_clk`` as its bit grid, and each rising edge plus
``ref_offset_ps`` starts four bits, which suits the hub's outputs observed
against its own ``fclk``. With ``USE_REF_CLK`` clear it recovers the grid
from the line. The first edge sets the phase, and every later edge pulls it
by half its error for the first 32 edges and by an eighth after that, so
drift of several bit times in either direction is followed. After 32 bits
without an edge the next edge sets the phase afresh. In this mode bits are
decided after the fact, up to a bit and a half late, which suits observation
at the hub's pins.

Frames are cut at K28.5. A comma that appears inside a frame closes that
frame as truncated and starts a new one. A cut of less than one symbol, such
as the drop of a few bits at a return-delay change, shows instead as a bad
last symbol in the frame before and a negative gap in the next frame. Each
frame is recorded with the first-bit time (start of its first bit at the
tap), the end time (end of its last bit), its bit index, the gap in bits
from the end of the frame before, the type, fields and CRC, and a flag byte.
The monitor raises ``frame_start_event`` at each comma, ``type_event`` once
the type byte is decoded and ``frame_event`` at the end of each frame, with
``last_frame`` holding the record.

.. list-table:: Flags (bit positions in ``model_pkg``)
   :header-rows: 1

   * - Flag
     - Set when
   * - ``FLAG_CODE``
     - A symbol is no code group
   * - ``FLAG_DISPARITY``
     - A symbol is valid only at the other running disparity
   * - ``FLAG_CONTROL``
     - A control code appears after symbol 0
   * - ``FLAG_CRC``
     - The CRC does not match
   * - ``FLAG_TYPE``
     - The type is not one that ``expect_types`` allows
   * - ``FLAG_TRUNCATED``
     - The next comma arrived before the frame was complete

.. list-table:: Knobs and counters
   :header-rows: 1

   * - Name
     - Meaning
   * - ``ref_offset_ps``, ``sample_ps``
     - Bit grid offset after ``ref_clk`` and sample point within the bit
       (default 0 and 1000)
   * - ``expect_types``
     - ``EXPECT_ANY``, ``EXPECT_HUB_TO_CRATE`` or ``EXPECT_CRATE_TO_HUB``
   * - ``tracking_shift``
     - Grid tracking gain as a right shift (default 3)
   * - ``keep_limit``
     - Longest log, 0 for no limit
   * - ``frame_count()``, ``frame_at(i)``, ``clear_log()``
     - Log access
   * - ``frames_seen``, ``frames_good``, ``frames_bad``
     - Frame totals
   * - ``code_errors``, ``disparity_errors``, ``control_errors``,
       ``crc_errors``, ``type_errors``, ``truncated_frames``
     - Frames with each flag
   * - ``gap_frames``
     - Frames that did not follow the previous one directly
   * - ``sample_hazards``, ``unknown_samples``
     - Edges within ``hazard_window_ps`` (100) of a sample, and samples
       that were not 0 or 1

Jitter cleaner
--------------

The cleaner's output always runs at 125 MHz. While an input is present the
output is pulled toward the input's rising edge plus ``phase_ps``, by a
quarter of the error per cycle and never more than ``slew_ps``. Lock is
reported once the input has been present for ``lock_delay_ps`` and the phase
error is within ``slew_ps``. An input with no rising edge for
``loss_timeout_ps`` is lost. Lock then falls, holdover rises if the cleaner
was locked, and the output keeps its period. Holdover stays set until the
cleaner locks again. Changing ``select`` drops lock and starts a new lock
delay.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_local``, ``clk_parent``
     - in
     - Local oscillator and parent's forwarded clock
   * - ``select``
     - in
     - Input select, 0 local and 1 parent, as ``cleaner_select``
   * - ``clk_out``
     - out
     - 125 MHz reference
   * - ``lock``, ``holdover``
     - out
     - As ``cleaner_lock`` and ``cleaner_holdover``

.. list-table:: Knobs
   :header-rows: 1

   * - Name
     - Default
     - Meaning
   * - ``phase_ps``
     - 0
     - Output phase after the input when locked, and first output edge
       after power-up
   * - ``randomize_phase(seed)``
     - 
     - Draw ``phase_ps`` from 0 to 7999
   * - ``lock_delay_ps``
     - 2,000,000
     - Input time before lock
   * - ``loss_timeout_ps``
     - 24,000
     - Input silence that counts as loss
   * - ``slew_ps``
     - 20
     - Largest phase step per output cycle
   * - ``free_period_ps``
     - 8000
     - Period before the first lock

Knobs written at time 0 take effect before the first output edge. The
counters ``locks`` and ``losses`` and the live ``phase_error_ps`` can be read
at any time.

Parent hub
----------

The parent model is the end of one link of a hub above ours, written from
the Timing hub specification as a hub port toward a crate. It sends one
frame in every slot of its own time, with the forwarded clock ``1100`` in
every tick, so that slot ``n`` starts at ``start_ps + 320 ns n`` at its pins
and bit ``T`` of parent time is the instant ``start_ps + 2 ns T``. Its
receiver is a line monitor that recovers the child's bit grid from the
line, so it needs no tap scan of its own, and arrival times are taken at
its pins.

Each slot carries, in this order: a merged frame in slot
``O + E (e + 1) + 5`` when ``send_merged`` is set and the link is up (in
any state with ``restart_slots`` set), an
align frame in the parent's align window, a queued control frame, an align
frame while the port is in tap scan, or an idle frame. The align window is
the first pair of slots at or after each ``ALIGN_PERIOD`` boundary that
holds no merged slot, and the align request is set on the first pair at or
after each boundary that holds no result frame of the child. Control frames
(ping, sync, return delay, configuration, trigger) wait in a queue for a
free slot, so a ping always names the slot it leaves in.

Training follows the steps of the crate link, with one change. Because a
child hub keeps its ``R`` while its receiver is down, the parent first
commands ``R`` = 0 and only then pings for the round trip.

.. list-table:: Link states
   :header-rows: 1

   * - State
     - What the parent does
     - Goes on when
   * - Scan
     - Align frames in every free slot, training mode on every 256 slots.
       With ``restart_slots`` set, a return-delay frame of ``R`` = 0, key
       0x02 value 1 and key 0x03 value 0 on entry and again every
       ``restart_slots`` slots until a clean child frame arrives, as a
       crate port of our hub sends them when it restarts its training
     - At least ``scan_slots`` have passed and 16 clean child frames have
       arrived in a row
   * - Number
     - Ping, repeated every 16 slots, because a child may drop a ping that
       arrives before its frames are numbered
     - An echo arrives (64 slots without one go back to scan)
   * - Zero
     - Return delay 0 at the next align-requested pair
     - The change is in force
   * - Measure
     - Ping, round trip from the echo
     - The echo arrives. ``R = 380 - 100 - RTT``, rounded to a whole bit,
       must lie in 0 to 511
   * - Set and check
     - Return delay ``R``, then 8 slots of child frames
     - The mean landing lies within ``landing_tolerance_ps`` of bit
       ``160 n + 380``
   * - Sync
     - Sync, epoch length and origin (key 0x01), results enable (key
       0x03), ``ALIGN_PERIOD`` (key ``align_period_key``), training off
     - All sent
   * - Up
     - Sync every ``sync_interval`` slots and after each ``R`` change,
       queued triggers, optional pings. A mean landing beyond
       ``track_threshold_ps`` over 8 frames commands a one-bit ``R`` change
     - 8 slots without a clean child frame go back to scan

The round trip from an echo is ``t_e - t_p - 2 ns (T_TA + R + 10 W)`` with
``R`` the value in force for the echo's frame, and in the up state the
model also takes a live round trip from every child frame against its
slot. A sync names ``160 n`` plus the one-way delay ``(RTT + A) / 2``
rounded to a whole bit, and puts the rounding (rounded less exact, in
1/16 bit) in payload bits 44 to 40. For example, a round trip of 131.055 ns
(1048 sixteenths) with ``A`` = -2 gives a one-way delay of 523 sixteenths,
which rounds to 33 bits, and the rounding field reads +5.

.. list-table:: Knobs
   :header-rows: 1

   * - Name
     - Default
     - Meaning
   * - ``start_ps``
     - 1,000,000
     - Instant of parent bit 0 at the parent's pins
   * - ``align_period``, ``epoch_length``, ``epoch_origin``
     - 16, 8, 0
     - The parent's schedule
   * - ``results_enable``, ``send_merged``
     - 0, 0
     - Key 0x03 value sent to the child, and merged frames in the
       reserved slots
   * - ``asymmetry``
     - 0
     - Down minus up, 1/16 bit
   * - ``align_period_key``
     - -1
     - Configuration key for ``ALIGN_PERIOD``, -1 for none. Hub tests set
       0x04
   * - ``send_rounding``
     - 1
     - Fill sync payload bits 44 to 40
   * - ``scan_slots``, ``sync_interval``, ``ping_interval``
     - 64, 64, 0
     - Shortest tap scan, and slots between syncs and between pings when
       up (0 for never)
   * - ``landing_tolerance_ps``, ``track_threshold_ps``
     - 2000, 1500
     - Landing error that fails, and mean landing error that moves ``R``
   * - ``clock_enable``
     - 1
     - Hold ``pclk`` and ``txd`` low while clear. Parent time runs on
   * - ``keep_limit``
     - 0
     - Longest log, 0 for no limit
   * - ``restart_slots``
     - 0
     - Slots between restarts of the training while the child sends
       nothing, 0 for none

.. list-table:: Calls, logs and counters
   :header-rows: 1

   * - Name
     - Meaning
   * - ``send_trigger(T, code)``
     - Queue a trigger frame for parent bit ``T``, sent once the link is up
   * - ``retrain()``, ``clear_logs()``
     - Go back to scan, and empty the logs and error counters
   * - ``bit_time_ps(T)``, ``slot_time_ps(n)``
     - Parent instants at its pins
   * - ``up``, ``state``, ``return_delay``
     - Link state and the ``R`` last commanded
   * - ``measured_round_trip_ps``, ``live_round_trip_ps``, ``last_landing_ps``
     - Last echo round trip, last frame round trip, last landing error
   * - ``sent``, ``round_trip_log``, ``landing_log``, ``delay_log``
     - Frames sent (``crate_sent_t`` records), echo round trips, landing
       errors while up, commanded ``R`` values
   * - ``errors``
     - Landing, align-request and echo faults, each reported as an
       ``ERROR`` line
   * - ``frame_errors``, ``cut_frames``
     - Child frames that failed while up, and the align frame before an
       ``R`` change that the change cut, which is allowed
   * - ``trainings``, ``downs``, ``delay_changes``, ``syncs_sent``,
       ``align_frames_sent``, ``merged_sent``, ``echo_timeouts``
     - As named

The model checks the child on what a parent can see: every child frame
decodes while the link is up, lands within ``landing_tolerance_ps`` of its
grid bit, and is an align frame wherever the align request was set.

``sim/tb/tb_parent_link.sv`` (case ``parent_link``) checks the parent model
against a crate model, which follows the same side of the link that a
child hub does. With a random cable of 0 to 100 ns and a random crate
phase, the parent must train the crate, measure the round trip within
100 ps of the cables and the crate phase, leave the crate with the ``R``
it commanded, and send align frames exactly in its windows and merged
frames exactly in the reserved slots (epoch length 4, so that a merged slot
pushes some windows later). A trigger from the parent must fire at the
crate within one bit of the parent's instant. All three cables then drift
by 6 ns, and the parent must follow with one-bit ``R`` changes and no
error at either end, and fire the next trigger within a bit. Last, the
crate drops its link for 20 slots, and the parent must see exactly one
drop and train it again. The crate model counts every align request on a
result frame and every ``R`` change outside an align-requested pair.

The check runs in Verilator only. Under Icarus Verilog 13 the crate
model's receiver never finds a frame from the parent model and the parent
stays in tap scan. The cause has not been found.

.. list-table:: Parent model check
   :header-rows: 1

   * - Run
     - Outcome
   * - ``parent_link``, seed 3, CI length
     - Passes, 17 checks, 1616 us simulated in 6 s
   * - Seeds 1, 2 and 4 to 13, and cables of 0 and 100 ns
     - Pass. Fire offsets up to 903 ps, and every round trip equal to the
       cables and crate phase to the picosecond
   * - ``+plant=round_trip`` (round trip expected 2 bits longer)
     - Fails the round-trip check
   * - ``+plant=fire`` (parent instant 3 bits later)
     - Fails the trigger check


MDIO PHY
--------

``model_mdio_phy`` (``sim/models/model_mdio_phy.sv``) is the management
side of a PHY as IEEE 802.3 clause 22 describes it. It takes ``MDIO`` at
every rising edge of ``MDC``, waits for at least 32 preamble ones and a
start ``01``, and then takes the operation, PHY address, register address,
turnaround and data. A write to its own address stores the data in one of
32 registers (2 and 3 hold a fixed identifier, 0x0022 and 0x1622, and
ignore writes). A read from its own address leaves the first turnaround bit
to the line, then drives 0 and the 16 data bits, each a set delay after the
rising edge that took the previous bit, and lets go of the line the same
delay after the last one. Frames for other addresses are counted and
otherwise ignored.

The model resolves the line itself, with the board's pull-up, so that it
works in two-state simulators: its ``line`` output follows the PHY when the
PHY drives, the station's ``station_out`` when ``station_enable`` is set,
and reads 1 otherwise. In the top-level testbench the station's data and
enable are ``hub_top``'s own ``phy_mdio_out`` and ``phy_mdio_oe``, taken by
hierarchical reference, and the testbench drives ``line`` onto
``phy_mdio`` whenever ``phy_mdio_oe`` is low.

.. list-table::
   :header-rows: 1

   * - Port or knob
     - Meaning
   * - ``mdc``, ``station_out``, ``station_enable``
     - The station's clock, data and output enable
   * - ``line``
     - The resolved ``MDIO`` line, to the station's input
   * - ``PHY_ADDRESS``
     - Parameter, default 1
   * - ``+mdio_phy_delay_ns``
     - Output delay after the rising edge, default 300 (the clause 22
       maximum)

It reports an error, counted in ``errors``, for ``MDC`` high or low under
160 ns or a period under 400 ns, station data that changes within 10 ns of
a rising edge, a start field other than ``01``, an operation other than
read or write, a write turnaround other than ``10``, a station that drives
the first turnaround bit of a read, and the station and the PHY driving at
once. ``reads``, ``writes``, ``other_address`` and the register array can
be read at any time.

Main and parent PLL
-------------------

The device primitives that the hub instantiates have behavioural models
of their own in ``sim/models/ecp5``, and ``sim/unit/top`` checks them
(``tb_ecp5_models``). The PLL model (``EHXPLLL``) matters most to the
clock plan, and a few of its readings of the primitive were taken without
a device to check them against. They are listed here because the start-up
sequence and the sub-bit null depend on them.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Model
   * - Dynamic phase step
     - A ``PHASESTEP`` rising edge moves the output that ``PHASESEL``
       selects (00 ``CLKOS``, 01 ``CLKOS2``, 10 ``CLKOS3``, 11 ``CLKOP``)
       by an eighth of a VCO period, later with ``PHASEDIR`` 0. A step of
       the feedback output ``CLKOP`` moves only ``CLKOP`` (assumed)
   * - Phase reload
     - A ``PHASELOADREG`` rising edge returns the selected output to its
       static phase (assumed)
   * - Steps over a relock
     - Kept. After a loss of lock, whether the reference stopped or the
       period check restarted the model, every output carries the steps it
       had before (assumed). This is the harder case for the hub, which
       must reload its static phases at every restart
   * - ``RST``
     - Stops the outputs, clears every step and measures the reference
       afresh (assumed). The hub does not use it
   * - Loss of lock
     - The outputs stop when the reference has had no rising edge for two
       of its periods, and ``LOCK`` returns 2 us after they restart

Some public notes on the primitive, the comments that the ``ecppll``
configuration tool of Project Trellis writes, say instead that the
falling edge of ``PHASESTEP`` and of ``PHASELOADREG`` acts, and leave the
feedback output out of the outputs that a dynamic step can select. The hub holds ``PHASESEL`` steady
for a clock cycle on either side of every pulse, so the edge does not
matter. If the feedback output cannot be stepped, or moves the others
when it is, the sub-bit null does not work as specified, and that must be
checked on a device.
``tb_ecp5_models`` checks the model's own readings: 16 steps of ``CLKOS``
are kept over a 100 ns stop of the reference, a ``PHASELOADREG`` pulse
removes them, and ``RST`` removes 4 more.

Self-test
---------

``sim/unit/models/run.sh`` lints every model and testbench with Verilator
``-Wall``, builds the three testbenches, runs them in Verilator and in
Icarus, and runs eight planted faults that must each be caught by a named
check. ``SEEDS`` sets the number of ``tb_link`` seeds (default 20). A missing
tool, a lint warning, a build failure, a run without its own PASSED line or a
time-out fails the script. Outputs go to ``build/models``.

``tb_coding`` checks the code tables against published code groups, the
balance and disparity of all 268 groups at both disparities, their decoding,
run length, digital sum and comma position over a random stream of 4000
symbols, the CRC check value and its agreement with ``hub_pkg::frame_crc``,
the cable's delay, drift, jitter, skew and cut, and both monitor modes on a
line that drifts by six bits one way and twelve the other.

It also checks the receive decoder of ``link_code_pkg`` against a copy of
the code table written out in the testbench (itself checked against the
model's encoder). Over all 1024 words at both running disparities, the
decoder must accept exactly the 256 data groups of that disparity, with
their byte and the disparity after them, and take K28.5 of either form as
the comma. The package's lookup must also mark the two wrong .7 forms after
D.0 (``100111 1000`` and ``011000 0111``) as unknown.

The error class of every word is judged where the receiver decides it, in
``link_receiver``. Each of the 1024 words at each disparity replaces the low
CRC byte of an otherwise valid frame, so nothing after it in the frame
depends on the disparity that it leaves. The expected class comes from the
testbench's own tables of the 256 data groups and the 12 control groups. A
data group of that disparity passes both code checks (the frame is accepted,
or gives a CRC error when the byte is not the CRC's). A data group of the
other disparity only is a disparity error. Any control group, and any word
that is a code group at neither disparity, is a code error. Such words
include two known halves that never pair, for example ``100111 1011``, and
the wrong form of .7 after a 6b half. At each disparity the table holds 256
accepted words, 184 disparity errors and 584 code errors, and the run prints
the receiver's count of each beside them.

``tb_link`` runs a crate against a small hub stand-in over three cables, with
random cable delays and crate phase from ``+seed``. The stand-in trains the
crate with two pings and a return delay, cuts and stretches ``R`` by three
bits, sends an ``F`` too early to be accepted, syncs, fires one trigger on time and one late,
sets an epoch origin, enables results, sends a merged frame and three bad
frames, and drops the link for 3 us. The checks cover echo wait and round
trip, landing on the receive grid, the hold and drop at ``F``, result slots
and every fault knob, the fire time to the bit, the refused frames and the
link's return after the drop. It then enables the second result group and
status frames, checks both, resets the crate in mid-traffic and checks that
it returns to ``R`` = 0 in training mode and answers a fresh ping. Last, both
cables toward the crate drift by 4.5 bits and back, and neither the crate nor
the hub side may see an error.

``tb_cleaner`` checks the power-up phase draw, the lock delay, locked period
and phase, holdover on parent loss, relock at a new phase and a switch to the
local oscillator.

.. list-table:: Results of the last run
   :header-rows: 1

   * - Run
     - Outcome
   * - Lint, seven tops
     - No warnings
   * - ``tb_coding``, Verilator and Icarus
     - 2050 checks passed. The receiver gives 256 accepted words, 184
       disparity errors and 584 code errors at each disparity, as the
       table does
   * - ``tb_link``, Verilator, seeds 1 to 20
     - 644 checks passed per seed
   * - ``tb_link``, Verilator, seeds 1 to 300 (``+seed`` loop outside the
       script)
     - 644 checks passed per seed, one-way delays from 1.2 ns to 99.8 ns
   * - ``tb_link``, Icarus, seed 1
     - 644 checks passed
   * - ``tb_cleaner``, Verilator and Icarus
     - 18 checks passed
   * - Planted faults
     - All eight caught (table below)

.. list-table:: Planted faults
   :header-rows: 1

   * - Plusarg
     - Fault
     - Check that catches it
   * - ``+plant=vector``
     - Wrong expected K28.5 group
     - ``code_vector``
   * - ``+plant=class``
     - ``100111 1011`` expected as a disparity error
     - ``decoder_class``
   * - ``+plant=lock``
     - Wrong expected lock delay
     - ``lock_delay``
   * - ``+plant=crc``
     - Trigger frame sent with a bad CRC
     - ``trigger_fire``, ``crate_errors``
   * - ``+plant=result``
     - Epoch 0 result corrupted in the crate
     - ``result_slot``
   * - ``+plant=phase``
     - Round trip expected one bit long
     - ``echo_at_reset_delay``, ``echo_after_delay``
   * - ``+plant=drift``
     - Only ``fclk`` drifts, so the data toward the crate moves against it
     - ``crate_drift``
   * - ``+plant=window``
     - No align request on the frame before an ``R`` change
     - ``crate_errors``

The self-test does not run ``keep_limit``, a return-delay cut of more than
one frame, a hub reset that moves the frame grid, or the cleaner's
``free_period_ps``. Those paths are in the models but have not been
exercised.

Readings of the specification
-----------------------------

Where the specification leaves a choice open, the models take the reading
below. The hub must work with these readings, or the specification must
say otherwise.

.. list-table::
   :header-rows: 1

   * - Subject
     - Reading
   * - Forwarded clock phase
     - Each rising edge of ``fclk`` at the hub's pins starts a tick, so every
       hub frame starts with a rising edge. A frame that starts elsewhere is
       counted in ``tick_phase_errors``
   * - Echo sequence number
     - The low 32 bits of the ping's 48-bit sequence field
   * - Echo frame
     - With ``R`` above 220 bits, crate frame ``p - 1`` starts after ping
       ``p`` has been received, which would make the wait negative. The
       echo goes in the first eligible frame ``q`` with ``q`` at least
       ``p``, so the wait is never negative. A frame may start on the bit at
       which the ping's last bit ends
   * - Second result group
     - Frame ``O + E (e + 1) + 1``. The specification omits ``O``
   * - Training mode after reset
     - On, so that the hub can train a crate that has only just reset.
       A configuration frame sets it either way
   * - Epoch origin
     - Taken whole from bits 47 to 8 of the timestamp field. A frame whose
       payload copy of the low 32 bits differs is refused and counted in
       ``config_errors``. With ``origin_low_only`` set the crate takes the
       payload's 32 bits and extends them to 40 with the value nearest its
       current frame number, as it did before the full origin was sent
   * - Frame numbers
     - Counted modulo 2^40, and compared by their difference, so the crate
       goes on across the slot-number wrap
   * - Disparity across a cut
     - The transmitter's running disparity carries on as if the cut frame
       had been sent whole
   * - Trigger decoding
     - A trigger is decoded as its last bit ends. It fires if its bit is
       that bit's successor or later
   * - Unknown configuration key
     - Refused and counted as an error
