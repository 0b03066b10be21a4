Timing hub specification
========================

The hub links eight qubit-control crates and one parent hub over 500 Mb/s
LVDS. It sends every crate one clock and one time base, measures each link
by round trip, fires triggers at every crate on the same bit and returns one
merged result frame per crate and epoch. The image targets the
LFE5U-85F-8BG756C.

Every link is brought onto one common frame grid when it trains. After that,
each latency in the hub is a fixed number of bits set by the design and not
by where a cable happened to put the data. This document gives every number
that verification needs. Where a number appears in a table here it is not
repeated elsewhere.

Units and grid
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Value
   * - Bit time
     - 2 ns (500 Mb/s)
   * - Tick
     - 8 ns, one ``clk_link`` cycle, 4 bits
   * - Symbol
     - 10 bits (one 8b/10b code group), 20 ns, 2.5 ticks
   * - Frame and slot
     - 16 symbols, 160 bits, 40 ticks, 320 ns
   * - ``clk_sys`` cycle
     - 16 ns, 2 ticks

Hub time is counted in bits. The time base holds a 48-bit tick counter and
the 2-bit position of a bit within its tick, so a time value in bits is
``{tick[45:0], phase[1:0]}``. Time 0 is the instant the time base starts.
Slots and every measurement inside the hub use this local time. A time
that leaves the hub (a sync frame's timestamp, ``TIME_LO``) is local time
plus the offset ``Delta`` to the parent, which is 0 without a parent (see
Time offset to the parent).

Time, slot and epoch numbers wrap at the width of their fields. Time in bits
wraps after 2^48 bits (6.5 days), slot numbers after 2^40 slots (4.07 days)
and epoch numbers after 2^40 epochs (16.3 days at the shortest epoch).
Every comparison between two such numbers, in the hub and in the crate, is
made on their difference modulo the field width, read as a signed number.
Epoch boundaries are found by counting slots, never by dividing a slot
number, so they stay regular across a slot-number wrap.

Transmit slot ``n`` is the interval ``[160 n, 160 n + 160)`` bits of hub time,
measured at the hub's output pins. Every hub output carries exactly one frame
in every slot, and the frame's first bit leaves the pins at the start of its
slot. Slots without other traffic carry idle frames.

Frame format
------------

A frame is 16 8b/10b code groups, sent in this order:

.. list-table::
   :header-rows: 1

   * - Symbols
     - Content
   * - 0
     - K28.5 comma
   * - 1
     - Type byte
   * - 2 to 7
     - Timestamp field, 48 bits, most significant byte first
   * - 8 to 13
     - Payload field, 48 bits, most significant byte first
   * - 14, 15
     - CRC-16, most significant byte first

The CRC covers the 13 bytes from the type byte to the last payload byte. It
is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR. The check value for the ASCII string "123456789"
is 0x29B1.

Coding is the standard IBM 8b/10b code. Bit ``a`` of each code group is
sent first. Each transmitter starts with negative running disparity when its
logic leaves reset and carries running disparity across frame boundaries. A
receiver accepts a frame only if all 16 code groups are valid, symbol 0 is
K28.5, no other symbol is a control code, the CRC matches, and the type is
one that the receiver expects.

Frame types
~~~~~~~~~~~

The type byte's low seven bits give the type. Bit 7 is the align request and
is used only from hub to crate.

.. list-table:: Hub to crate
   :header-rows: 1

   * - Code
     - Type
     - Timestamp field
     - Payload field
   * - 0x01
     - Idle
     - 0
     - 0
   * - 0x02
     - Sync
     - Hub time in bits at which this frame's first bit reaches the crate's
       pins
     - Bits 39 to 0: slot number of this frame. Bits 44 to 40: the
       rounding of the timestamp in 1/16 bit, signed (see Time offset to
       the parent). A crate ignores bits 47 to 40
   * - 0x03
     - Trigger
     - Fire time in bits
     - Trigger code
   * - 0x04
     - Merged result
     - Bits 47 to 40: source-present mask, bit ``i`` for crate ``i``. Bits
       39 to 0: epoch number
     - Subscribed bits
   * - 0x05
     - Ping
     - Slot number of this frame
     - Ping sequence number
   * - 0x06
     - Return delay
     - Crate frame number from which the new value applies
     - Bits 8 to 0: return delay in bits
   * - 0x07
     - Configuration
     - Bits 7 to 0: key. Bits 47 to 8: the full origin slot for key 0x01,
       otherwise 0
     - Value
   * - 0x08
     - Align
     - 0xB5B5_B5B5_B5B5
     - 0xB5B5_B5B5_B5B5

.. list-table:: Crate to hub
   :header-rows: 1

   * - Code
     - Type
     - Timestamp field
     - Payload field
   * - 0x41
     - Idle
     - 0
     - 0
   * - 0x42
     - Result
     - Epoch number
     - 48 result bits
   * - 0x43
     - Echo
     - Slot number from the ping
     - Bits 47 to 32: wait in symbols. Bits 31 to 0: ping sequence number
   * - 0x44
     - Status
     - Crate-defined
     - Crate-defined
   * - 0x48
     - Align
     - 0xB5B5_B5B5_B5B5
     - 0xB5B5_B5B5_B5B5

Align frames consist of K28.5, the type and twelve D21.5 code groups
(``1010101010``) followed by the CRC, so nearly every bit boundary is a
transition. They are used for eye training, eye probes and the tap walk of
an eye change.

.. list-table:: Configuration keys
   :header-rows: 1

   * - Key
     - Meaning
     - Value
   * - 0x01
     - Epoch length
     - Bits 15 to 0: slots per epoch, 4 to 65535. Bits 47 to 16: low 32
       bits of the origin slot
   * - 0x02
     - Training mode
     - 1: send align frames in every frame that is not an echo. 0: normal
       traffic
   * - 0x03
     - Results enable
     - 1: send result frames
   * - 0x04
     - Align period
     - Bits 15 to 0: the sending hub's ``ALIGN_PERIOD``. Used by a hub
       below, ignored by a crate

A crate takes the origin slot from the timestamp field of key 0x01. The
payload repeats its low 32 bits, and a crate ignores the frame if the two
differ. The full origin is needed because a crate that retrains long after
the origin was set cannot rebuild it from 32 bits, which cover only 23
minutes of slots.

The crate's side of a link
--------------------------

The crate returns data on the forwarded clock, so its transmitter runs at
exactly our bit rate. It numbers the frames it receives by the slot numbers
that the hub's sync and ping frames carry, and counts on by one per frame in
between.

Transmit grid
~~~~~~~~~~~~~

The crate's transmit frame ``n`` starts ``T_TA + R`` bits after the first bit
of the hub's frame ``n`` reaches the crate's pins.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``T_TA``
     - 100 bits
     - Crate turnaround, fixed by this specification
   * - ``R``
     - 0 to 511 bits, 9 bits
     - Return delay, commanded by the hub. Value after crate reset: 0
   * - ``D_RX``
     - 380 bits
     - Receive grid offset at the hub's sampling plane

Because ``T_TA + R`` is at least 100 bits and a crate has decoded a frame's
type byte 30 bits after its first bit, a crate always knows the type of the
hub's frame ``n`` before it starts its own frame ``n``.

What the crate sends in frame ``n`` is decided in this order:

1. If the hub's frame ``n`` has its align request set, an align frame.
2. If frame ``n`` is the result frame of an epoch and results are enabled,
   the result frame.
3. If an echo is pending, the echo.
4. In training mode, an align frame.
5. Otherwise a status or idle frame.

The result frame of epoch ``e`` is frame ``O + E (e + 1)``, where ``E`` is
the epoch length in slots and ``O`` the epoch origin (see Epochs and
results). The hub never sets the align request on a result
frame's number, so rule 1 never displaces a result. A second result group,
when enabled, uses frame ``O + E (e + 1) + 1``.

Return delay changes
~~~~~~~~~~~~~~~~~~~~

A return-delay frame names the first crate frame ``F`` that uses the new
value. Frames before ``F`` keep the old value. When ``R`` grows by ``k``
bits, the crate holds its line for ``k`` bit times before frame ``F`` at the
last bit's level. When ``R`` shrinks by ``k`` bits, the crate drops the last
``k`` bits of frame ``F - 1``. The hub only names an ``F`` for which frames
``F - 1`` and ``F`` are both align-requested, so no live frame is cut or
stretched. A crate ignores a return-delay frame whose ``F`` is not at least
two frames after the frame that carried it.

Echo
~~~~

A ping in hub frame ``p`` is answered by an echo in the crate's first frame
``q`` that is not taken by rules 1 and 2 and that starts after the ping has
been fully received. The echo's wait field is ``16 (q - p)`` symbols. The
echo carries the ping's slot number and sequence number unchanged.

Time and triggers
~~~~~~~~~~~~~~~~~

A sync frame carries the hub time at which its own first bit reaches the
crate's pins. The crate sets its local time to that value at that instant and
counts on in bits. A trigger frame carries a fire time in the same time
scale, and the crate fires on the bit whose local time equals it. Because
every crate's local time equals hub time at its own pins, all crates fire
within one bit time of the same instant. A trigger whose fire time has
already passed when it is decoded is discarded by the crate and counted.

Round trip and delay
--------------------

The hub measures a link by a ping and its echo. With the ping's first bit
leaving our pins at bit time ``t_p`` and the echo's first bit reaching our
sampling plane at bit time ``t_e``, the cable round trip in bits is

``RTT = t_e - t_p - T_TA - R - 10 W``

where ``W`` is the echo's wait in symbols and ``R`` the return delay in force
for the echo's frame. The sampling plane lies behind the input delay line,
so the hub subtracts the current tap delay, converted to bits with the taps
per bit that training measured. The one-way delay toward the crate is

``D_down = (RTT + A) / 2``

where ``A`` is the host's asymmetry constant for the link (down minus up, in
units of 1/16 bit, signed 16 bits). ``RTT`` and ``D_down`` are reported in
units of 1/16 bit (125 ps). They must lie within one bit time of the cable
model's values and repeat exactly across resets with the same cable. Sync
frames use ``D_down`` rounded to the nearest whole bit.

Once a link is trained, every crate frame ``n`` reaches the sampling plane
at bit ``160 n + D_RX``. Training picks ``R = D_RX - T_TA - RTT`` (in whole
bits at the sampling plane). We support one-way cable delays of 0 to 100 ns,
so a trained ``R`` lies between 178 and 280 bits. That leaves about 180 bits
of room for drift in either direction, and a trained link never needs a
return delay outside 0 to 511.

Receiver and eye tracking
-------------------------

Each receive pair passes through a ``DELAYF`` delay line into an
``IDDRX2F`` gearbox on ``eclk_main``. The figures below are assumptions taken
for the design. Each one is marked in the I/O budget, and training measures
the taps per bit instead of trusting the tap step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed value
   * - Tap step
     - 25 ps, so 80 taps per bit and 128 taps (3.2 ns) in all
   * - Tap moves
     - One ``MOVE`` pulse per two ticks
   * - ``LOADN``
     - Returns the line to its static value, 64, within two ticks

Training
~~~~~~~~

With the crate in training mode, every frame is an align frame. The hub
scans all 128 taps, dwells 16 ticks on each and records which taps see bit
errors against the align pattern. From the error-free runs it finds the eye
edges, the taps per bit and the eye centre ``C``. Where two eye centres lie
inside the range, it takes the one nearer tap 64. It then finds the comma,
fixes the symbol and frame boundaries, pings the crate, computes ``R`` and
commands it, and checks that frames land on the receive grid. Finally it
sends a sync frame and ends training mode.

Align windows
~~~~~~~~~~~~~

In traffic, the hub sets the align request on two consecutive crate frames
once every ``ALIGN_PERIOD`` slots (default 16), choosing the first pair at or
after each period boundary that contains no result frame. This pair is an
align window, 80 ticks long. Nothing other than align frames is ever
sampled away from the eye centre, and everything the tracker does to the
delay line happens inside a window.

Hub align windows serve the other direction. Once every ``ALIGN_PERIOD``
slots the hub sends align frames (type 0x08) on every port in the first
pair of consecutive transmit slots, at or after each period boundary, that
holds no merged frame. Crates discard them. A hub below another hub uses
them on its upstream receiver for training, edge probes and eye changes,
exactly as the hub uses crate align windows. While a port is in tap scan,
the hub also sends align frames in every slot that carries nothing else,
so that a child hub can train its receiver before it can decode anything.

Edge probes
~~~~~~~~~~~

The tracker keeps a probe offset ``P``: half the trained eye width less 4
taps, at most 18 taps. In alternate windows it walks to ``C - P`` or to
``C + P``, dwells 8 ticks counting bit errors against the align pattern, and
walks back. A side that showed errors is probed again in the next window
instead of the other side, so a one-sided drift is followed at one tap per
window. An error at ``C - P`` moves ``C`` one tap up, and an error at
``C + P`` one tap down. Both at once is an eye-closure event and is counted.
With both probes clean, the live sample stays at least ``P`` taps (450 ps at
the assumed step) from either eye edge.

At the assumed move rate the largest probe fills the window exactly: 18
moves out at window ticks 0 to 34, the dwell at ticks 36 to 43 and 18 moves
back at ticks 44 to 78. The schedule is therefore fixed to the tick,
referred to the sampling plane. If a move turns out to take effect more than
two ticks after its pulse, the limit on ``P`` drops to 17.

Eye change
~~~~~~~~~~

When ``C`` passes tap 112 or falls below tap 16, the centre is moved by one
bit, to ``C - 80`` or ``C + 80`` (using the measured taps per bit), inside a
single window. Moving the sample by a bit would shift the frame by one bit at
the aligner, so the hub also changes ``R`` by one bit in the opposite sense,
with ``F`` set to the window's second frame. After the window, live frames are
sampled at the new centre and land on the same grid bit as before, with no
aligner slip. The walk uses ``LOADN`` to jump to tap 64 and then at most 32
moves, which takes at most 66 ticks of the 80. A drift of any number of
bit times in either direction is followed one bit at a time this way. After
each change of ``R`` the hub sends a fresh sync frame.

Link loss and retraining
~~~~~~~~~~~~~~~~~~~~~~~~

A link is declared down after 8 consecutive frames fail to be accepted, or
when an align frame in a window fails at the centre tap. A down link stops
delivering results, so the merge engine flags its source as absent. It
retrains on its own, without affecting the other links, and keeps its last
good ``RTT`` and ``D_down`` readable beside the new values.

Epochs and results
------------------

An epoch is ``E`` slots long, with ``E`` at least 4 (default 8). Epochs are
counted from an origin slot ``O``: epoch ``e`` spans transmit slots
``O + E e`` to ``O + E (e + 1) - 1``. After reset ``O`` is 0 and ``E`` is 8.
``E`` can be changed only while results are disabled. The new length then
applies from a new origin, the first slot that is a multiple of 64 and at
least 64 slots ahead, and epoch numbers restart at 0 there. Every trained
crate is told the new length and origin in a configuration frame. A link
that retrains is sent the epoch length, the origin and the results enable
before it is declared up, and a port delivers no result while its link is
not up. Each crate returns one result frame for epoch ``e`` in its frame
``O + E (e + 1)``, so all eight results reach the sampling plane in the
same receive slot.

The merge engine releases epoch ``e`` at a fixed time after that slot ends,
whether all results have arrived or not. A source with no accepted result is
marked absent in the merged frame's source-present mask and counted. A result
whose epoch has already been released is dropped and counted as late. A
second result for an epoch that is still held is dropped and counted as a
duplicate, and the first one is kept. A result more than 7 epochs ahead of
the next epoch to be released is dropped and counted as early. A result's
epoch field is compared modulo 2^40. Subscribed bits drawn from an absent
source are 0.

Reorder and release rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The reorder buffer holds eight entries per crate, one per epoch in the
window, and epoch ``e`` uses entry ``e mod 8``. The release cycle is the
``clk_sys`` cycle in which the release strobe reaches the merge engine.
Results and the strobe pass the same input register, so "the same cycle"
below means the same cycle at the merge engine's ports. In the cycle after
the strobe the engine reads every crate's entry for ``e``, empties it,
moves the window and swaps the subscription banks if a commit is due. We
checked the rules below with the Murphi models in ``model/``, and each of
them was needed to stop a counterexample. What the models leave out is
recorded with their run.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - Result for ``e`` in the release cycle of ``e``
     - Late. The window has moved on, so the result is dropped and counted
       as late, and the merged frame marks the source absent
   * - Result for ``e + 8`` in the release cycle of ``e``
     - Accepted into the entry that the release reads in the same cycle.
       The release reads the entry as it was before the write
   * - Emptying after the release
     - The release empties the entries of every epoch from the next epoch
       to release up to ``e``. A result from the release cycle that is
       accepted into one of them (the ``e + 8`` case) is kept
   * - Release outside the window (behind the next epoch to release, or 8
       or more ahead of it)
     - Every entry is emptied and the merged frame has every source absent
   * - After a ``clk_sys`` reset
     - The engine is not yet in step. Results are dropped without being
       counted until the first release, which has every source absent
       (and counted absent) and makes the epoch after it the next to
       release
   * - Epoch numbering restarts (time base start or new origin)
     - Every entry is emptied and epoch 0 becomes the next to release,
       before the first result of the new numbering can arrive. Otherwise
       an entry held under the old numbering would be merged into the new
       epoch with the same number. The time base signals this at tick 2 of
       slot ``O + 3``, after every crate frame before the origin has been
       received and four slots before the first result of the new
       numbering
   * - Releases in flight
     - One at a time. Releases are at least 20 ``clk_sys`` cycles (one
       slot, with a second result group) apart and the pipeline is 16
       cycles deep

Subscriptions
~~~~~~~~~~~~~

Each crate's merged frame carries 48 subscribed bits. Bit ``j`` of crate
``c``'s merged payload is chosen by a 9-bit source index ``s``: for ``s``
below 384 it is bit ``s mod 48`` of the payload of crate ``s / 48``, and for
``s`` from 384 it is 0. Any crate can therefore take any 48 of the 384
source bits, one bit from each of the eight crates included.

The table has two banks. The host writes the shadow bank, then writes a
commit epoch. The first epoch released with an epoch number equal to or above
the commit epoch uses the new bank, and from then on the banks have swapped.
Writes to the shadow bank while a commit is pending are ignored and counted.
No merged frame is ever built from a mix of the two banks.

The swap is decided in the release cycle from the commit state and takes
effect at the end of the next cycle, the swap cycle, when the active bank,
``SUB_ACTIVE_EPOCH`` and the end of the pending commit all change together.
The bank chosen for a release travels down the pipeline with it, and every
subscription read for that merged frame uses it. The commit stays pending
through the swap cycle, so a shadow write in either cycle is ignored and
counted, and arming the commit again in either cycle is ignored. A commit
armed in a release cycle that does not swap counts from the next release,
so a commit epoch that has already passed applies to the next release.

Forwarding latency
------------------

Merged frames for the results in receive slot ``n`` leave in transmit slot
``n + M`` with ``M = 5`` on all eight ports. No other frame may use that
slot. Measured at the sampling plane, the latency from the last bit of the
result frame to the first bit of the merged frame is

``160 M - D_RX - 160 = 800 - 380 - 160 = 260 bits = 520 ns``.

The stages below add up to it. Ticks are counted within the named transmit
slot, ``L`` is the crate port's transmit pipeline in ticks (at most 8), and
the crossings follow the Hub design. The table assumes that ``clk_sys``
edges follow even ticks. On the other tick parity ``link_to_sys`` takes
8 ns more and ``sys_to_link`` 8 ns less, and the total is the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
     - Time
   * - Decode, CRC check, accept
     - Last result bit at the sampling plane, tick 15 of slot ``n + 3``
     - ``result_valid``, tick 25 of slot ``n + 3``
     - 80 ns
   * - Register copy on the way, ``link_to_sys``
     - Tick 25
     - ``clk_sys`` edge 4 ns into tick 28
     - 28 ns
   * - Wait for the release
     - ``clk_sys`` edge in tick 28
     - Release strobe (tick 30) after ``link_to_sys``, 4 ns into tick 32
     - 32 ns
   * - Merge engine, 16 ``clk_sys`` cycles
     - Release
     - ``merged_valid``, 4 ns into tick 24 of slot ``n + 4``
     - 256 ns
   * - ``sys_to_link``, register copy on the way
     - 4 ns into tick 24
     - Merged frame at the port, tick 27 of slot ``n + 4``
     - 20 ns
   * - Wait for the framer
     - Tick 27
     - Framer start, tick ``40 - L``
     - ``(13 - L)`` ticks
   * - Transmit pipeline
     - Tick ``40 - L``
     - First bit at the pins, start of slot ``n + 5``
     - ``L`` ticks
   * - Total
     -
     -
     - 520 ns

The merged frame reaches the port 5 ticks (40 ns) before the latest framer
start that the Hub design allows (tick 32), so a merge engine that needed
up to two more ``clk_sys`` cycles would still fit without changing ``M``.

This figure is a design constant and never varies. At the pins each link
adds its own receive delay from pin to sampling plane. The sample sits at
mid-bit (1.0 ns), behind the delay line's insertion delay (0.1 ns, assumed)
and its tap delay. Tracking keeps the centre between taps 15 and 113, or
0.4 to 2.8 ns at the assumed 25 ps step. While a cable drifts, the sample
can trail the true eye centre by half the eye width less the probe offset,
up to 16 taps (0.4 ns) for a 68-tap eye. The receive delay therefore lies
between 1.1 and 4.3 ns, which we state as 1.0 to 4.5 ns, and the forwarding
latency at the pins between 521 ns and 524.5 ns, which leaves at least
75.5 ns under the 600 ns limit.

The latency is counted from the latest result that actually arrived. With
all cables steady it is the same for every epoch and every reset whose
latest result comes from the same crate. When that crate's result is
missing, the latest present result comes from another crate, and the
pin-referred figure differs by the two links' receive delays, while the
sampling-plane figure stays the same. While a cable drifts, the tap follows
it and the pin-referred figure moves within the stated range.

A second result group in slot ``n + 1`` leaves in slot ``n + M + 1``, with the
same latency from its own result.

Start-up
--------

The hub starts after configuration and after every loss of main PLL lock.
``clock_reset`` holds every domain in reset and runs the steps below in
order on the main PLL's reference output. Losing lock at any step starts
again from step 1.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Goes on when
   * - 1. PLL lock
     - All resets asserted
     - Main PLL lock has held for 64 reference cycles
   * - 2. Edge-clock sync
     - Edge clocks stopped (``ECLKSYNC`` stop, both sides together),
       ``CLKDIVF`` released from reset, edge clocks restarted, then every
       ``IDDRX2F`` and ``ODDRX2F`` released, in steps of 8 to 16 cycles
     - Fixed cycle counts
   * - 3. Phase check
     - The detector below compares ``clk_link`` with ``clk_sys``
     - 256 consecutive samples of the right pattern
   * - 4. Correction
     - Only if step 3 failed: ``clk_sys`` and then the check clock are each
       moved one ``eclk_main`` period (4 ns) later through the PLL's dynamic
       phase port, 16 steps of 250 ps (assumed) each, and step 3 runs once
       more
     - Step 3 passes. A second failure is a start-up fault
   * - 5. Domain release
     - ``rst_sys``, ``rst_link`` and ``rst_rgmii_rx`` are released, each on
       the third edge of its own clock
     - Fixed
   * - 6. Link training
     - The time base runs from time 0 and every enabled crate port starts
       training
     -

``CLKDIVF`` can start in either of two phases, 4 ns apart, and repeating its
reset does not change the phase, because the sequencer is locked to the
same PLL. The detector therefore looks at the phase rather than resetting
again. In the right phase every ``clk_sys`` rising edge falls on a
``clk_link`` falling edge. A check clock at 125 MHz (``CLKOS2``), 2 ns after
``clk_sys``, samples a fabric copy of the ``clk_link`` level on both of its
edges. In the right phase the copy reads low 2 ns after a ``clk_sys`` edge
and high 2 ns before the next ``clk_link`` falling edge. The wrong phase
reads the exact opposite, and a marginal phase reads a mix, so only an
unbroken run of the right pattern is accepted. Both samples are taken 2 ns
from every ``clk_link`` edge in either phase, so the wrong phase can never
pass.

Step 5 does not tie tick 0 to a particular ``clk_sys`` edge, so the time
base can start on either tick parity. The crossings are built to give the
same round trip with either parity (see the Clock and reset plan).

A start-up fault sets the clock-phase-fault bit of ``STATUS``. The domains
are still released so that the host can read the fault, but nothing that
crosses between ``clk_link`` and ``clk_sys`` can be trusted until the next
full reset. A corrected start sets the clock-phase-corrected bit.

The host port holds the PHY in reset (``phy_reset_n`` low) for 10 ms after
its own reset ends, an assumed PHY requirement.

Upstream port and holdover
--------------------------

The upstream port is not built yet. Its rules are fixed here so that the
parent model and its tests can be written now.

Toward its parent the hub behaves as a crate. It follows the crate's side
of the link, with the same ``T_TA``, return delay, echo wait and align
rules, and its parent trains it and tracks it as it would a crate.

Receive path and phase-compensation FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parent's forwarded clock drives the parent PLL, which gives
``eclk_parent`` and, through ``CLKDIVF``, ``clk_parent``. ``prxd`` passes
through ``DELAYF`` into ``IDDRX2F`` on ``eclk_parent``. The receiver trains
and tracks the eye as a crate port does, on the parent's align frames in
tap scan and in hub align windows. An eye change slips the word aligner by
one bit inside the hub align window instead of changing a return delay,
because the parent never moves its own stream. Both frames of the window are
align frames, so no live frame sees the slip.

Received words enter ``clk_link`` through a phase-compensation FIFO of 8
words. After every ``clk_parent`` reset the FIFO is started the same way:

1. The parent PLL locks.
2. The bank 2 edge clock is synchronised as in start-up step 2.
3. The parent PLL's dynamic phase is stepped until a ``clk_link`` sample of
   a ``clk_parent`` toggle flop changes value, which marks coincident
   edges, and then 16 steps further, so that every ``clk_parent`` edge lies
   4 ns before a ``clk_link`` edge.
4. The FIFO is reset and writing starts.
5. Reading starts once the write enable has passed three ``clk_link``
   flops.

The latency from a write edge to the read edge that takes the word is then
4 ns plus 3 ticks (28 ns) after every reset.

Transmit path and turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Toward the parent the hub is a crate, so its stream follows the parent's
frames rather than its own slot grid. For every parent frame that the
receive side accepts, the crate side gets the hub time (the local count,
before any ``Delta``) at which the frame's first bit reached the ``up_prxd``
pin, ``T_pin``. The first frame accepted after the receive side comes up
seeds the arrival grid, and from then on parent frame ``n`` is taken to
reach our pin at ``A_n = T_pin,seed + 160 (n - n_seed)``. Our frame ``n``
then starts at the ``up_ptxd`` pin at

``T_n = A_n + T_TA + R``

in whole bits. ``up_ptxd`` leaves through ``ODDRX2F`` on ``eclk_main``, and
the stream is placed by whole bits. The framer starts each frame in the tick
that holds ``T_n``, and a shifter moves it by the remaining 0 to 3 bits. The
arrival grid is referred to the bit edge nearest the parent's data, so the
turnaround error is the sub-bit residual of the parent phase null (see
Sub-bit phase to the parent). Without that null it would be up to half a
bit (1 ns).

The grid does not follow later changes of ``T_pin``. With the whole cable
drifting, the parent's clock and data move together, our clock follows and
``T_pin`` stays put. With the parent's data drifting against its clock,
our clock does not move, so neither must our stream nor ``Delta``.
Every accepted frame's ``T_pin`` is compared with its grid time, and the
difference is reported (``UP_ARRIVAL``). A frame more than 40 bits off the
grid seeds the grid afresh from its own ``T_pin`` and leaves the frames
unnumbered until the next sync or ping. A sync or ping frame whose slot
number differs from the count renumbers the frames and drops a waiting
return-delay change. Both are counted as renumberings.

Frame numbers come from the slot numbers in the parent's sync frames
(payload bits 39 to 0) and ping frames (timestamp bits 39 to 0). Until the
first of them arrives the frames are unnumbered.

Frames to the parent
~~~~~~~~~~~~~~~~~~~~

The hub sends crate-to-hub frame types only. What it sends in frame ``n`` is
decided in this order, which is the crate's order with the hub's own
sources:

.. list-table::
   :header-rows: 1

   * - Order
     - Condition
     - Frame
   * - 1
     - The receive side is not up, or no parent frame has been accepted
       since it came up
     - Nothing. ``up_ptxd`` is held low, so the parent's port drops and
       returns to tap scan
   * - 2
     - The parent's frame ``n`` carries the align request, or ``n`` is
       ``F - 1`` or ``F`` of a return-delay change
     - Align (0x48)
   * - 3
     - Results are enabled (key 0x03) and ``n = O + E (e + 1)`` for an
       epoch ``e`` of the parent's key 0x01
     - Result (0x42) for epoch ``e``, payload 0. The hub has no results of
       its own to forward, and the frame keeps it present in the parent's
       merged frames
   * - 4
     - An echo is pending
     - Echo (0x43)
   * - 5
     - Training mode (key 0x02)
     - Align (0x48)
   * - 6
     - ``n`` is numbered and a multiple of 16
     - Status (0x44): timestamp the adopted ``Delta``, payload bits 47 to
       32 the count of ``Delta`` changes, bits 8 to 0 ``R``
   * - 7
     - Otherwise
     - Idle (0x41)

Training mode is on after a reset and whenever the receive side goes
down. Results are off after a reset. ``E`` and ``O`` are 8 and 0 until the
parent's key 0x01 arrives. After the numbering or key 0x01 changes the hub
works out the epoch position afresh, and up to five frames are sent as if
results were off while it does.

The hub decides frame ``n`` six ticks before the tick in which ``T_n``
falls, that is 24 to 27 bits before ``T_n``. Whatever a parent frame carries
counts from three ticks after the receive side delivers it
(``rx_frame_valid``). Rule 2 therefore uses the align request of the
parent's frame ``n`` only if that frame was delivered at least three ticks
before the decision. That holds whenever ``R >= 99 + L_acc`` bits, where
``L_acc`` is the receive side's delay from a frame's last bit at ``up_prxd``
to its delivery. A trained ``R`` for a parent cable up to 100 ns is at least
178 bits, so ``L_acc`` may be up to 79 bits (158 ns). A frame whose align
request is not known in time is treated as not requested. This happens in
training, where ``R`` is still 0 and training mode makes nearly every frame
an align frame anyway, and for a parent frame that was lost.

A ping in parent frame ``p`` is answered in the first frame ``q`` that is
not taken by rules 2 and 3 and is decided at least three ticks after the
ping was delivered. Its wait field is ``16 (q - p)`` symbols, and it carries the
ping's slot and sequence numbers. Because the decision comes 24 to 27 bits
ahead and the ping must first be checked, ``q`` can be one frame later than
a crate that answers on the ping's last bit would choose, and the wait field
says so. One echo is held at a time, and a newer ping replaces it.

Return delay
~~~~~~~~~~~~

A return-delay frame received in parent frame ``c`` names frame ``F`` and a
new ``R``. It is ignored and counted when the frames are unnumbered or when
``F < c + 2``. Otherwise ``R`` changes at frame ``F``. Frames up to
``F - 1`` keep their start times and frame ``F`` starts at
``A_F + T_TA + R_new``. When ``R`` grows by ``k`` bits the line holds the
last bit of frame ``F - 1`` for ``k`` bit times. When it shrinks by ``k``
bits the last ``k`` bits of frame ``F - 1`` are dropped. Where the new start
falls in a later bit of its tick than the old start did, up to 3 bits just
before the cut are sent at the level of the bit before them, because the
framer has moved on to frame ``F``. Both frames are align frames, so no live
frame is touched. A second command that arrives before ``F`` replaces the
first. ``R`` is 0 after a reset and is kept while the receive side is down,
because the parent sets it afresh when it retrains the link.

Time offset to the parent
~~~~~~~~~~~~~~~~~~~~~~~~~

The hub's time base starts at an arbitrary instant against the parent's.
The offset ``Delta`` maps the local count onto the parent's time:
parent time = local time + ``Delta``. The slot grid, the crossings and every
round trip stay on the local count, and ``Delta`` is added only where a time
leaves the hub. Sync frames to our crates and ``TIME_LO``/``TIME_HI`` carry
local time plus the adopted ``Delta``, and the host writes trigger times in
that scale, so the crates run on the parent's time.

Each accepted parent sync frame in frame ``n`` gives a measurement. Its
timestamp is the parent's time at which the frame reached our pin, rounded
by the parent to a whole bit, and payload bits 44 to 40 give that rounding
``r`` in 1/16 bit (signed, rounded value less exact value). The measured
offset in 1/16 bit is

``O = 16 (timestamp - A_n) - r``   (modulo 2^52)

It is split into a whole part ``Delta`` and a fraction ``phi`` of -8 to 7
sixteenths with ``O = 16 Delta + phi``. A parent that leaves bits 44 to 40
at 0 gives ``phi = 0``.

A measurement is adopted as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
   * - First measurement after a full or ``clk_link`` reset
     - Adopted at once
   * - Within one bit of the adopted offset (``|O - O_adopted| <= 16``)
     - Adopted at once. This is how a drifting parent cable is followed,
       because each one-bit change of the parent's one-way delay shows up
       here first
   * - More than one bit away
     - Held and reported (``UP_DELTA_MEASURED``, ``UP_DELTA_HELD``). It is
       adopted only when the host writes ``UP_DELTA_ADOPT``, so the time
       that the crates see is never stepped by more than a bit by itself
   * - Equal to the adopted offset
     - Nothing changes

An adoption is applied at an announced frame boundary. The time base
switches at the start of local slot ``B``, four slots after the slot at the
pins when the adoption was decided, and ``B`` is reported in
``UP_DELTA_BOUNDARY``. Frames in slot ``B`` and later carry the new offset,
and every trained crate is sent a fresh sync frame in slot ``B`` or soon
after. A crate runs on the old offset until that sync arrives, so a trigger
due within a few slots of ``B`` can fire up to the size of the change off.
One adoption is in flight at a time, and a measurement taken meanwhile is
compared with the value in flight.

The hub passes ``phi`` on. A crate's sync time is the local slot start plus
``Delta`` plus the crate's one-way delay, with ``phi`` added to the delay
before it is rounded to a whole bit, and the hub puts its own rounding in
payload bits 44 to 40 of that sync. The whole-bit rounding is then made
once, at the crate that fires, and not once at every level.

``Delta`` and ``phi`` are cleared by a full or ``clk_link`` reset, because
local time restarts, and kept through ``rst_parent``, a loss of the parent
clock and a retrain of the receive side. After a retrain the grid is
seeded again and the next sync is judged against the kept offset.

The one-bit limit in a hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within one hub every crate fires within one bit time of the hub's instant.
Under a parent the same limit holds against the top hub's instant, and
the errors of the levels add, so the bit is shared out as below.

.. list-table::
   :header-rows: 1

   * - Contribution
     - Share
   * - The crate fires on a whole bit of its own (rounding, made once)
     - 1000 ps
   * - The crate link's one-way measurement
     - 250 ps (assumed)
   * - Per hub level: the sub-bit residual of the phase null, at our pins
     - 250 ps (one phase step)
   * - Per hub level: half the residual again, through the parent's round
       trip of our link, which starts from our turnaround
     - 125 ps
   * - Per hub level: the parent's one-way measurement of our link
     - 250 ps (assumed)

One level of hubs below the top therefore keeps every crate within
1875 ps of the top hub's instant, 125 ps inside the bit. A second level
does not fit and is not supported. The residual's share holds only if the
insertion-delay difference between the two PLLs' clock paths, which adds
to the residual at the detector, is measured and taken out. Without the
fraction ``phi`` each level would round once more and spend another
1000 ps.

Holdover and return
~~~~~~~~~~~~~~~~~~~

The parent clock counts as lost when the parent PLL loses lock or when
``clk_link`` sees no edge of a divided copy of the parent PLL output for
64 ticks. The upstream port
then goes down and the parent-clock-lost bit of ``STATUS`` is set. The
cleaner holds over, so the main PLL stays locked, the time base keeps
counting, every crate link stays up and the adopted ``Delta`` stays in use.

The port stays down after the parent clock returns until ``cleaner_lock``
is high and the ``clk_parent`` phase has been stable for 65536 ticks
(524 us). While the port is down, the phase search of FIFO start-up step 3
is repeated every 1024 ticks, and the phase counts as stable when 64
searches in a row find coincident edges within one phase step of each
other. The port then runs the FIFO start-up above, retrains, measures
``Delta`` and reports it, and the parent-clock-lost bit clears.

``cleaner_select`` is 1 while the parent PLL is locked and 0 otherwise. The
switch-over relies on the cleaner's own holdover and hitless switching,
which are assumed.

Resets
------

Each domain has its own synchronous reset from ``clock_reset``. In the image
every domain reset comes with the full reset, and the ``clk_parent`` reset
also comes alone when the parent clock is lost. The testbench applies each
reset alone in mid-traffic, and this section says what it must see.

Two rules hold for every reset. No port accepts a transfer while the logic
behind it is in reset: a crossing drops what arrives for a domain in reset,
and a unit never presents a valid output while its own reset is asserted. A
port on a divided clock (``clk_link`` from ``CLKDIVF``, ``clk_parent``) gets
that clock, or the ``time_tick[0]`` parity that names its phase against
``clk_sys``, at the module boundary, so that no unit has to rebuild the
phase.

.. list-table:: State across each reset
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - Full (configuration, main PLL lock lost)
     - Everything below
     - Subscription RAM contents and the active bank. After configuration
       bank 0 is active and both banks map bit ``j`` of crate ``c``'s
       merged payload to bit ``j`` of its own result (source ``48 c + j``)
   * - Gearboxes (``io_reset``)
     - Every ``IDDRX2F`` and ``ODDRX2F``
     - Everything else, ``CLKDIVF`` and its phase included. Only the full
       reset stops the edge clocks and runs the phase check again
   * - ``clk_link``
     - Time base (time restarts at 0), every crate port, the trigger
       queue, the link sides of the crossings, RGMII transmit
     - Every register, ``LAST_GOOD_ROUND_TRIP`` and ``LAST_GOOD_ONE_WAY``
       (held in ``clk_sys``), the merge engine's tables
   * - ``clk_sys``
     - Merge engine reorder buffer and counters, a pending commit, every
       register (to its default), the host port's request handling
     - Subscription RAM contents and the active bank, the link status
       words, the time base, every link's training and delays
   * - ``clk_rgmii_rx``
     - RGMII receiver, the receive FIFO on both sides
     - Everything else
   * - ``clk_parent``
     - Upstream receiver, FIFO, upstream link state
     - The adopted ``Delta``, everything else

.. list-table:: Links and merge engine during each reset
   :header-rows: 1

   * - Reset
     - Crate links
     - Merge engine
   * - Gearboxes (``io_reset``)
     - Nothing is sent or sampled while it lasts, and the forwarded clocks
       stop with it. The frames lost count as frame errors, and a link that
       loses 8 in a row goes down and retrains. The time base keeps
       counting
     - Sources of links that lost their result frame are absent
   * - ``clk_link``
     - Every link goes down. The forwarded clocks keep running, because
       the ``fclk`` pattern is a constant that only the gearbox reset
       touches. After the reset every enabled link retrains from tap scan
     - Receives no results and no releases. The time base's start restarts
       epoch numbering, so the reorder buffer is emptied
   * - ``clk_sys``
     - Stay up. Results are disabled because ``CONTROL`` returns to its
       default, and the defaults of ``EPOCH_LENGTH``, ``ALIGN_PERIOD``,
       ``LINK_CONTROL`` and ``ASYMMETRY`` are applied as if written.
       Merged slots carry idle frames
     - Reset. It drops results until the first release, which carries
       every source absent, as the reorder and release rules state. The
       subscription tables and the active bank are kept
   * - ``clk_rgmii_rx``
     - Unaffected
     - Unaffected. A datagram being received is dropped without reply, and
       one already handed to the register bus completes and is answered
   * - ``clk_parent``
     - Unaffected
     - Unaffected

.. list-table:: Access in the first cycle after the reset ends
   :header-rows: 1

   * - Reset
     - Expected behaviour
   * - ``clk_sys``
     - A register request in the first ``clk_sys`` cycle is answered
       normally, with reset values. A merge or table access is answered by
       the merge engine in the same way
   * - ``clk_link``
     - In the first tick the time base shows tick 0, ``running`` is high
       and no port presents a result. Slot 0 carries no valid frame on any
       output, because the transmit pipeline fills three ticks ahead of the
       pins. Frames resume in slot 1, with negative running disparity, and
       a receiver takes its disparity afresh from that comma. A register write that crosses in that
       tick is applied. A ``TRIG_FIRE`` written while ``clk_link`` is
       in reset is dropped at the crossing, although the register write
       itself is answered as carried out. A merged frame that reaches a port in that tick is
       dropped, because no link is up
   * - Gearboxes (``io_reset``)
     - Gearbox output is ignored for its first 2 ticks. A link that is
       still up samples the next whole frame normally
   * - ``clk_rgmii_rx``
     - A frame whose preamble started during the reset is ignored. The
       first frame accepted is one that starts after at least one idle
       ``RXC`` cycle
   * - ``clk_parent``
     - The FIFO delivers nothing until its read enable has passed the three
       flops, so the first word read is always at the fixed latency

I/O timing budgets
------------------

Figures marked assumed are taken for the design and must be confirmed
against the device data sheet or by measurement. Everything else follows
from the rates.

LVDS receive
~~~~~~~~~~~~

The receivers are mesochronous, so any static skew between the forwarded
clock and the returned data is absorbed by the tap and by ``R``, including
the 60 ns of cable skew. What the budget has to cover is the part of the bit
that jitter and the sampler take away.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Bit time
     - 2000 ps
     -
   * - Crate transmit jitter, peak to peak
     - 150 ps
     - assumed
   * - Cable and connector intersymbol interference and crosstalk
     - 300 ps
     - assumed
   * - ``eclk_main`` jitter at the ``IDDRX2F``, peak to peak
     - 100 ps
     - assumed
   * - ``IDDRX2F`` setup plus hold
     - 300 ps
     - assumed
   * - Eye left for the tap scan
     - 1150 ps, 46 taps
     -
   * - ``DELAYF`` tap step
     - 25 ps
     - assumed, measured at training
   * - Probe offset ``P``, half the eye less 4 taps
     - 18 taps (450 ps), the limit
     -
   * - Live sample to either eye edge with both probes clean
     - at least 450 ps
     -
   * - ``MOVE`` rate
     - one tap per two ticks
     - assumed
   * - Drift that the tracker follows
     - one tap per window, 4.9 ps/us at ``ALIGN_PERIOD`` 16
     -

The tracker follows 4.9 ns of drift per millisecond, which is far beyond
the thermal drift of a cable (assumed below 1 ns per second).

LVDS transmit
~~~~~~~~~~~~~

``txd``, ``fclk`` and ``ptxd`` leave through ``ODDRX2F`` on ``eclk_main``.
``fclk`` is the pattern ``1100`` in every tick, so its rising edge is
aligned with the first bit of each tick and the data is edge-aligned with
the clock. The crate centres its own sample.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Clock to data skew at our pins, one bank and one edge clock
     - within 100 ps
     - assumed
   * - Trace mismatch within one port on the board
     - within 50 ps
     - assumed
   * - Output jitter, peak to peak
     - 100 ps
     - assumed, as ``eclk_main``

RGMII
~~~~~

The PHY's internal delays are assumed on in both directions, so the hub
receives data centred on ``RXC`` and sends data edge-aligned with ``TXC``.
Receive data passes through ``DELAYG`` with a fixed value that matches the
``RXC`` insertion delay from its ``PCLKT`` pin to the ``IDDRX1F``, taken
from the routed design.

.. list-table::
   :header-rows: 1

   * - Item
     - Receive
     - Transmit
     - Source
   * - Half period
     - 4.0 ns
     - 4.0 ns
     -
   * - PHY internal delay
     - on
     - 2.0 ns, within 0.2 ns
     - assumed
   * - Data valid before and after the clock edge at the receiver's pins
     - 1.2 ns each
     - needed by the PHY: 1.0 ns each
     - assumed
   * - Our own skew (residual after ``DELAYG``, or output skew)
     - within 0.3 ns
     - within 0.2 ns
     - assumed
   * - Board skew between clock and data
     - within 0.1 ns
     - within 0.1 ns
     - assumed
   * - Sampler setup plus hold (``IDDRX1F``)
     - 0.6 ns
     -
     - assumed
   * - Margin on each side
     - 0.5 ns
     - 0.5 ns
     -

The receive margin is (2.4 - 0.6) / 2 - 0.3 - 0.1 = 0.5 ns. The transmit
setup margin is 2.0 - 0.2 - 0.2 - 0.1 - 1.0 = 0.5 ns, and the hold margin
is (4.0 - 2.0) - 0.2 - 0.2 - 0.1 - 1.0 = 0.5 ns.

MDIO
~~~~

``MDC`` is ``clk_sys`` divided by 32 (1.95 MHz, period 512 ns), below the
2.5 MHz of IEEE 802.3 clause 22. The hub changes ``MDIO`` on the falling
edge of ``MDC``, which leaves 256 ns of setup and hold against the 10 ns
that clause 22 asks for. The PHY drives read data up to 300 ns after the
rising edge. The hub samples it through a two-flop synchronizer one
``clk_sys`` cycle before the next rising edge, 496 ns after the last one,
which leaves 164 ns after the synchronizer's 32 ns.
