Hub design
==========

This is the hub's internal structure: the units, the signals between them
and the timing conventions they share. The link protocol and every figure
that verification needs are in the Timing hub specification. Top-level pins
and registers are in the Timing hub interface.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Count
     - Domains
     - Job
   * - ``hub_top``
     - 1
     - all
     - Pins, I/O buffers, instances
   * - ``clock_reset``
     - 1
     - all
     - PLLs, edge clocks, dividers, start-up sequence, per-domain resets,
       ``CLKDIVF`` phase check and correction
   * - ``crate_port``
     - 8
     - ``eclk_main``, ``clk_link``
     - Gearing, word alignment, 8b/10b, CRC, eye training and tracking,
       round trip, return delay, transmit slot scheduler
   * - ``time_base``
     - 1
     - ``clk_link``
     - Tick, slot and epoch counters, align windows, epoch release strobe,
       trigger queue
   * - ``merge_engine``
     - 1
     - ``clk_sys``
     - Reorder buffer, epoch release, bit-select crossbar, subscription
       banks, counters
   * - ``link_to_sys``, ``sys_to_link``
     - several
     - ``clk_link``, ``clk_sys``
     - Fixed-latency crossings
   * - ``hub_regs``
     - 1
     - ``clk_sys``
     - Register decode, global registers, link status words
   * - ``host_port``
     - 1
     - ``clk_rgmii_rx``, ``clk_link``, ``clk_sys``
     - RGMII, ARP, UDP register access
   * - ``upstream_port``, ``history_capture``, ``link_monitor``
     - 1 each
     -
     - Not built yet

Time convention
---------------

``time_base`` counts hub time two ticks ahead of the output pins, because
every consumer takes its outputs through exactly two registers. A crate
port's first register is a copy of its own that the placer puts on the way
across the die, and its second is the port's boundary register. After the
second register, in every ``clk_link`` cycle, the values name the tick whose
four bits are leaving the pins in that cycle. Every unit that drives pins
compensates its own pipeline: a port core that needs ``L`` cycles from
framer to pin starts the frame of slot ``n`` when ``slot_tick`` reads
``40 - L`` in slot ``n - 1``.

Receive timing is stated at the sampling plane, the ``IDDRX2F`` output after
word alignment. Crate frame ``n`` starts there at bit ``160 n + 380``, which
is tick 15 of transmit slot ``n + 2``, and ends at tick 15 of slot ``n + 3``.

``time_base`` outputs (``clk_link``, registered):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``time_tick``
     - 48
     - Hub time in ticks at the pins
   * - ``slot_number``
     - 40
     - Transmit slot at the pins
   * - ``slot_tick``
     - 6
     - Tick within the slot, 0 to 39
   * - ``epoch_length``
     - 16
     - Slots per epoch in force
   * - ``running``
     - 1
     - Time base running
   * - ``next_align_request``
     - 1
     - Slot ``slot_number + 1`` carries the align request
   * - ``next_hub_align``
     - 1
     - Slot ``slot_number + 1`` is a hub align frame where no live frame is
       due
   * - ``next_result_slot``
     - 1
     - Crate frame ``slot_number + 1`` is a result frame
   * - ``next_offset``, ``next_offset_fraction``
     - 48, 5
     - Offset to the parent in force for slot ``slot_number + 1``, whole
       bits and signed sixteenths. Sync times add it, and ``TIME_LO`` adds
       its whole ticks
   * - ``offset_changed``
     - 1
     - One-tick pulse as a new offset comes in, so that every trained port
       sends a fresh sync
   * - ``release_valid``, ``release_epoch``
     - 1, 40
     - One-cycle strobe at tick 30 of slot ``n + 3`` when crate frame ``n``
       was a result frame, with that frame's epoch. Only while results are
       enabled
   * - ``epoch_restart``
     - 1
     - One-cycle strobe at tick 2 of slot ``O + 3`` after every new origin
       and after reset, so the merge engine empties its reorder buffer
   * - ``trigger_valid``, ``trigger_time``, ``trigger_code``
     - 1, 48, 48
     - A trigger to queue on every trained port

Each ``crate_port`` registers every signal to and from the middle of the
die: time, triggers, merged frames, settings, results and status. On the
way, ``hub_top`` gives every port one more register copy of its own
(``replica_register``), which the placer sets down between the port and
the middle, so the die-wide routes run from flop to flop in two halves.
``crate_port`` and the copies keep their hierarchy through synthesis,
because flattened, flops with the same input are merged into one, which
then drives every port across the die. The same holds for the copies of
the resets, the crossbar selects and the tick parity.

The merged frame's header (source mask and epoch) is the same for every
crate and crosses into ``clk_link`` once, beside the merge engine. Only the
48-bit payloads cross per crate.

Crossings between ``clk_link`` and ``clk_sys``
----------------------------------------------

``clk_sys`` is half of ``clk_link`` and comes from the same PLL. Start-up
places every ``clk_sys`` rising edge midway between two ``clk_link`` edges.
``time_tick[0]`` names the tick parity. Both crossing modules move data only
at even ticks, so the round trip from ``clk_link`` through ``clk_sys`` and
back is a fixed number of ticks whichever ``clk_link`` edge a ``clk_sys``
edge follows.

.. list-table::
   :header-rows: 1

   * - Module
     - Input
     - Output
   * - ``link_to_sys #(W)``
     - ``valid_link``, ``data_link`` (``clk_link``): a one-cycle pulse,
       pulses at least two ticks apart
     - ``valid_sys``, ``data_sys`` (``clk_sys``): a one-cycle pulse, in the
       first ``clk_sys`` cycle whose edge follows the next even tick
   * - ``sys_to_link #(W)``
     - ``valid_sys``, ``data_sys`` (``clk_sys``): a one-cycle pulse
     - ``valid_link``, ``data_link`` (``clk_link``): a one-cycle pulse at the
       first even tick after the ``clk_sys`` edge that launched it

Crate port
----------

.. list-table:: ``crate_port`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Meaning
   * - ``eclk``
     - in
     - 1
     -
     - ``eclk_main``, 250 MHz edge clock
   * - ``clk_link``, ``rst_link``
     - in
     - 1
     -
     - Link clock and its synchronous reset
   * - ``io_reset``
     - in
     - 1
     - ``clk_link``
     - Gearbox reset from ``clock_reset``
   * - ``rxd_pad``
     - in
     - 1
     -
     - Receive data from the input buffer
   * - ``txd_pad``, ``fclk_pad``
     - out
     - 1
     -
     - To the output buffers
   * - time base inputs
     - in
     -
     - ``clk_link``
     - As listed above
   * - ``port_index``
     - in
     - 3
     -
     - Crate number, constant
   * - ``merged_valid``, ``merged_frame``
     - in
     - 1, 96
     - ``clk_link``
     - Merged frame (timestamp, payload) for slot ``slot_number + 1``,
       presented at tick 32 or earlier
   * - ``result_valid``, ``result_epoch``, ``result_payload``
     - out
     - 1, 48, 48
     - ``clk_link``
     - Every accepted result frame, whatever its slot. Pulsed at tick 25
       of slot ``n + 3`` for crate frame ``n``. The merge engine sorts late,
       duplicate and early results by their epoch
   * - ``link_config``, ``clear_counters``
     - in
     - struct, 1
     - ``clk_link``
     - Enable, retrain, asymmetry, results enable, from registers, and the
       counter clear carried with a ``CONTROL`` write
   * - ``report``
     - out
     - 37
     - ``clk_link``
     - One status word for the registers every two ticks (state, a delay,
       the eye, the return delay or a counter), with its offset and the up
       flag

Merge engine
------------

.. list-table:: ``merge_engine`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_sys``, ``rst_sys``
     - in
     - 1
     - Clock and synchronous reset
   * - ``result_valid[8]``, ``result_epoch[8]``, ``result_payload[8]``
     - in
     - 1, 48, 48
     - Results after ``link_to_sys``
   * - ``release_valid``, ``release_epoch``, ``epoch_restart``
     - in
     - 1, 40, 1
     - Release and restart strobes after ``link_to_sys``. A release follows
       the results of its slot by at least two ``clk_sys`` cycles
   * - ``merged_valid``, ``merged_frame[8]``
     - out
     - 1, 96
     - All eight merged frames at once, exactly 16 cycles after
       ``release``. With both crossings this presents the frames for slot
       ``n + 5`` to the ports by tick 32 of slot ``n + 4``
   * - register bus
     - in/out
     -
     - Subscription banks, commit, counters

Register bus
------------

The register bus runs on ``clk_sys``. A request is a one-cycle ``reg_req``
with ``reg_write``, ``reg_addr[15:0]`` and ``reg_wdata[31:0]``. The target
answers with a one-cycle ``reg_ack`` and ``reg_rdata[31:0]`` between 1 and 16
cycles later. The host port issues one request at a time and waits for its
acknowledge. ``hub_regs`` decodes the address, answers its own registers and
passes table and counter accesses to ``merge_engine`` on the same bus
signals with a select.

Upstream port, crate side
-------------------------

``upstream_crate_side`` is the part of the upstream port that acts as a
crate toward the parent. The receive side's ``upstream_port`` instantiates
it and hands it every accepted parent frame with the local time at which
its first bit reached ``up_prxd``. Everything runs in ``clk_link`` apart
from the register target.

We keep two frame counters. The arrival counter steps on by one frame
every 160 bits of local time and gives up on a frame 144 bits after its
last bit, so an accepted frame is matched to it by time alone and a lost
frame costs nothing. The transmit counter steps on at every decision. The
two differ by a few frames, held in ``tx_ahead``, so a renumbering by a
sync or ping frame moves both at once. A delivered frame is matched to the
arrival counter in the next tick and taken in the tick after that, so what
it carries counts from three ticks after delivery. Accepted frames leave
their align request in an eight-entry ring indexed by the low bits of the
arrival counter, which is where the decision looks for the parent's frame
``n``.

A decision falls six ticks before the tick in which ``T_n`` lies. The
schedule arithmetic (start time, ticks to go) is registered, so after each
step it settles for three ticks before the next decision or skip. Frames
whose decision time has already passed, after seeding or a large cut of
``R``, are skipped and never sent.

``upstream_transmitter`` starts a frame three ticks after its decision.
Code groups go into a bit queue whenever fewer than four bits are left,
which puts symbol ``k`` in at frame tick ``floor(5k / 2)``. Each is chosen
one tick earlier from codes for both running disparities, which are
looked up from a byte kept one symbol ahead, because two code groups can
follow each other two ticks apart. The CRC takes one byte per tick from the
decision and is done at frame tick 11, well before symbol 14 needs it. A
final shifter moves the words by ``T_n mod 4`` bits. In the tick where a
new frame starts, bits before its start keep the old shift, and bits that
neither frame owns hold the last bit sent.

The epoch position for rule 3 comes from a restoring division of the
frame number less the origin by ``E``, 40 steps, taken for the frame four
ahead of the next decision and loaded just before that frame is decided.
From there it counts on. A frame before the origin has no position, so the
division is taken again for later frames until the origin has passed.

Register reads cross to ``clk_link`` as a request through ``sys_to_link``
and come back through ``link_to_sys`` with the 32-bit value and, for the
two offsets, the upper 21 bits, which ``clk_sys`` latches for the
following ``HI`` read. In the unit testbench every access was
acknowledged within five ``clk_sys`` cycles of its request.

The time base never steps its tick count for the offset. Its low bit is
the crossing parity and the ports measure round trips against it, so the
offset travels beside it in ``time_info`` and is added only where a time
leaves the hub.

.. list-table:: ``upstream_crate_side`` ports beyond the boundary list
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_sys``, ``rst_sys``
     - in
     - 1, 1
     - Register target clock and reset
   * - ``tick_parity``
     - in
     - 2
     - Parity copies for the answer (bit 0) and request (bit 1) crossings
   * - ``clear_counters``
     - in
     - 1
     - ``CONTROL.clear_counters`` in ``clk_link``
   * - ``offset_fraction``
     - out
     - 5
     - ``phi`` beside ``offset_delta``
   * - ``parent_epoch_length``, ``parent_epoch_origin``
     - out
     - 16, 40
     - The parent's key 0x01, for the receive side's window prediction

