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
     - Slot number of this frame (bits 39 to 0)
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
   * - 5. Parent phase
     - Only with the parent PLL locked and ``cleaner_lock`` high: the
       sub-bit phase to the parent is nulled (see Sub-bit phase to the
       parent)
     - Done, skipped, or after 4096 ticks
   * - 6. Domain release
     - ``rst_sys``, ``rst_link`` and ``rst_rgmii_rx`` are released, each on
       the third edge of its own clock
     - Fixed
   * - 7. Link training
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

Step 6 does not tie tick 0 to a particular ``clk_sys`` edge, so the time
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

Toward its parent the hub behaves as a crate. It follows the crate's side
of the link, with the same ``T_TA``, return delay, echo wait and align
rules, and its parent trains it and tracks it as it would a crate.

Receive path and phase-compensation FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parent's forwarded clock ``up_pclk`` drives the parent PLL. Its
``CLKOP`` (250 MHz) is the PLL feedback, and its ``CLKOS`` (250 MHz, the
output that the dynamic phase port steps) passes through the bank 2
``ECLKSYNCB`` onto ECLK0 as ``eclk_parent``. A ``CLKDIVF`` /2 there gives
``clk_parent``. ``up_prxd`` passes through ``DELAYF`` into ``IDDRX2F`` on
``eclk_parent``, which delivers four bits per ``clk_parent`` cycle. These
words enter ``clk_link`` through a phase-compensation FIFO of 8 words, and
everything after the FIFO runs in ``clk_link``: a bit slip stage, the word
aligner and decoder of a crate port, and an eye tracker whose delay-line
controls go back to the ``DELAYF``.

The FIFO is started the same way after every start, every ``clk_link``
reset and every return of the parent clock:

1. ``rst_parent`` is asserted and the parent clock is present (see
   Holdover and return).
2. The bank 2 edge clock is stopped, the ``CLKDIVF`` and the ``IDDRX2F``
   are reset, released and the edge clock restarted, 8 ticks apart.
3. Phase search. The detector reads a ``clk_parent`` toggle flop in
   ``clk_link`` through two flops and compares it with a ``clk_link``
   toggle. A reading is 16 detector samples taken after 8 ticks of
   settling. The search takes a first reading, stepping ``CLKOS`` one
   step later (250 ps, assumed) until its 16 samples agree, and then steps
   on one step at a time until a reading is no longer that value (a mixed
   reading counts as changed). That step puts a ``clk_parent`` edge on a
   ``clk_link`` edge. Its position, counted in steps from the static phase
   modulo 32, is the coincidence position ``N``. A search that takes more
   than 40 steps fails and starts again at step 1 after 1024 ticks. After
   a start, or after a loss of the parent clock, the port then waits until
   ``cleaner_lock`` is high and the phase is stable (see Holdover and
   return).
4. ``CLKOS`` is stepped 16 steps further, so that every ``clk_parent`` edge
   lies 4 ns before a ``clk_link`` edge.
5. ``rst_parent`` is released on the third ``clk_parent`` edge. From the
   next edge a word is written at every ``clk_parent`` edge, starting at
   FIFO entry 0.
6. Reading starts at entry 0 once the write enable has passed three
   ``clk_link`` flops.

A word is read 28 ns (3.5 ticks) after the ``clk_parent`` edge that wrote
it, after every start. ``CLKDIVF`` can start in either phase against
``eclk_parent``, and the search absorbs both, because the two phases differ
by 16 steps.

The receive side trains as a crate port does (see Training), on the align
frames that the parent sends in every free slot while its port toward us
is in tap scan: comma search at taps 64, 24 and 104, tap scan, centre,
comma search again. It has no receive grid and takes no round trip,
because the parent measures the link and sets our return delay. It is up
from the first frame accepted after the comma has been found again. While the receive side is not up the hub
sends nothing to its parent, so that the parent's port goes down and
returns to tap scan, which gives the receive side the align frames it
needs. The parent's non-align frames during its own tap scan (return-delay
and configuration frames) can mark single taps as failing in our scan. The
scan then finds a narrower eye, and the edge probes recentre it.

The receive side's own link state goes down after 8 consecutive frames are
not accepted, when an align frame fails at the centre tap in a window, on
a retrain request, when the slip stage would leave its range, and whenever
the FIFO stops. It then retrains from the comma search, and the FIFO is
not restarted unless the parent clock was lost or ``clk_link`` was reset.

Parent frames and align windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive side accepts a parent frame under the crate's rule, with the
hub-to-crate types (0x01 to 0x08, align request either way). It takes the
parent's frame numbers from the crate side, which numbers them from the
slot numbers that the parent's sync and ping frames carry, and counts on by
one per frame.

Edge probes and eye changes use the parent's hub align windows. A period
boundary is a parent slot ``b`` whose number is a multiple of the parent's
``ALIGN_PERIOD``, and the parent's window is the first pair of slots
``(s, s + 1)`` with ``s`` at or after ``b`` that holds no merged slot. With
one result group the merged slots are ``O + E (e + 1) + 5`` for every epoch
``e``. The receive side takes ``ALIGN_PERIOD`` from the parent's
configuration key 0x04 and ``E`` and ``O`` from key 0x01, and until they
arrive uses the defaults (16, 8 and 0). It probes or changes the eye only
in a window with ``s = b``. A window that a merged slot pushed later is
skipped, because a configuration frame that we missed or have not yet
received can move it, and a probe in a slot that carries a live frame
would make that frame fail. No probe is made before the first slot number
has been received.

Probes follow the crate rules (see Edge probes) with the window's first
frame in place of the first align-requested crate frame. Frames of a
window in which the receive side probed or changed the eye are not
counted as frame errors.

Eye change and slip stage
~~~~~~~~~~~~~~~~~~~~~~~~~

The parent cannot move its stream for us, so an eye change is absorbed by
a slip stage between the FIFO and the word aligner. The stage delays the
bit stream by ``S`` bits, 0 to 63, and ``S`` is set to 32 when training
ends. When ``C`` passes tap 112 the centre moves to ``C - 80`` and ``S``
grows by one, and when ``C`` falls below tap 16 the centre moves to
``C + 80`` and ``S`` shrinks by one, both inside one usable window (the
walk of Eye change). The new ``S`` takes effect when the tracker pulses
``LOADN``, so the one-bit jump of the sample and the one-bit change of the
slip fall inside the window's first frame and the aligner never sees the
stream move. An eye change that would take ``S`` outside 0 to 63 takes the
receive side down instead, which limits the parent cable's drift to 31
bits (62 ns) in either direction between trainings.

For every accepted parent frame the receive side gives the crate side the
hub time in bits at which the frame's first bit reached the ``up_prxd``
pin, ``T_pin``. It is the frame's time at the aligner less the receive
latency

``L_up = 31 + S + floor(C / taps_per_bit + 0.1)`` bits.

The 31 bits are the fixed pipeline from the pin to the aligner, and with
the 0.1 bit they place the rounding for the delay from a bit's edge at the
pin to the centred sample. Both figures come from the primitive models and
are assumed. ``T_pin`` then lies within half a bit of the true arrival,
plus the error of the measured taps per bit. In the upstream unit test it
lay within 0.57 bit of the truth in the runs without drift and within
0.80 bit under drift. Across an eye change ``S`` and the tap part
change by one bit in opposite senses, so ``T_pin`` does not move (review
row C5). Between eye changes ``T_pin`` follows the cable in whole bits as
``C`` moves. The crate side is told of a parent frame (``rx_frame_valid``)
at most 86 bits after its last bit reached the pin, in every run of the
upstream unit test.

Transmit path and turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ptxd`` leaves through ``ODDRX2F`` on ``eclk_main``. The hub knows, in its
own bits, when the parent's frame ``n`` reached the ``prxd`` pin: the
sampling-plane time less the tap delay, rounded to the nearest bit. It
starts its own frame ``n`` exactly ``T_TA + R`` bits later by delaying the
upstream transmit stream by whole bits. The rounding leaves a turnaround
error of at most half a bit (1 ns), which changes only when the cleaner
locks again, so the parent's one-way delay for this hub is off by at most
0.5 ns.

Time offset to the parent
~~~~~~~~~~~~~~~~~~~~~~~~~

Our time base starts at an arbitrary instant against the parent's. Each
sync frame from the parent gives the parent's time at our ``prxd`` pin, and
the hub takes the offset ``Delta`` as that time less our own time at the
same instant, in bits and modulo 2^48. The hub adds the adopted ``Delta`` to
every time it sends to its crates in sync and trigger frames and to the
time it reports, so host trigger times are in the parent's scale. Because
``Delta`` is measured again at every start, crates under different hubs stay
within one bit time of each other across power cycles.

The first ``Delta`` after a full reset is adopted at once, and every trained
crate gets a fresh sync. Later, a change of one bit, which a drifting cable
causes, is adopted at once with fresh syncs. A larger change is reported
and adopted only on a host command, so the time that the crates see is
never stepped by itself.

Holdover and return
~~~~~~~~~~~~~~~~~~~

The parent clock counts as lost when the parent PLL loses lock or when
``clk_link`` sees no edge of a divided copy (/8) of the parent PLL's
unstepped 125 MHz output ``CLKOS2`` for 64 ticks. At once ``rst_parent`` is asserted, the FIFO stops,
the receive side goes down, the parent-clock-lost bit of ``STATUS`` is set
and ``PARENT_LOSSES`` counts the loss. The cleaner holds over, so the main
PLL stays locked, the time base keeps counting, every crate link stays up
and the adopted ``Delta`` stays in use.

The parent clock counts as present again once the parent PLL is locked and
divided edges have arrived without a gap of 64 ticks for 64 ticks. The
port still stays down until ``cleaner_lock`` is high and the ``clk_parent``
phase is stable. To judge that, the full phase search of FIFO start step 3
finds ``N``, and then every 1024 ticks a short search measures it again:
``CLKOS`` is stepped 2 steps earlier and then one step later at a time
until the reading changes, at most 8 steps. The phase is stable when 64
measurements in a row lie within one step of the first of them, which
takes 65536 ticks (524 us). A measurement that finds no change starts
again with a full search, and ``cleaner_lock`` low starts the count again.
A new loss returns to FIFO start step 1. The FIFO start then goes on with
step 4, the receive side retrains, the crate side
measures ``Delta`` again, and the parent-clock-lost bit clears when the
FIFO starts.

``cleaner_select`` is 1 while the parent clock is present and 0 while it is
lost. The switch-over relies on the cleaner's own holdover and hitless
switching, which are assumed.

Sub-bit phase to the parent
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coincidence position ``N`` is also our sub-bit phase to the parent:
the ``clk_link`` edges lie ``N`` steps after the parent's tick edges as
they reach the detector, and ``N mod 8`` is the part below one bit. Start-up
step 5 nulls it before any domain is released. When the parent PLL is
locked and ``cleaner_lock`` is high, a phase search finds ``N``, each of
the four main PLL outputs is stepped ``N mod 8`` steps earlier, in the
order ``CLKOS``, ``CLKOS2``, ``CLKOS3``, ``CLKOP``, and the search runs
again. Stepping all four by the same amount keeps the ``clk_link`` to
``clk_sys`` phase that steps 3 and 4 established. That a step of the
feedback output ``CLKOP`` moves only that output is assumed, as are the
step sizes.

The residual is the second search's ``N mod 8`` read as a signed number of
steps (-4 to 3) times 250 ps, and the upstream registers report it. It is
at most one step (250 ps) at the detector, to which the difference in
insertion delay between the two PLLs' clock paths (0.5 ns, assumed) adds.
Without a parent at start-up the null is skipped. The residual then comes
from the first search after the parent clock appears and is reported as
not nulled. After a return of the parent clock the residual is
measured and reported but not nulled, because stepping the main PLL would
move every crate link while it runs. A full reset nulls it again.

Resets
------

Each domain has its own synchronous reset from ``clock_reset``. In the image
every domain reset comes with the full reset, and the ``clk_parent`` reset
``rst_parent`` also comes alone when the parent clock is lost and whenever
the upstream FIFO restarts. The testbench applies each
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
       merged payload to bit ``j`` of its own result (source ``48 c + j``).
       The clock counters, which only configuration clears
   * - Gearboxes (``io_reset``)
     - Every ``IDDRX2F`` and ``ODDRX2F``
     - Everything else, ``CLKDIVF`` and its phase included. Only the full
       reset stops the edge clocks and runs the phase check again
   * - ``clk_link``
     - Time base (time restarts at 0), every crate port, the trigger
       queue, the link sides of the crossings, RGMII transmit, the
       upstream port's ``clk_link`` side and its counters
     - Every register, ``LAST_GOOD_ROUND_TRIP`` and ``LAST_GOOD_ONE_WAY``
       (held in ``clk_sys``), the merge engine's tables, the parent phase
       control with its coincidence position and stability count
   * - ``clk_sys``
     - Merge engine reorder buffer and counters, a pending commit, every
       register (to its default), the host port's request handling
     - Subscription RAM contents and the active bank, the link status
       words, the time base, every link's training and delays
   * - ``clk_rgmii_rx``
     - RGMII receiver, the receive FIFO on both sides
     - Everything else
   * - ``clk_parent`` (``rst_parent``)
     - The FIFO's write side
     - The parent PLL phase, the receive side's state until the FIFO
       stops, the adopted ``Delta``, everything else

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

.. list-table:: Upstream port during each reset
   :header-rows: 1

   * - Reset
     - Upstream port
   * - ``clk_link``
     - The receive side goes down and the FIFO stops. After the reset the
       FIFO start runs from step 1 with a full phase search but without
       the stability wait, unless that wait was still running. The
       receive side then retrains and the crate side measures ``Delta``
       again. The parent sees the link drop, because the hub sends it
       nothing while the receive side is down
   * - ``clk_parent`` alone
     - Writing stops, and the read side stops three ticks later when the
       write enable has passed its three flops. The receive side goes down.
       When ``rst_parent`` ends, writing starts at entry 0 and reading
       follows through the same three flops, so the latency is again
       28 ns without a new phase search. The receive side retrains
   * - Parent clock lost and returning
     - As Holdover and return. The crate links, the time base and
       ``Delta`` are unaffected
   * - ``clk_sys``
     - The receive side stays up. ``UP_RX_CONTROL`` returns to its default
       (enabled)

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
       flops, so the first word read is always at the fixed latency. An
       upstream register read in the first ``clk_sys`` cycle is answered
       normally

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
