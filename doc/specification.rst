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
     - Bits 7 to 0: key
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
when enabled, uses frame ``E (e + 1) + 1``.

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

Edge probes
~~~~~~~~~~~

The tracker keeps a probe offset ``P``: half the trained eye width less 4
taps, at most 18 taps. In alternate windows it walks to ``C - P`` or to
``C + P``, dwells 8 ticks counting bit errors against the align pattern, and
walks back. An error at ``C - P`` moves ``C`` one tap up, and an error at
``C + P`` one tap down. Both at once is an eye-closure event and is counted.
With both probes clean, the live sample stays at least ``P`` taps (450 ps at
the assumed step) from either eye edge.

Eye change
~~~~~~~~~~

When ``C`` passes tap 112 or falls below tap 16, the centre is moved by one
bit, to ``C - 80`` or ``C + 80`` (using the measured taps per bit), inside a
single window. Moving the sample by a bit would shift the frame by one bit at
the aligner, so the hub also changes ``R`` by one bit in the opposite sense,
with ``F`` set to the window's second frame. After the window, live frames are
sampled at the new centre and land on the same grid bit as before, with no
aligner slip. The walk uses ``LOADN`` to jump to tap 64 and then at most 32
moves, which takes at most 64 ticks. A drift of any number of bit times in
either direction is followed one bit at a time this way. After each change
of ``R`` the hub sends a fresh sync frame.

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
crate is told the new length and origin in a configuration frame. Each crate
returns one result frame for epoch ``e`` in its frame ``O + E (e + 1)``, so all
eight results reach the sampling plane in the same receive slot.

The merge engine releases epoch ``e`` at a fixed time after that slot ends,
whether all results have arrived or not. A source with no accepted result is
marked absent in the merged frame's source-present mask and counted. A result
whose epoch has already been released is dropped and counted as late. A
second result for an epoch that is still held is dropped and counted as a
duplicate, and the first one is kept. A result more than 7 epochs ahead of
the next epoch to be released is dropped and counted as early.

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

Forwarding latency
------------------

Merged frames for the results in receive slot ``n`` leave in transmit slot
``n + M`` with ``M = 5`` on all eight ports. No other frame may use that
slot. Measured at the sampling plane, the latency from the last bit of the
result frame to the first bit of the merged frame is

``160 M - D_RX - 160 = 800 - 380 - 160 = 260 bits = 520 ns``.

This figure is a design constant and never varies. At the pins each link
adds its own receive delay, the input buffer and delay line from pin to
sampling plane, which lies between 0 and 3.5 ns and repeats to within one
tap for a given cable. The forwarding latency at the pins is therefore
between 520 ns and 523.5 ns, under the 600 ns limit, and identical for every
epoch and reset of a given cable set.

A second result group in slot ``n + 1`` leaves in slot ``n + M + 1``, with the
same latency from its own result.
