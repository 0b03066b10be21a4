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
   * - ``history_capture``, ``link_monitor``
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

Upstream port
-------------

The parent's clock has its own PLL and edge clock, so the parent's data
meets our clocks only in the phase-compensation FIFO. ``parent_clocks``
steps the parent PLL's ``CLKOS`` until a ``clk_parent`` edge sits on a
``clk_link`` edge and then half a tick further, and only then lets the
FIFO write. From there on the receive side is a crate port's receiver in
``clk_link``: ``upstream_receiver`` puts a slip stage in front of the
unchanged ``link_receiver`` and ``link_eye_tracker``. The receiver takes
the hub-to-crate frame types (``FROM_HUB``) and the tracker checks against
the hub align frame (``ALIGN_KIND``). Both parameters default to the crate
port's behaviour.

A word's way from the pin to the aligner, in ``clk_link`` ticks, is one
tick of ``IDDRX2F``, 3.5 ticks of FIFO (28 ns from the ``clk_parent`` write
edge) and two ticks in the aligner. The slip mux feeds the aligner's first
register directly. With one tick for a ``DELAYF`` move to take effect this
gives the tracker a sample lag of 7 ticks, and the window command goes out
at frame tick 31 of the frame before the window, 9 ticks ahead of the
window's first word at the aligner.

The window schedule for parent slot ``s`` is worked out in the frame
``s - 2``: two restoring dividers, two bits per tick, give ``s mod P`` and
``(s - O - 5) mod E`` in 20 ticks. Every frame the receive side knows
whether the next frame pair is a usable window, and it never divides in
the frame that uses the answer.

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
       link monitor

Between the receive side and ``upstream_crate_side`` every signal is in
``clk_link``. The receive side hands over every parent frame that it
accepts (``rx_frame_valid``, ``rx_frame``, ``rx_frame_time``) and whether it
is up, and takes the parent's slot numbers, align period, epoch length and
origin in return.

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
