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
       table read requests, trigger send scheduler (``trigger_scheduler``)
   * - ``trigger_sequencer``
     - 1
     - ``clk_sys``
     - Schedule tables in block RAM, their commit, the table walk, the
       sequencer's registers and counters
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
     - Register decode, global and trigger registers
   * - ``link_monitor``
     - 1
     - ``clk_sys``, ``clk_link``
     - Link registers and settings, event totals, last good delays, delay
       history
   * - ``host_port``
     - 1
     - ``clk_rgmii_rx``, ``clk_link``, ``clk_sys``
     - RGMII, ARP, UDP register access, MDIO master (``mdio_master``)
   * - ``history_capture``
     - 1
     - ``clk_sys``
     - Frame history: holding registers, entry RAM, capture control,
       snapshot readout
   * - ``link_monitor``
     - 1
     - ``clk_link``, ``clk_sys``
     - Link status words, event totals, last good delays, delay history,
       link settings
   * - ``parent_clocks``
     - 1
     - ``clk_link``, ``clk_parent``
     - Parent PLL, bank 2 edge clock, parent clock loss, FIFO phase search
       and stability wait, sub-bit null of the main PLL
   * - ``clock_registers``
     - 1
     - ``clk_sys``
     - Clock and loss registers and counters
   * - ``upstream_port``
     - 1
     - ``eclk_parent``, ``clk_parent``, ``clk_link``, ``clk_sys``
     - Receive path from the parent (delay line, gearbox, FIFO,
       ``upstream_receiver``), ``upstream_crate_side`` toward the parent,
       upstream registers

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

Settings from the registers reach ``time_base`` through their crossing and
are taken one tick later, from a register of its own, so that the epoch
acceptance and the align period compare start from flops. The slot end is
also registered a tick ahead, with one copy for each group of epoch
counters. Both keep the 40-bit counters' enables short on the full device,
where the time base's registers are spread widely. The testbench of the time
base checks every copy of the slot end against the tick count on every tick.

The restart at slot ``O + 3`` compares the slot with ``O + 3`` held in a
register of its own, so the match lags a new origin by three ticks. The
match is not read in the two ticks after an accepted epoch. A second epoch
accepted just before the first one's restart would otherwise fire the
restart at the old ``O + 3`` and never at the new one, which the direct
compare of earlier versions also did for an accept one tick before the
read. The testbench compares the match with the direct compare at every
read, and accepts a second epoch at each of the four ticks around the
first restart read.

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
   * - ``next_result_slot``, ``next_group2_result_slot``
     - 1, 1
     - Crate frame ``slot_number + 1`` is a group-1 or a group-2 result
       frame, by the epoch schedule whatever the enables
   * - ``next_management``
     - 1
     - Slot ``slot_number + 1`` is a link management slot
   * - ``next_position``
     - 16
     - Position of slot ``slot_number + 1`` in its epoch
   * - ``next_offset``, ``next_offset_fraction``
     - 48, 5
     - Offset to the parent in force for slot ``slot_number + 1``, whole
       bits and signed sixteenths. Sync times add it, and ``TIME_LO`` adds
       its whole ticks
   * - ``offset_changed``
     - 1
     - One-tick pulse as a new offset comes in, so that every trained port
       sends a fresh sync
   * - ``release_valid``, ``release_group``, ``release_live``,
       ``release_epoch``
     - 1, 1, 1, 40
     - One-cycle strobe at tick 30 of slot ``n + 3`` (group 1) and of slot
       ``n + 4`` (group 2) when crate frame ``n`` was a group-1 result
       frame, with its group and epoch, whatever the enables.
       ``release_live`` is set while results are enabled, and for group 2
       while group 2 is enabled as well
   * - ``epoch_restart``
     - 1
     - One-cycle strobe at tick 2 of slot ``O + 3`` after every new origin
       and after reset, so the merge engine empties its reorder buffer
   * - ``trigger_valid``, ``trigger_time``, ``trigger_code``
     - 1, 48, 48
     - The trigger for slot ``slot_number + 1``, at tick 29 only. Every
       port whose link is up queues it and sends it in that slot
   * - ``fetch_valid`` and the fetch fields
     - 1, 105
     - Table read request at tick 1 of every slot, for the fire slot
       ``LEAD`` slots ahead, with the events of the slot before
   * - ``port_time``
     - 199
     - The crate ports' view (``port_time_t``): the low 22 tick bits,
       ``slot_tick``, the epoch settings, the ``next_`` flags and position,
       ``next_offset_fraction`` and ``offset_changed`` as above, with
       ``next_slot`` (``slot_number + 1``) and ``next_slot_time``
       (the start of the next slot from the tick counter plus
       ``next_offset``, in bits, settled by tick 2)

The align window flags are planned three slots ahead of the pins, from an
align position that holds the planned slot's number modulo
``ALIGN_PERIOD``. When the period changes, we find the new position with a
restoring division of the planned slot number plus three by the new
period, one dividend bit per tick, and load it at the third slot boundary
after the write. The remainder is ready 41 ticks after the write and the
load comes at least 80 ticks after it, so the slot path holds no divider
and no multicycle path.

The epoch position of the next slot counts with the slots. An accepted
epoch length loads it with the position under the new length and origin
in the accept tick itself, so ``next_position`` and ``epoch_length`` change
together and a port never pairs one with the other's old value. The new
origin lies ``d`` = 62 to 126 slots after the slot that the position
describes, so the position is ``(-d) mod E``, and we find it without a
divider. ``d`` is kept in a register for an accept in the next tick. It
steps down by one in every slot and jumps from 62 to 126 once in 64 slots,
and both happen only in ticks 38 and 39. For ``E`` from 4 to 15 a counter
per length follows ``(-d) mod E`` beside it, counting up as ``d`` steps
down and taking 64 away at the jump. For ``E`` of 16 and more the position
is the first of ``k E - d``, ``k`` = 1 to 8, that is not negative. The
settings tick forms the eight differences (with ``E`` held at 127 from 128
up beyond the first) and the short length's count, and the accept tick
picks. The differences grow with ``k``, so their signs form a thermometer
code and a tree of three multiplexer levels finds the first. For example,
an accept of ``E = 20`` in slot 154 (origin 256) gives ``d = 101``, and
``6 E - d = 19`` is the first difference in range, the position of slot 155.

A crate port needs the next slot's number and its start time with the
parent offset for its sync frames. We work both out once in ``time_base``
and send them in ``port_time``, so the eight ports carry no 48-bit slot
arithmetic of their own, and the bus to each port is 26 bits narrower than
``time_info``.

Each ``crate_port`` registers every signal to and from the middle of the
die: time, triggers, merged frames, settings, results and status. On the
way, ``hub_top`` gives every port one more register copy of its own
(``replica_register``), which the placer sets down between the port and
the middle, so the die-wide routes run from flop to flop in two halves.
``crate_port`` and the copies keep their hierarchy through synthesis,
because flattened, flops with the same input are merged into one, which
then drives every port across the die. The same holds for the copies of
the resets, the crossbar selects and the tick parity.

Every ``rst_link`` copy (five for the units other than the crate ports and
the link monitor) is fed by its own copy of the release gate in
``clock_reset``, which has the gate's input and so its value on every tick. In the router1 runs of the
complete design with every clock constrained, the copies sat beside the
gate near the middle of the die. Crate 4's port was placed in the lower
right corner (the median of its 533 reset loads at X106/Y14 on seed 1),
106 tiles from its copy on seed 1 and 125 on seed 19, and its state and
tap-scan flops, which use the reset as logic input, missed ``clk_link`` by
0.68 to 0.94 ns on the three seeds. Crates 0 and 5 lie almost as far out.
With a gate copy in between, each release copy has a tick of its own on
the way out to its port. In the four-seed run of the complete design that
was still not enough: crate 4's copy sat at X70/Y59 and its 4.07 ns route
made the report and state flops miss by up to 1.18 ns. The chain is now
three flops (gate, middle and release copies), so the placer has two ticks
on the way out. The gate now opens at the start of an even tick instead of
an odd one, so the release, which comes two ticks after the gate instead
of one, still lands on an even tick. Against the two-flop chain it comes
on the same tick or two ticks later, depending on the parity of the tick
in which the synchronizer lets go. In the four-seed run of ``aaa2d7c``
(Full-size run after the probe and worst-class changes) this did not help.
The placer kept the whole chain beside its source, crate 4's copy at
X58/Y61 on seed 1, and the report and state flops still missed by up to
1.13 ns. Because the copy drives the whole port, no place inside the port's
bounding box shortens its net, so the next step is to keep the reset out
of the port's deep logic and to split it into small copies per block.

Each crate port now gets only the gate and middle copies from
``clock_reset`` (``rst_link_ahead``) together with the asynchronous set
(``rst_link_set``), and builds six release flops of its own: one each for
the boundary registers, the report, the core's state logic, the receiver,
the eye tracker and the transmitter. Every one of them is a
``replica_reset`` that loads the middle copy and is set with the chain, so
it holds the value of ``rst_link`` on every tick, and each drives a net
that stays inside its block. The core's state register is binary coded.
Yosys's FSM extraction had folded the reset into the one-hot register's
next-state logic, so in the synthesized netlist of ``a84859d`` the reset
reached the state flops through seven LUT levels instead of ``LSR``.
Registers that took the reset as a logic term (``!rst && ...``) now take it
as a plain synchronous reset. The deepest reset cone left in a port is five
LUT levels, into the transmitter's planned frame.

The release flops' set comes from a copy of ``link_hold`` that belongs to
the port (``g_port_reset[i].hold_copy``), a ``clk_sys`` flop loaded with
the next value of ``link_hold``, ORed with the loss of lock. It changes on
the same ``clk_sys`` edge as ``link_hold``, so every port is set and
released with the chain in ``clock_reset``, and the placer can put it
beside its port. One set net for all eight ports reached 84 flops across
the die and missed the ``rst_link release`` class of the crossing check by
0.002 ns at crate port 0 on seed 1 of release 1.1. The copies are in the
same class. The unit testbench of ``clock_reset`` compares every copy with
``link_hold``, and every port's set with the chain's, after each
``clk_sys`` edge, through a lock loss and relock, and fails on a copy
planted one edge late.

The top-level testbench compares every port's six release flops with
``rst_link`` at every ``clk_link`` edge, and the unit testbench of
``clock_reset`` does the same for a flop built from ``rst_link_ahead``,
where a flop built from ``rst_link`` must fail. The crate port's comparison
with the core of ``a84859d`` shows no difference on any tick after reset.

The link monitor took a single release copy for all nine links, and on
seed 1 of ``69cb02a`` its route to link 2's event counters took 7.16 ns of
the 8 ns tick (0.156 ns of slack), with no logic on the way. Each monitor
link now gets its own gate and middle copies and set, as a crate port does,
and builds two release flops, one for its event counters and ``link_to_sys``
crossing and one for its settings in ``clk_link``. The settings crossing's
valid flag, which nothing reads, takes link 0's. The unit testbench of the
monitor drives the copies as ``clock_reset`` does and compares all 18
release flops with ``rst_link`` in every tick, and the top-level testbench
does the same in every case.

In ``time_base`` the 0 loaded into the newest ``result_epoch`` outside a
result slot is made a synchronous reset by synthesis. The flag that
selects it (``entering_result_ahead``) is built a tick early from the next
value of every term, so the LSR pins are driven from a register and not
from the settings and origin flops. The compare of ``null_count`` with
``null_steps`` in ``parent_clocks`` is held in a register (``null_more``)
for the same reason, and so is the parent clock's presence
(``clock_seen``, the lock and the silence compare), which is worked out
from the values that both take at the same edge and decides the parent
state machine's enable ahead of every other term. The testbenches compare
each register with its direct form on every tick.

The merged frame's header (source mask and epoch) and its group are the
same for every crate and cross into ``clk_link`` once, beside the merge
engine. Only the 48-bit payloads and the send bits cross per crate.

Trigger sequencer
-----------------

The sequencer is split across the two clocks. ``trigger_sequencer`` in
``clk_sys`` holds the tables and walks them, and ``trigger_scheduler``
inside ``time_base`` holds the queues and picks a slot for each trigger.
They talk once per slot in each direction.

At tick 0 of every slot the time base registers a read request for fire
slot ``slot_number + 16``: whether its epoch numbering has started, its
position and epoch, and the hub time in bits at which it starts. The same
word carries the scheduler's events of the slot that just ended, and it
crosses in one ``link_to_sys``. The walk reads one entry per ``clk_sys``
cycle from the active bank and releases each match with its fire time
(start time plus ``b``) through one ``sys_to_link``. Eight entries take ten
cycles after the request arrives, so every released trigger reaches the
table queue before tick 30 of the slot in which it was asked for. That
margin is what lets the queues make an entry visible two slot boundaries
after it arrives, which gives the slot rule of the specification. A queue's
full flag is registered from all four outcomes of the tick (push or not,
slot end or not), each compared from the pointers alone, so the write
pointer's carry chain stays out of the loop from ``full`` back to itself.
The time base keeps the epoch length and the align period beside their
values less one, so the end-of-epoch and period-boundary compares carry no
subtraction.

.. list-table:: Request word (``fetch_crossing``, 165 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 164
     - ``fetch_started``, the numbering of the fire slot has begun
   * - 163 to 148
     - ``fetch_position``, position of the fire slot in its epoch
   * - 147 to 108
     - ``fetch_epoch``
   * - 107 to 60
     - ``fetch_time``, hub time in bits at which the fire slot starts
   * - 59, 58
     - A table trigger and a register trigger were sent in the last slot
   * - 57 to 53, 52 to 48
     - Table and register triggers missed in the last slot
   * - 47 to 0
     - Fire time of the last trigger missed in that slot

The table RAM is 2048 entries of 72 bits, both banks in one array, and
maps onto eight ``DP16KD``. The host port reads, merges and writes back a
whole entry for each word written. The walk has the other port to itself,
and since it reads only the active bank and the host writes only the
shadow bank, the two never touch one entry in the same cycle.

The scheduler compares fire times through registers, so it drops a late
head at most every second tick, from tick 1 to tick 26, and picks at
tick 28. The slot's freedom comes from the time base: the hub align and
management flags of ``slot_number + 1`` and the result flags of crate
frames ``slot_number - 4`` and ``slot_number - 5``, kept in
``merged_history``. The management flag is planned with the hub windows,
three slots ahead of the pins.

Crossings between ``clk_link`` and ``clk_sys``
----------------------------------------------

``clk_sys`` is half of ``clk_link`` and comes from the same PLL. Start-up
places every ``clk_sys`` rising edge midway between two ``clk_link`` edges,
4 ns into an even tick. Each crossing takes its own copy of the tick
parity (``tick_parity``, 1 in odd ticks) from ``hub_top``, where the copies
follow ``link_phase`` from ``clock_reset``. Both directions use the 12 ns
gap between a ``clk_link`` edge and a ``clk_sys`` edge, as the Clock and
reset plan explains.

.. list-table::
   :header-rows: 1

   * - Module
     - Input
     - Output
   * - ``link_to_sys #(W)``
     - ``valid_link``, ``data_link`` (``clk_link``): a one-cycle pulse,
       pulses at least two ticks apart
     - ``valid_sys``, ``data_sys`` (``clk_sys``): a one-cycle pulse, taken
       12 ns after the stage loads at the start of the next odd tick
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
   * - ``port_time``
     - in
     - 199
     - ``clk_link``
     - The crate ports' view of the time base, listed above
   * - ``port_index``
     - in
     - 3
     -
     - Crate number, constant
   * - ``merged_valid``, ``merged_group``, ``merged_frame``
     - in
     - 1, 1, 96
     - ``clk_link``
     - Merged frame (timestamp, payload) for slot ``slot_number + 1``,
       presented at tick 32 or earlier, sent as 0x04 or 0x09 by its group.
       ``merged_valid`` is the merge engine's pulse taken together with the
       crate's send bit
   * - ``result_valid``, ``result_group``, ``result_epoch``,
       ``result_payload``
     - out
     - 1, 1, 48, 48
     - ``clk_link``
     - Every accepted result frame that lies in its own result frame (0x42
       in a group-1 result frame, 0x45 in a group-2 result frame while
       group 2 is enabled). Pulsed at tick 25 of slot ``n + 3`` for crate
       frame ``n``. The merge engine sorts late, duplicate and early
       results by their epoch
   * - ``link_config``, ``clear_counters``
     - in
     - struct, 1
     - ``clk_link``
     - Enable, retrain, asymmetry, results and group-2 enables, from
       registers, and the counter clear carried with a ``CONTROL`` write
   * - ``report``
     - out
     - 37
     - ``clk_link``
     - One status word for the registers every two ticks (state, a delay,
       the eye, the return delay or a counter), with its offset and the up
       flag
   * - ``events``
     - out
     - 9
     - ``clk_link``
     - Link events (``link_event_t``), one-tick pulses for the link monitor,
       listed below

The port registers every signal at its boundary, once. The merged frame
register loads only with ``merged_valid`` and then serves as the
transmitter's hold until its plan takes the frame at tick 32, the tick
before the slot decision, because the next merged frame cannot come before
it. Result fields go out of the core
straight from the receiver's frame register, which holds a frame for a
whole slot, and the boundary register samples them with the strobe. The
status word is picked from the live counters a tick early and registered
twice, so ``report`` keeps its timing without a full copy of the status.
The offset to pick is also kept one-hot, so the word is an AND-OR of the
status fields rather than a multiplexer behind the offset's increment.

.. list-table:: ``link_event_t``
   :header-rows: 1

   * - Event
     - Pulsed when
   * - ``accepted``
     - A frame is accepted while the link is up, once per frame
   * - ``rejected``
     - A frame outside an align window fails while the link is up. Frames
       in align windows are left out, as in ``FRAME_ERRORS``, because probes
       sample them away from the centre
   * - ``code_error``
     - With ``rejected``: a code group in neither 8b/10b table, a .7 half
       in the form that its 6b half does not take, or a control code out
       of place
   * - ``disparity_error``
     - With ``rejected``: every code group is known, but one breaks the
       running disparity
   * - ``crc_error``
     - With ``rejected``: every code group is good, but the CRC does not
       match
   * - ``window_error``
     - An align frame in a window fails at the centre tap (the link then
       goes down)
   * - ``down``
     - The link goes down, once per retrain (as ``RETRAINS`` counts)
   * - ``eye_change``
     - An eye change starts (as ``EYE_CHANGES`` counts)
   * - ``eye_closure``
     - Both probes of a window pair fail (as ``EYE_CLOSURES`` counts)

A rejected frame with good codes and CRC but a type the port does not
expect carries none of the three classes. Note that ``FRAMES_ACCEPTED`` also
counts frames accepted during training, which raise no ``accepted`` event. Every kind comes at most once per
two ticks, so the events can cross with ``link_to_sys``.

Port core timing
~~~~~~~~~~~~~~~~

``link_port_core`` alone must run a third above ``clk_link`` (166.7 MHz),
and in the full hub its routes are long, so the logic between flops is kept
shallow. These are the places where the structure is not the obvious one.

.. list-table::
   :header-rows: 1

   * - Place
     - What is done
   * - Scan analysis
     - The scan map (128 x 1 LUT RAM) is read three taps ahead into
       registers, so that the run registers start from flops and whether a
       tap fails alone is registered a tick before its turn. Taps 0 to 2 are
       caught while they are written, so that the analysis still starts in
       the tick after the last dwell. The flag for a clean gap of 8 taps is
       kept beside the gap count, the run registers are picked by one-hot
       flags rather than by the run count, and the widest eye is compared
       a tick after the run that closes it
   * - Eye centre
     - ``centre + 1``, ``centre - 1`` and the range checks are registered. A
       probe result never comes in the tick after the centre moved (the unit
       testbench counts such ticks and fails on any)
   * - Receive decoder
     - Both halves of a code group are looked up in constant tables built by
       functions, so each class bit is a function of six or four code bits
       and no sync reset is inferred on the class register. Only the known
       flag looks at both halves, because a .7 half is valid in one form
       (A7 or P7) for each 6b half
   * - Symbol capture
     - The code group register loads in every tick, and the choice between
       its two windows comes straight from a register. The group position
       and both capture flags come from one table whose outputs go straight
       into registers. Yosys merges a register in front of a constant table
       into the table and moves it behind the lookup, so a compare after the
       table, or a load enable before it, left six or seven LUT levels in
       front of a register (160.77 MHz on seed 1 for ``4863bb5``)
   * - Transmit encoder
     - The byte is read a tick ahead through a 16-to-1 multiplexer of slice
       cells (``link_byte_mux``, nine LUTs a bit, proved against
       ``data[select]`` by ``make -C sim/unit/crate_port mux_proof``) and prepared
       (the parts that do not depend on running disparity) a tick before the
       two encodings. Only the type byte can change under the early read,
       at the decision, so it is taken from ``tx_frame`` directly
   * - Align pair
     - The pair for a return-delay change (``F - 1`` and ``F``, three to six
       frames after the return-delay frame) is counted in slot decisions
       instead of comparing 16-bit slot numbers. The distance to ``F`` is
       worked out a tick ahead from the epoch length less the next slot's
       position
   * - Return-delay slots
     - The slots at which training moves on after a return-delay frame, and
       the slot of an eye change, are found from a 4-bit age that starts at
       minus the distance to ``F`` when the frame is sent, steps with
       ``next_slot`` and stops at 7, so each is a compare with a constant
       instead of a sum and a compare of slot numbers
   * - Frame start tick
     - Taken from the tick count when the comma leaves the decoder, instead
       of being carried down the decoder. The five ticks of the decoder are
       taken off in the round trip's constant term (``START_AT_DECODE``),
       while the upstream receiver keeps the corrected start
   * - Transmit CRC
     - Formed a byte per tick from the bytes on their way into the encoder,
       from the type byte on. The last payload byte passes three ticks
       before the first CRC byte is read, so no copy of the frame is kept
       for the CRC
   * - Round trip
     - The terms of the round trip are summed on one 24-bit adder, one term
       per tick, while the tap delay division runs beside it. Each term is
       registered a tick before its turn, so the adder starts from flops.
       The round trip is written at step 16 and the range check made at
       step 17

Some of the logic is written for size rather than in the obvious form. The
transmitter registers a one-hot select for every field of the plan (the
align pattern, the slot field, each configuration key) beside the frame
choice, so the plan is an AND-OR of the fields and not a priority
multiplexer. A return-delay frame and a ping take their slot field from one
register, which adds the distance to ``F`` to ``next_slot`` only when the
return-delay frame is chosen. The one-way delay register stays at 0 until
the first round trip is written, as ``ONE_WAY`` shows it, so it needs no
gate on the way to the report. The 16-bit counters saturate on the carry
out of their increment. In the eye tracker the eye change target takes
one adder for both directions, the distance of a candidate above tap 64
only takes 1 from bits 7 and 6, and the low probe tap comes from one
subtraction and its sign.

None of this changes what the port does at its pins or registers.
``make -C sim/unit/crate_port equivalence`` runs the unit testbench with the
port logic of commit ``4863bb5`` beside the current one and compares every
transmit word, delay-line control, result and report word in every tick.

Upstream port
-------------

The parent's clock has its own PLL and edge clock, so the parent's data
meets our clocks only in the phase-compensation FIFO. ``parent_clocks``
steps the parent PLL's ``CLKOS`` until a ``clk_parent`` edge sits on a
``clk_link`` edge and then half a tick further, and only then lets the
FIFO write. The sub-bit null at start-up waits in ``parent_clocks``
(``null_waiting``) until the cleaner has been locked with the parent
selected for 128 ticks and then runs a fresh search. The cleaner is only
switched to the parent once ``parent_clocks`` has seen the parent clock in
``clk_link``, and it drops its lock and slews our clocks while it pulls
in, so a search started earlier would measure a phase that no longer
holds. From there on the receive side is a crate port's receiver in
``clk_link``: ``upstream_receiver`` puts a slip stage in front of the
unchanged ``link_receiver`` and ``link_eye_tracker``. The receiver takes
the hub-to-crate frame types (``FROM_HUB``) and the tracker checks against
the hub align frame (``ALIGN_KIND``). Both parameters default to the crate
port's behaviour. A parent's window frames carry the align request when its
request pair falls on the window, and at the largest probe offset a probe's
dwell reaches the first frame's CRC and the second frame's type byte, so the
upstream tracker takes a word as a match for either value of the request bit
(``EITHER_REQUEST``). With the bit taken as clear only, the low probe failed
in every window and the centre walked a tap per window until live frames
failed. ``sim/unit/upstream`` runs a drift with request bits in the window
frames (``window_request``) and the same run on a tracker without the
parameter, which must fail. The third parameter, ``ALIGN_FRAMES_ONLY``,
makes the scan judge a tap only on a frame whose 20 header bits match an
align frame's at a shift of -2 to +2 bits (the matches are registered at
tick 6 and ORed at tick 7), because the parent's stream in tap scan also
holds other frames. The crate ports keep the plain check, which takes 16
pattern words from whatever frames they fall in.

A word's way from the pin to the aligner, in ``clk_link`` ticks, is one
tick of ``IDDRX2F``, 3.5 ticks of FIFO (28 ns from the ``clk_parent`` write
edge), ``S / 4`` ticks in the slip stage and two ticks in the aligner. The
slip mux feeds the aligner's first register directly. On the primitive
models the first word that sees a ``DELAYF`` move reaches the aligner 7 or
8 ticks plus the slip after the move, depending on the sampling phase, and
can see it from the middle of the word. The tracker therefore takes a
sample lag of 16 ticks, 8 for the path and 8 for the slip of 32 bits that
training sets. The window command goes out at frame tick 22 of the frame
before the window, 18 ticks ahead of the window's first word at the
aligner, which is also the first tick at which the window schedule is
ready. A slip change is made 13 ticks after ``LOADN``, when the first word
sampled after it leaves the slip stage, so the jump of the sample and the
change of the slip reach the aligner together.

These timings are exact at ``S = 32``. Every 4 bits that eye changes add
to the slip, or take from it, move the words a tick later or earlier
against the tags and the window. After ``n`` eye changes in one direction
a probe walk can therefore reach ``n / 4`` ticks into the live frame after
or before the window, at taps within ``n / 8`` of the centre, and a probe
takes ``n / 4`` of its words at the neighbouring tap. An earlier version
left the slip out of the sample lag (7 ticks, command at tick 31). Its
walks reached the aligner 9 ticks late, the last moves back fell into the
frame after the window, and with the centre a few taps from an eye edge
that live frame failed and was counted in ``UP_FRAME_ERRORS``
(``two_hubs_relock`` at release length). ``sim/unit/upstream`` now checks
every word that the tracker takes as settled against the tap that
sampled it.

The window schedule for parent slot ``s`` is worked out in the frame
``s - 2``: two radix-4 dividers give ``s mod P`` and
``(s - O - 5) mod E`` in 20 ticks. Each tick they try one, two and three
times the divisor side by side (three times is formed at the frame start),
which gives the remainder of two restoring steps with one carry chain.
Every frame the receive side knows
whether the next frame pair is a window, and it never divides in
the frame that uses the answer.

With ``r = (s - O - 5) mod E`` a pair that starts at ``s`` holds a merged
slot when ``r`` is ``E - 1``, 0 or 1 (slot ``s + 1`` is ``n + 5``, or
``s`` is ``n + 5`` or ``n + 6``). The first clear pair after such a
boundary is the one at ``r = 2``, so a moved window starts
``(2 - r) mod E`` slots after its boundary, always 1 to 3, and always at
``n + 7``. The receive side therefore takes ``s`` as a window when
``s mod P = 0`` and its pair is clear, or when ``s mod P`` is 1 to 3,
``r = 2`` and ``n = s - 7`` is a real result frame (``s - O - 5`` is not
2). For example, at ``E = 4``, ``P = 16`` and ``O = 64`` every boundary
has ``r = 3`` and its window starts three slots later, and at ``E = 5``
the windows start 0, 0, 3, 2 and 1 slots after five boundaries in a row.
The rule needs ``P`` of at least 4, which the parent's registers ensure.
The upstream unit testbench's parent places its windows by searching pair
after pair, as the time base does, and every window it sends while we are
up must be used. The receive side counts parent frames by
this slot ``s`` itself, two ahead of the aligner. The frames of a used
window are then recognised by the low 16 bits of their numbers, and the
mark is dropped after the window's second frame so that no later frame can
alias onto it.

Several of these decisions are registered a tick before they are read, to
keep 40-bit and 16-bit compares off the paths into the training state
(``clk_link`` was short on them in the routed design). The window answer is
taken into ``window_ready`` once the dividers finish at frame tick 21 and
read at tick 22, and a frame start clears it at once. The flag cannot be
taken a tick earlier, so it enters each window decision (take the window,
start a probe, start an eye change, go down) only in the last LUT. Every
other term is formed first, and ``late_gate``, a module that synthesis
keeps whole, ANDs them with the flag. On seed 1 of the ``32ba2ca`` run the
flag's flop sat beside the divider, 40 rows from the training state, and
the five LUT levels behind it missed by 0.83 ns. ``E - 1`` and the
two divisors' non-zero flags are taken with the divisors, and whether
``s - O - 5`` is 0, 1 or 2 is read from the second dividend in the tick
after the start, before it shifts. The two window-mark compares run every tick and
are read only when a frame is done, which never happens in the tick after
the candidate or a mark changes. One adder counts ``s`` on and forms the
renumberings ``parent_slot + 3`` and ``parent_slot + 4``. The slip stage
has one 64-way mux per output bit, selected by ``S`` directly. In
``parent_clocks`` the loss compare (``silence_short``) is worked out from
the next value of the silence count, the phase-search step compares the
timer's low four bits alone (the timer is below 16 in the settle and read
steps), and the within-one-step test of a measurement (``position_near``)
is registered, because a search decides at least 24 ticks after its last
step. The upstream unit testbench compares each registered value with the
direct compare wherever the logic reads it, and its ``schedule`` and
``search`` plants must fail.

A frame's time at the pin is its start tick at the aligner less the
receive latency and the aligner's bit offset, in one 48-bit subtraction.
The receiver keeps only the low 24 bits of the start tick, and the borrow
into the upper bits is read from the top bits of the start tick and of the
time now. That holds because a frame is delivered far less than 2^20
ticks after it started.

.. list-table:: ``upstream_port`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Meaning
   * - ``clk_link``, ``rst_link``, ``eclk``, ``io_reset``
     - in
     - 1 each
     -
     - Link clock and reset, ``eclk_main`` for ``ptxd``, gearbox reset
   * - ``clk_sys``, ``rst_sys``, ``tick_parity``
     - in
     - 1, 1, 5
     -
     - Register clock and reset, five parity copies for the crossings
   * - ``eclk_parent``, ``clk_parent``, ``rst_parent``, ``parent_gear_reset``
     - in
     - 1 each
     -
     - From ``parent_clocks``
   * - ``phase_checking``, ``fifo_starting``, ``phase_stable``,
       ``coincidence``, ``residual_valid``, ``nulled``, ``residual_ps``
     - in
     - 1, 1, 1, 5, 1, 1, 16
     - ``clk_link``
     - Parent phase state for the registers and the crate side
   * - ``prxd_pad``, ``ptxd_pad``
     - in, out
     - 1 each
     -
     - To and from the LVDS buffers
   * - ``time_info``
     - in
     - struct
     - ``clk_link``
     - Time base outputs, straight from the time base. The port adds its
       own two registers
   * - ``offset_valid``, ``offset_delta``, ``offset_fraction``,
       ``offset_boundary_slot``
     - out
     - 1, 48, 5, 40
     - ``clk_link``
     - Time offset to the parent for the time base
   * - ``up``
     - out
     - 1
     - ``clk_link``
     - Receive side up
   * - register target
     - in/out
     -
     - ``clk_sys``
     - 0x0080 to 0x00BF, as every unit target
   * - ``clear_counters_link``
     - in
     - 1
     - ``clk_link``
     - Counter clear carried with a ``CONTROL`` write
   * - ``report``, ``events``
     - out
     - 37, 9
     - ``clk_link``
     - Status words in the crate port's layout and link events for the
       link monitor. Word 7 is the crate side's return delay, and the
       delay words 3 to 6 are 0 because we take no round trip of our own

Between the receive side and ``upstream_crate_side`` every signal is in
``clk_link``. The receive side hands over every parent frame that it
accepts (``rx_frame_valid``, ``rx_frame``, ``rx_frame_time``) and whether it
is up, and takes the parent's slot numbers, align period, epoch length and
origin in return. Each frame's type byte goes over 36 ticks ahead of the
frame, as soon as the comma and the type symbol have decoded cleanly
(``rx_type_valid``, ``rx_type_align``, and ``rx_type_time``, the low 24
bits of the frame's start time), so that the parent's align request is
known in time over a 100 ns cable.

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
   * - ``result_valid[8]``, ``result_group[8]``, ``result_epoch[8]``,
       ``result_payload[8]``
     - in
     - 1, 1, 48, 48
     - Results after ``link_to_sys``
   * - ``release_valid``, ``release_group``, ``release_live``,
       ``release_epoch``, ``epoch_restart``
     - in
     - 1, 1, 1, 40, 1
     - Release and restart strobes after ``link_to_sys``. A release follows
       the results of its slot by at least two ``clk_sys`` cycles, and the
       group-2 release of an epoch follows its group-1 release by 20. A
       release that is not live only moves its group's window
   * - ``merged_valid``, ``merged_group``, ``merged_send[8]``,
       ``merged_frame[8]``
     - out
     - 1, 1, 1, 96
     - All eight merged frames of one group at once, exactly 16 cycles
       after ``release``. ``merged_send`` is 1 for every crate in group 1
       and the crate's subscribe bit in group 2. With both crossings this
       presents the frames for slot ``n + 5`` or ``n + 6`` to the ports by
       tick 32 of the slot before
   * - register bus
     - in/out
     -
     - Subscription banks, commit, counters

A reorder bank sorts each result by the difference between its epoch and
the next epoch to release, modulo 2^40: negative is late, 8 or more is
early. The two 40-bit subtractions (against the next epoch, and in a
release cycle against the epoch after the released one) are made a cycle
ahead, on the result as it enters the engine's input register and on the
bounds that will hold in the following cycle (``next_epoch_ahead``,
``release_next_ahead``). Only their sign and range flags are registered, so
the banks' valid bits sit a few LUTs behind flops. When the subtraction
followed the input register, it set the worst ``clk_sys`` path of the
fourth full-size run (14.25 ns on seed 1).

In a release cycle both ends of the window move, so a result for ``e + 8``
is written to the entry that the release reads and empties in that cycle.
The read takes the entry as it was, and the write wins over the clear. The
bank swap is decided in the release stage and applied a cycle later,
because a register write reaches the commit logic a cycle after the
engine's ports. A ``SUB_COMMIT`` written in the swap cycle at the ports
therefore still finds the commit pending and has no effect.

Both result groups go through the same input register, reorder banks,
crossbars and 16-cycle pipeline. A release carries its group down the
pipeline, and the group picks the reorder entries, the window and the
select words that it uses. Each crate's reorder RAM is the 16-word LUT RAM
whose upper half group 1 alone left unused, addressed by
``{group, epoch mod 8}``, with the
address bits folded through LUTs because a write address straight from the
input register missed hold on one seed. Each group keeps its own next epoch
and its own synced flag, and only a group-1 release may swap the banks.
The crossbar block RAM holds both groups' selects at ``{group, bank,
step}`` (64 of its 512 words), and the host mirror doubles within its own
block RAM, so the engine has no more block RAMs than before. The group-2
subscribe bits are one byte per bank in flops, and the send bits are taken
from the scanned bank at the stage that copies the header. The four
engine-wide group-2 counters add the number of crates with their event in
a cycle, which costs far less than a second set of per-crate counters.

Each crate's crossbar builds four payload bits per scan step, each through a
384-to-1 multiplexer split into six 64-to-1 groups and a registered 6-to-1
stage. A 64-to-1 group (``merge_mux64``) is built from slice cells: 32 LUTs
choose on the lowest select bit, the slices' ``PFUMX`` and ``L6MUX21`` take
the next two, and four more LUTs with their own ``PFUMX`` and ``L6MUX21``
the last three. That is 36 LUTs, where Yosys made 55 from ``data[select]``
with wide functions off (and no fewer with them on), so the 192 groups take about
3,600 LUTs fewer. ``sim/unit/merge_engine`` proves the group equal to
``data[select]`` with Yosys's own cell models (``make mux_proof``).

Frame history
-------------

``history_capture`` sits beside the merge engine and takes the same result
and merged-frame signals, so it needs no crossing of its own. Each of the 16
sources loads a holding register, and a priority pick writes one entry per
cycle through a write register into the RAM, which Yosys maps onto 48
``DP16KD`` blocks (6,144 words of 144 bits). The pick serves whichever
group, results or merged frames, has waited longer, which keeps the RAM in
arrival order with only one flag of state. A snapshot load runs in three
steps: the entry's distance from the write pointer gives its RAM address,
the RAM read follows, and the entry is kept only if it is still held when
the data returns. The access that started the load is acknowledged after
the third step.

The pick's two 8-to-1 multiplexers (``history_mux8``, 140 result bits and
48 merged-frame bits) are built from slice cells like the crossbar's
groups: four LUTs, two ``PFUMX`` and one ``L6MUX21`` a bit. That takes
about 350 LUTs out of the history, which sat in the most congested part of
the die in the placed complete design. ``sim/unit/history`` proves the
multiplexer equal to ``data[select]`` and shows a planted input swap
failing the proof.

.. list-table:: ``history_capture`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_sys``, ``rst_sys``
     - in
     - 1
     - Clock and synchronous reset
   * - ``time_tick``
     - in
     - 43
     - Hub time in ticks after ``link_to_sys``, as ``TIME_LO`` reads it
   * - ``result_valid[8]``, ``result_group[8]``, ``result_epoch[8]``,
       ``result_payload[8]``
     - in
     - 1, 1, 48, 48
     - Results after ``link_to_sys``, as the merge engine takes them
   * - ``merged_valid``, ``merged_group``, ``merged_send[8]``,
       ``merged_frame[8]``
     - in
     - 1, 1, 1, 96
     - The merge engine's outputs. A merged frame is captured only for a
       crate whose send bit is set
   * - ``trigger_valid``, ``trigger_code``
     - in
     - 1, 32
     - ``TRIG_FIRE`` pulse from ``hub_regs`` and the low code bits
   * - ``clear_counters``
     - in
     - 1
     - From ``CONTROL``
   * - register target
     - in/out
     -
     - 0x0500 to 0x05FF

``mdio_master`` lives inside ``host_port``, next to the PHY pins, and
answers 0x0050 to 0x0057 through its own register target ports
(``mdio_reg_*``) on ``host_port``.

Link monitor
------------

.. list-table:: ``link_monitor`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Meaning
   * - ``clk_sys``, ``rst_sys``, ``clk_link``, ``rst_link``
     - in
     - 1
     -
     - Clocks and their synchronous resets
   * - ``tick_parity``
     - in
     - 10
     - ``clk_link``
     - One parity copy for each link's crossing and one for the settings
   * - ``link_report[9]``, ``link_events[9]``
     - in
     - 37, 9
     - ``clk_link``
     - Status words and event pulses of the eight crate ports and the
       upstream port (link 8)
   * - ``link_config[9]``, ``link_config_update``
     - out, in
     - struct, 1
     - ``clk_link``
     - Settings for each port, and the strobe that tells the ports to send
       a new epoch configuration
   * - ``results_enable``, ``group2_enable``, ``clear_counters``,
       ``time_tick``
     - in
     - 1, 1, 1, 48
     - ``clk_sys``
     - From ``hub_regs`` and the time crossing
   * - ``links_up``
     - out
     - 9
     - ``clk_sys``
     - Up bits for ``STATUS``
   * - register bus
     - in/out
     -
     - ``clk_sys``
     - Target for 0x0100 to 0x03FF

Each link has one ``link_to_sys`` crossing that carries the up bit, the
offset and the low 24 bits of its status word beside a 2-bit wrapping count
of each event kind. Every status word fits in 24 bits, so the upper byte
does not cross and always reads 0. We cross counts rather than pulses
because ``link_to_sys`` keeps only the last pulse of a pair of ticks, and
two kinds can pulse in neighbouring ticks. ``clk_sys`` takes the difference
between successive samples, which is at most 2 per kind.

Each link keeps its words in a 16-word LUT RAM indexed by offset. The
port's words at offsets 1, 2 and 0xF are always 0 and are not stored, so we
use those three slots ourselves. Slot 0xF is never written and stays 0 from
configuration. A link that is not being read has its read address pointed
there, so the register read is the OR of the nine RAM outputs rather than a
nine-way multiplexer.

Slots 1 and 2 are second slots for ``ROUND_TRIP`` and ``ONE_WAY``. New
words go to the live slot of each pair. At a drop the live slot becomes the
held slot that ``LAST_GOOD_*`` reads, as long as it got a word with the up
bit since the last drop, because otherwise the held slot already has those
values. Until the next word comes, ``ROUND_TRIP`` reads the held slot,
which has the newest word. For example, crate 3 is up with ``ROUND_TRIP``
2450 in slot 3 when its cable is pulled. Slot 3 becomes the held slot, the
words of the retraining go to slot 1, and ``LAST_GOOD_ROUND_TRIP`` reads
2450 from slot 3 until the next drop. A held slot that has not been filled
since a ``clk_sys`` reset is read from slot 0xF instead, which gives 0. The
slot choice itself is not reset, so the first read after a ``clk_sys``
reset still finds the newest word. Apart from the RAM, each link keeps its
last round trip seen while up (for history records) and its eye in flops.

The totals (``link_monitor_totals``) sit in one block RAM of 81 words. In
front of it each total has an 8-bit count of the events not yet added. A
visit takes the count, reads the word, adds the count and writes the sum
back, and the events of the visit's own cycle start the new count. A sweep
visits one total per cycle, so a sweep takes 81 cycles (162 ticks). A host
read is a visit of its own, in place of the sweep's, and its sum is the
answer. Host reads come at most one every four cycles, because
``hub_regs`` forwards one request at a time and a totals read is answered
four cycles after its request. A sweep therefore takes at most 108 cycles
(216 ticks), and a count reaches at most 216 even with a pulse on every
tick, which fits in 8 bits. When the visit before writes the
same total in the read cycle, the sum being written is used instead of the
RAM output, because the block RAM leaves that read undefined. A clear
empties every count and starts the sweep again at total 0 rather than
writing 81 words. Until the sweep has come round once, every total at or
above the sweep is stale and counts as 0. A host read of a stale total
answers with its count alone and leaves the count in place, so that the
sweep's write from 0 still includes those events.

The history (``link_monitor_history``) keeps two 64-bit rows per entry, 16
entries per link, in two block RAMs. Links waiting for an entry are written
in index order, two cycles each, so nine at once take 18 cycles. A
``HISTORY_SELECT`` write copies both rows into registers and holds off new
entries for the two cycles in which it reads them. A copy takes six
cycles from request to acknowledge, so at most five copies fall into the
time of writing and a link waits no more than 18 + 10 = 28 cycles, inside
the specification's 40. ``HISTORY_COUNT`` is kept in LUT RAM, with one copy
for each reader (the writer, the entry copy and the register read), and so
is the asymmetry that the writer needs. Copies of a few LUT RAM words cost
far less than nine-way multiplexers. Each copy reads as 0 until its word is
first written after a ``clk_sys`` reset.

``LINK_CONTROL``, ``ASYMMETRY`` and the results and group-2 enables are
held in flops and cross to the ports through one ``sys_to_link``, taken at
every even tick. Register reads of ``ASYMMETRY`` come from a LUT RAM copy
written beside the flops.

Register bus
------------

The register bus runs on ``clk_sys``. A request is a one-cycle ``reg_req``
with ``reg_write``, ``reg_addr[15:0]`` and ``reg_wdata[31:0]``. The target
answers with a one-cycle ``reg_ack`` and ``reg_rdata[31:0]`` between 1 and 16
cycles later. The host port issues one request at a time and waits for its
acknowledge. ``hub_regs`` decodes the address, answers its own registers and
passes table and counter accesses to ``merge_engine`` on the same bus
signals with a select. The other units, ``link_monitor`` among them, get
their own select on the same signals.

Every request gets exactly one answer, and a target answers in order. A
time-out would break the second rule for a late target, whose answer would
then be taken for the next request. So a requester that times out keeps a
flag that the target owes an answer, and discards the next answer from that
target instead of crediting it. ``hub_regs`` keeps one such flag for the
merge engine and one for each unit. It answers a time-out itself with
``reg_ack`` and ``reg_timeout`` together, and it answers a request for a unit
that still owes an answer in the same way in the next cycle, without
forwarding it, so a dead unit costs one cycle per access and blocks no other
unit. The host executor keeps one flag for the whole bus. It does not issue
while the flag is set, and instead waits up to ``ACK_TIMEOUT`` cycles for the
owed answer before it gives the operation up. We chose these flags over a
tag echoed by every target because no target has to change, and the rule
holds for an answer of any lateness. The cost is that a target that loses a
request is reported as timed out until the next ``clk_sys`` reset.

Upstream port, crate side
-------------------------

``upstream_crate_side`` is the part of the upstream port that acts as a
crate toward the parent. The receive side's ``upstream_port`` instantiates
it and hands it every accepted parent frame with the local time at which
its first bit reached ``up_prxd``. Everything runs in ``clk_link`` apart
from the register target. Its line words leave through the ``ODDRX2F`` in
``upstream_port``, which holds every I/O primitive of the port, so the crate
side can be placed and routed alone.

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
``n``. A type symbol writes its request into the same ring, ahead of its
frame, through one stage more than a frame takes, because its start time
is first taken against the arrival counter and then matched. It is matched by its start time to
the arrival counter's frame or to the next one, because it can come
before the counter gives up on the frame before. The counter clears the
entry two ahead of itself at each step, so the next frame's entry is
always empty or filled by its own type symbol, and the decision reads an
entry when frame ``n`` is at most one frame ahead of the counter. The ring index of frame ``n`` and whether that frame can already
have arrived are kept in registers that step with the two counters, and
the entry itself is read into registers a tick ahead, with a write to it
in the same tick passed straight on. The index only moves with a step or
a seed, and the decision waits three ticks after either, so the read is
always current when a decision uses it. A frame that the receive side
rejects while ``rx_align_window`` is high is marked in the same ring, at
the same pipeline stage, as lost in a
window. The decision then sends an align frame for it unless rule 3 has a
result there. We need this because the receive side probes in
the parent's hub align windows, which are also the slots where the parent
asks us for align frames, and a probe spoils exactly the frames whose
request we need.

A decision falls six ticks before the tick in which ``T_n`` lies. The
schedule arithmetic (start time, ticks to go) is registered, so after each
step it settles for three ticks before the next decision or skip. Frames
whose decision time has already passed, after seeding or a large cut of
``R``, are skipped and never sent. The start time is summed both with the
current return delay and with a pending new one, and the compare of the
frame number with the pending change only picks one of the two sums.

Most of the decision's inputs are registers, each exact in every tick or
in every tick where a decision can fall. A received frame's type, slot number and key 0x01 check are
decoded as it is taken. The compare of frame ``n`` with a pending
return-delay change is registered from the next values of both sides,
without a carry chain (``sum_equals``). The compare with the command's own
number, taken in the tick that loads it, and the compare with the held
number are registered side by side and picked after the registers, so the
load condition stays off the compare. The echo lag and the status rule read the frame
number a tick early, which is safe because it only moves with a step, a
seed or a renumbering, and each holds the decision off for three ticks.
The epoch position steps in the tick after a decision or skip, with the
end-of-epoch compare of that tick, and a restart in between clears
``epoch_ready`` before the load sets every field again. The position, the
next epoch number and ``epoch_started`` are only read while ``epoch_ready``
is set, so they load and step without regard to a restart, which keeps
``numbered`` and the divider off their enables.

The unit testbench checks the registers that are exact only because of
the hold-off. At every decision the ring entry, echo lag and echo rule,
status rule, align pair and result rule must equal the values worked out
from the state of that tick, and at every epoch step the end-of-epoch
compare must equal the compare of the current position. The decision
check fails when it is given the registers as they stood four ticks
earlier, and the epoch check fails when it is made in every tick.

The decided frame is registered in ``upstream_transmitter`` in every tick
and held from the tick after the decision, which keeps the decision logic
off the wide enable of the frame register. The align rules (2 and 5) come
as one bit beside the frame of the other rules, and the align frame is put
in as the frame is loaded. The first two bytes go to the encoder straight
from the register, so the launch keeps its timing, and only the CRC runs a
tick later.

``upstream_transmitter`` starts a frame three ticks after its decision.
Code groups go into a bit queue whenever fewer than four bits are left,
which puts symbol ``k`` in at frame tick ``floor(5k / 2)``. Each is chosen
one tick earlier from codes for both running disparities, which are
looked up from a byte kept one symbol ahead, because two code groups can
follow each other two ticks apart. The CRC takes one byte per tick from the
load, picked a tick ahead from the held frame, and is done at frame
tick 12, well before symbol 14 needs it. Its last step is flagged by a
register set when the count is 2, so the count compare stays off the
enable of the CRC result. A
final shifter moves the words by ``T_n mod 4`` bits. In the tick where a
new frame starts, bits before its start keep the old shift, and bits that
neither frame owns hold the last bit sent.

The epoch position for rule 3 comes from a restoring division of the
frame number less the origin by ``E``, 40 steps, taken for the frame four
ahead of the next decision and loaded just before that frame is decided.
From there it counts on. A frame before the origin has no position, so the
division is taken again for later frames until the origin has passed.

Register reads cross to ``clk_link`` as a request through ``sys_to_link``,
with the offset decoded to one bit per register, and come back through
``link_to_sys`` with the 32-bit value and, for the
two offsets, the upper 21 bits, which ``clk_sys`` latches for the
following ``HI`` read. In the unit testbench every access was
acknowledged within five ``clk_sys`` cycles of its request.

The offset handed to the time base is the adopted value itself, held
as 52 bits in sixteenths with 8 added, so ``offset_delta`` and
``offset_fraction`` are read straight off it and only ``offset_valid``
marks a change. Thresholds on the unit's times (the grid tolerance, the
hold of 304 bits, the launch tick) are decoded from the upper bits being
all zeros or all ones and a small compare on the low bits, which keeps
them off the carry chains.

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
   * - ``line_word``
     - out
     - 4
     - Four line bits per tick for the ``ODDRX2F`` in ``upstream_port``,
       bit 0 first


Floorplan
---------

The regions that hold the middle units and each side's crate ports, and the
reasons for their shape, are described in the Floorplan document.
