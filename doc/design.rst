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

Register bus
------------

The register bus runs on ``clk_sys``. A request is a one-cycle ``reg_req``
with ``reg_write``, ``reg_addr[15:0]`` and ``reg_wdata[31:0]``. The target
answers with a one-cycle ``reg_ack`` and ``reg_rdata[31:0]`` between 1 and 16
cycles later. The host port issues one request at a time and waits for its
acknowledge. ``hub_regs`` decodes the address, answers its own registers and
passes table and counter accesses to ``merge_engine`` on the same bus
signals with a select.

Floorplan
---------

The crate ports' pins sit on the left and right edges of the die, four
ports a side, between rows 26 and 65 of its 95. Each port is bigger than
the 2,600 LUTs of the estimate. On the placed netlist of ``b8d4f81`` it
holds about 3,850 LUTs (2,590 logic, 1,100 in carry chains, 160 as
distributed RAM) and 3,240 flops, so the eight fill 30,800 of the 83,640
LUT sites.

Left to itself, the static placer spreads the merge engine across the whole
width of the die, into the columns beside banks 6 and 7. In the band of 30
columns beside bank 6 it placed 4,171 of the merge engine's LUTs and only
1,919 of the ports', and the left ports were pushed towards the corners and
the middle, up to 100 tiles from their pins (Floorplan attempts).

``flow/floorplan.py`` runs before placement (``--pre-place``) and holds
every logic cell, flop, distributed RAM and block RAM of ``merge``,
``registers`` and ``timing`` to columns 34 to 92, the cells of crates 0 to 3
to columns 2 to 45 and those of crates 4 to 7 to columns 81 to 124. Each
region covers the full height. Carry chain cells that nextpnr adds and
names itself go with the port of the cells around them. The register
copies, the crossings, the clock and reset block and the host port are not
held. The sizes are:

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - LUT sites (88 logic rows, 8 per tile)
     - Held there
     - Fill
   * - Middle
     - 34 to 92
     - 41,536
     - 16,523 LUTs of the middle units (``b8d4f81``)
     - 40 %
   * - Each side
     - 2 to 45, 81 to 124
     - 30,976
     - About 15,400 LUTs of four ports
     - 50 %

The side regions overlap the middle by 12 columns, so a port can still grow
towards the middle where its own side is crowded. The middle keeps room for
the register copies, the crossings and the units not built yet. When one of
those is built, its instance prefix belongs in ``MIDDLE_UNITS`` unless it
has pins of its own.

With the floorplan, every port lay within 48 columns of its own edge and
the bands beside the banks held no merge engine (Floorplan attempts,
full-size run). The worst ``clk_link`` paths then ran from the ports' reset
copies and the crossings' tick parity copies, which are not held and stay
in the middle, to loads 24 to 57 tiles away. The middle also became
congested, and the register read path in ``hub_regs`` left ``clk_sys`` at
49.74 MHz on seed 1. Holding the copies beside their loads and giving the
middle more room are the next steps. With the ports' reset copies held to
their sides, seed 1 reached 109.53 MHz on ``clk_link`` and 64.70 MHz on
``clk_sys`` (run K), but that has not been tried on the other seeds. ``make full PLACE_OPTIONS=--placer
static`` places without the floorplan.

The regions are whole-height bands, not a box per port beside its bank,
because nextpnr 0.11 cannot legalise a small region that its solver does
not already favour. HeAP clamps each solved position into its region, but
its spreader then moves cells out again, and the legaliser searches around
the spread position with a radius clamped to half the region, so a cell
spread further than that is never placed. The static placer ignores
regions until its final legalisation, which searches outward from the
solved position without bound and finishes only while the held cells lie
mostly inside their regions already. HeAP's limit of attempts per cell is
also lower than it claims on this design, because it squares the cell count
in a 32-bit integer (``--placer-heap-cell-placement-timeout 0`` lifts it).

Detector flops
~~~~~~~~~~~~~~

A crossing with a 4 ns window is safe only where its route is short and of
known length. ``constraints/detectors.txt`` lists such flop groups, one per
line: the launching flop, the flops that sample it and a logic tile.
``flow/floorplan.py`` holds every flop of the group to a region of that
tile and the one to its right, so each sampler lies in the same tile as
the launching flop or the next one. A name is the register's instance path
without the ``_TRELLIS_FF_Q`` suffix that synthesis adds, and it must name
exactly one flop. For example,

::

   clocks.link_toggle clocks.early_sample clocks.late_sample X60/Y48

holds the ``CLKDIVF`` phase check's toggle flop and its two probe flops to
X60/Y48 and X61/Y48. Rows 10, 22, 34, 46, 58, 70 and 82 hold block RAM and
cannot be named. A name that matches no flop or several, or a tile without
a logic slice, stops place and route with an error.

The list holds no group yet. With the phase check above held to two tiles
of the middle, placement did not get through legalisation on any of four
seeds (Floorplan attempts, run J), most likely because the three flops use
three clocks and other units had already filled those tiles' slices. Pinning
each flop to its own slice through the ``BEL`` attribute avoids that, but
with flops fixed that way nextpnr 0.11 stopped in the annealing refinement
on an assertion (run G). Unheld, the phase check's flops lay in
neighbouring tiles in the fourth full-size run and in run F (0.77 to 0.94 ns
from the toggle flop's clock to the probe flops' inputs), but 9 and 13
tiles apart on seed 7 of the full-size run with the floorplan (1.43 and
1.57 ns). The mechanism is kept because a pair on two clocks needs fewer
free slices than the phase check, but no group has yet been shown to
legalise with it, and every detector's routed delay must still be read on
each seed.
