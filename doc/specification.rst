Timing hub specification
========================

The hub links eight qubit-control crates and one parent hub over 500 Mb/s
LVDS. It sends every crate one clock and one time base, measures each link
by round trip, fires triggers at every crate on the same tick and returns one
merged result frame per crate and epoch, and a second one for crates that
subscribe to a second result group. The image targets the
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

This holds until the slot number first wraps. Because 2^40 slots are
5 x 2^45 bits, which is not a multiple of 2^48, ``160 n`` is no longer the
slot's time from then on, and hub time is the authority. The ``m``-th
slot since the time base started begins at hub time ``160 m mod 2^48`` and
carries the slot number ``m mod 2^40``. Every time that is derived from a
slot (a sync frame's timestamp, a fire time) is therefore taken from the
tick counter and never formed as 160 times a slot number. For example,
slot number 0 after the first slot-number wrap begins at hub time
5 x 2^45 (175,921,860,444,160) bits, not at 0.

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
     - Merged result, group 1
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
   * - 0x09
     - Merged result, group 2
     - As 0x04, with the mask of the group-2 results
     - Subscribed group-2 bits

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
     - Result, group 1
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
   * - 0x45
     - Result, group 2
     - Epoch number
     - 48 result bits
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
     - Bit 0: send group-1 result frames. Bit 1: send group-2 result
       frames as well, used only with bit 0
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
2. If frame ``n`` is the group-1 result frame of an epoch and results are
   enabled, the group-1 result frame (0x42). If frame ``n`` is the group-2
   result frame of an epoch and key 0x03 has bits 0 and 1 set, the group-2
   result frame (0x45).
3. If an echo is pending, the echo.
4. In training mode, an align frame.
5. Otherwise a status or idle frame.

The group-1 result frame of epoch ``e`` is frame ``n = O + E (e + 1)``,
where ``E`` is the epoch length in slots and ``O`` the epoch origin (see
Epochs and results), and its group-2 result frame is frame ``n + 1``. Both
carry the epoch number in the timestamp field. The position of a frame in
its epoch is ``(n - O) mod E``, so the result frames are positions 0 and 1.
They are result frames by the epoch schedule whether results or group 2 are
enabled or not. The hub never sets the align request on either of them, so
rule 1 never displaces a result.

Return delay changes
~~~~~~~~~~~~~~~~~~~~

A return-delay frame names the first crate frame ``F`` that uses the new
value. Frames before ``F`` keep the old value. When ``R`` grows by ``k``
bits, the crate holds its line for ``k`` bit times before frame ``F`` at the
last bit's level. When ``R`` shrinks by ``k`` bits, the crate drops the last
``k`` bits of frame ``F - 1``. A crate ignores a return-delay frame whose
``F`` is not at least two frames after the frame that carried it.

The hub sends a return-delay frame in slot ``s`` and names the first ``F``
from ``s + 3`` on for which neither ``F - 1`` nor ``F`` is a result frame of
either group, that is, the first whose position is not 0, 1 or 2. It sets
the align request on frames ``F - 1`` and ``F``, so no live frame is cut or
stretched. For example, with ``E = 4`` and ``O = 0`` a return-delay frame
in slot 41 names ``F = 47``, because slots 44, 45 and 46 are positions 0, 1
and 2. The rule is the same with group 2 on or off and with results
disabled, and ``F`` is never later than ``s + 6``. From an accepted
``EPOCH_LENGTH`` on, the positions that ``F`` avoids follow the new length
and origin.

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
every crate's local time equals hub time at its own pins, every crate fires
within one bit time of the hub's instant for that bit (see The one-bit limit
in a hierarchy). A trigger whose fire time has already passed when it is
decoded is discarded by the crate and counted.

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

The periodic ping measures ``RTT`` again 256 slots after the last ping,
or at the end of an eye change that is then in progress, and a change of
``D_down`` by a whole bit goes out in a sync frame at once, so a crate's
time follows a cable that warms. This holds while the three pairs of a
link drift alike, which keeps ``A``. A drift of one pair alone changes the
link's asymmetry, which the hub cannot see. For example, a return pair
that grows by 8 ns alone lengthens ``RTT`` by 8 ns and moves ``D_down``,
and with it the crate's time, 4 ns (2 bits) from the down pair, until the
host enters the new asymmetry.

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
edges, the taps per bit and the eye centre ``C``. Error runs fewer than 8
clean taps apart are one transition, because a jittered edge can leave clean
taps inside it, and a lone failing tap is taken as clean when none of the 8
taps before it belongs to a transition. The taps per bit is the distance between two transitions, or the
nominal 80 when fewer than two are seen whole or the distance lies outside
60 to 100 taps. Where two eye centres lie inside the range, it takes the one
nearer tap 64. It then finds the comma, fixes the symbol and frame
boundaries, pings the crate, computes ``R`` and commands it, and checks that
frames land on the receive grid. Finally it sends a sync frame and ends
training mode.

Align windows
~~~~~~~~~~~~~

In traffic, the hub sets the align request on two consecutive crate frames
once every ``ALIGN_PERIOD`` slots (default 16), choosing the first pair at or
after each period boundary that holds neither result frame of an epoch
(positions 0 and 1). This pair is an align window, 80 ticks long. Nothing
other than align frames is ever sampled away from the eye centre, and
everything the tracker does to the delay line happens inside a window.

Hub align windows serve the other direction. Once every ``ALIGN_PERIOD``
slots the hub sends align frames (type 0x08) on every port in the first
pair of consecutive transmit slots, at or after each period boundary, that
holds neither merged slot of an epoch (``n + 5`` and ``n + 6`` for result
frame ``n``). Both rules hold whether group 2 is enabled or not, so a child
hub predicts its parent's windows from the parent's epoch length, origin
and align period alone. Crates discard hub align frames. A hub below
another hub uses them on its upstream receiver for training, edge probes
and eye changes, exactly as the hub uses crate align windows. While a port
is in tap scan, the hub also sends align frames in every slot that carries
nothing else, so that a child hub can train its receiver before it can
decode anything.

A period boundary is a slot whose number is a multiple of
``ALIGN_PERIOD``, for crate and hub windows alike. After a start the time
base uses the default period, and the written value then applies as after
any write. The time base takes a write one tick after it crosses into
``clk_link``. A write that changes ``ALIGN_PERIOD`` and is taken during
slot ``s`` takes effect at slot ``s + 6``. Boundaries up to slot
``s + 5`` follow the old period, and from ``s + 6`` on every multiple of
the new period is a boundary. For example, with ``ALIGN_PERIOD`` changed
from 16 to 9 in slot 100, slot 96 is the last old boundary and slot 108
the first new one. The delay covers the three slots that the time base
plans ahead and a sequential division that finds the new position. A
further write of another value that is taken in slots ``s``
to ``s + 2`` cancels the first, and only the further write takes effect,
six slots after its own slot. A write of the value that is pending, or of the
value in force while none is pending, changes nothing.

A window in progress is never cut, and a window owed to an old boundary
is still sent at the first clear pair at or after that boundary, even
when that pair lies beyond ``s + 5``. Once, right after a change, two
windows can therefore be closer than ``ALIGN_PERIOD``, or back to back
when the owed window takes ``(s + 5, s + 6)`` and ``s + 6`` is a new
boundary. A window never starts in a slot of another window, so the next
one then takes the first clear pair from ``s + 7`` on.

Link management slot
~~~~~~~~~~~~~~~~~~~~

The first slot after a hub align window that is neither a merged slot nor a
slot of a hub align window is that window's management slot. It never
carries a trigger, so return-delay, sync, configuration and ping frames get
at least one slot in every ``ALIGN_PERIOD`` however densely triggers are
fired. Two windows that lie close together after an ``ALIGN_PERIOD``
change can share one management slot.

For example, at ``E = 4`` with ``O = 0`` the result frames are the slots
``4k`` and ``4k + 1`` and the merged slots ``4k + 1`` and ``4k + 2``. A hub
window due at slot 32 finds 33 and 34 merged and takes 35 and 36. Slots 37
and 38 are merged again, so slot 39 is the management slot, and slots 33
to 39 carry no trigger.

What a port sends
~~~~~~~~~~~~~~~~~

A crate port decides each transmit slot in this order:

1. In a merged slot, the merged frame: type 0x04 in slot ``n + 5`` and
   type 0x09 in slot ``n + 6``. While group 2 is enabled, a crate whose
   group-2 subscribe bit is clear for that epoch gets an idle frame in
   slot ``n + 6``.
2. In a hub align window, an align frame.
3. A trigger, except in a management slot (see Send scheduling).
4. A return-delay frame.
5. A sync frame.
6. A configuration frame.
7. A ping.
8. While the port is in tap scan, an align frame.
9. Otherwise an idle frame.

The align request (type bit 7) is set on the frames of crate align windows,
on the pair ``F - 1`` and ``F`` of a return-delay change, and in training
on every frame that is not a result frame of either group.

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
the aligner, so the hub also changes ``R`` by one bit in the opposite sense.
It sends the return-delay frame under the rule of Return delay changes and
makes the change in the pair ``F - 1`` and ``F`` that the frame names, so
the window is that pair. After the window, live frames are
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
retrains on its own from tap scan, without affecting the other links, which
keep merging. The link monitor keeps the ``RTT`` and ``D_down`` that the
link had before the drop readable beside the new values, also across a
``clk_link`` reset (see Link monitor and calibration).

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
``n = O + E (e + 1)``, so all eight results reach the sampling plane in the
same receive slot.

A crate can also return a second result group. With group 2 enabled, each
crate sends a group-2 result frame (0x45) for epoch ``e`` in frame
``n + 1``, and every crate that subscribes to group 2 gets a second merged
frame (0x09) built from the eight group-2 results, in slot ``n + 6``. The
group-1 merged frame keeps slot ``n + 5``. Group 2 is enabled by
``CONTROL`` bit 2 together with the results enable, and reaches the crates
as bit 1 of key 0x03. Like ``E``, it can be changed only while results are
disabled. The two groups share the epoch numbering, the origin and the
subscription banks, and each is merged under the same rules.

A crate port delivers a group-1 result only from a group-1 result frame
(0x42 in frame ``n``) and a group-2 result only from a group-2 result
frame (0x45 in frame ``n + 1``) while its link settings have group 2
enabled. A result frame of either type in any other frame, and a 0x45 while
group 2 is off, is not delivered and counts as a rejected frame. Each
delivered result carries its group.

The merge engine releases each group of epoch ``e`` at a fixed time after
its result slot ends, whether all results have arrived or not. A source with
no accepted result is marked absent in that group's source-present mask and
counted. A result whose epoch has already been released in its group is
dropped and counted as late. A second result for an epoch that is still
held in its group is dropped and counted as a duplicate, and the first one
is kept. A result more than 7 epochs ahead of the next epoch to be
released in its group is dropped and counted as early. A result's epoch
field is compared modulo 2^40. Subscribed bits drawn from an absent source
are 0.

Reorder and release rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The reorder buffer holds eight entries per crate and group, one per epoch
in the group's window, and epoch ``e`` of group ``g`` uses entry
``{g, e mod 8}``. Each group has its own window, which starts at the group's
next epoch to release. The time base sends the group-1 release of epoch
``e`` at tick 30 of slot ``n + 3`` and its group-2 release at tick 30 of
slot ``n + 4``, 20 ``clk_sys`` cycles later, for every epoch whether
results are enabled or not. A release is live when results are enabled
at its tick, and for group 2 when group 2 is enabled as well. Otherwise it
is silent, which means that it moves its group's window and empties the
entries under the rules below but builds no merged frame. The release
cycle is the ``clk_sys`` cycle in which a release strobe reaches the merge
engine. Results and the strobe pass the same input register, so "the same
cycle" below means the same cycle at the merge engine's ports. In the cycle
after the strobe the engine reads every crate's entry for ``e`` in the
released group, empties it, moves that group's window and, for a live
group-1 release only, swaps the subscription banks if a commit is due.
We checked the rules below with the Murphi models in ``model/``, and each
of them was needed to stop a counterexample. What the models leave out is recorded with their run.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - Result for ``e`` in the release cycle of ``e`` of its own group
     - Late. The window has moved on, so the result is dropped and counted
       as late, and the merged frame marks the source absent
   * - Result for ``e + 8`` in the release cycle of ``e`` of its own group
     - Accepted into the entry that the release reads in the same cycle.
       The release reads the entry as it was before the write
   * - Result in the release cycle of the other group
     - Judged against its own group's window, which that release does not
       move. A group-2 result for ``e`` that arrives between the two
       releases of ``e`` is accepted, while a group-1 result for ``e`` is
       late then
   * - Emptying after the release
     - The release empties the group's entries of every epoch from its next
       epoch to release up to ``e``. A result from the release cycle that is
       accepted into one of them (the ``e + 8`` case) is kept
   * - Release outside the group's window (behind its next epoch to
       release, or 8 or more ahead of it)
     - Every entry of the group is emptied and the merged frame has every
       source absent
   * - Silent release
     - Empties the group's entries and moves its window like a live
       release, but makes no merged frame, counts no absent source and
       never swaps the banks. ``RELEASE_COUNT`` and ``RELEASED_EPOCH``
       follow live group-1 releases only. Both windows are therefore in
       step with the epoch numbering whenever results come on, and the
       first results after an enable are judged against the epoch that
       is due
   * - Results enabled or disabled between the two releases of an epoch
     - One release of the epoch is live and the other silent. A live
       group-2 release after a silent group-1 release is merged from its
       own window, and its selects and send bits come from the active bank
   * - After a ``clk_sys`` reset
     - The engine is not yet in step. Each group drops its results without
       counting them until its own first release, which makes the epoch
       after it the next to release in that group. If that release is
       live, it has every source absent (and counted absent, in
       ``G2_ABSENT_COUNT`` too for group 2). A pending commit is dropped
       and the active bank is kept. With a reset between the two releases
       of epoch ``e``, the live group-2 release of ``e`` and the live
       group-1 release of ``e + 1`` have every source absent, both groups
       are in step again from the group-2 release of ``e + 1``, and the
       group-2 frames of ``e`` use the bank that its
       group-1 release chose. A reset that cuts the swap cycle loses the
       swap together with the group-1 frames of that release, so no epoch
       is merged from two banks. A restart strobe that arrives during the
       reset is lost. A numbering restart after the reset also puts both
       groups in step, with epoch 0 next
   * - Epoch numbering restarts (time base start or new origin)
     - Every entry of both groups is emptied and epoch 0 becomes the next
       to release in both, before the first result of the new numbering
       can arrive. Otherwise an entry held under the old numbering would be
       merged into the new epoch with the same number. The time base
       signals this at tick 2 of slot ``O + 3``, after every crate frame
       before the origin has been received and four slots before the first
       result of the new numbering
   * - New origin accepted before the restart of the previous one
     - An epoch length accepted up to tick 1 of slot ``O + 3`` replaces
       that restart, and the only restart is at tick 2 of slot ``O' + 3``
       of the new origin ``O'``. One accepted from tick 2 of slot
       ``O + 3`` on leaves the restart there standing, because the
       numbering did restart at ``O``, and the new origin gets its own
       restart at ``O' + 3``
   * - Releases in flight
     - One at a time. The two releases of an epoch are 20 ``clk_sys``
       cycles (one slot) apart, releases of consecutive epochs at least as
       far, and the pipeline is 16 cycles deep

Subscriptions
~~~~~~~~~~~~~

Each crate's merged frame carries 48 subscribed bits. Bit ``j`` of crate
``c``'s merged payload is chosen by a 9-bit source index ``s``: for ``s``
below 384 it is bit ``s mod 48`` of the payload of crate ``s / 48``, and for
``s`` from 384 it is 0. Any crate can therefore take any 48 of the 384
source bits, one bit from each of the eight crates included. A group-2
merged frame is built the same way from the eight group-2 results, with 48
selects of its own per crate. Each crate also has a group-2 subscribe bit,
and only a crate whose bit is set gets a group-2 merged frame.

The table has two banks, and each bank holds both groups' selects and the
subscribe bits. The host writes the shadow bank, then writes a commit
epoch. The first epoch whose group-1 release has an epoch number equal to
or above the commit epoch uses the new bank, and from then on the banks
have swapped. Only a group-1 release can swap the banks, and the group-2
release of an epoch uses the bank that the group-1 release of that epoch
chose, so both merged frames of an epoch come from one bank. Writes to the
shadow bank (selects of either group and subscribe bits) while a commit is
pending are ignored and counted. No merged frame is ever built from a mix
of the two banks.

The swap is decided in the release cycle from the commit state and takes
effect at the end of the next cycle, the swap cycle, when the active bank,
``SUB_ACTIVE_EPOCH`` and the end of the pending commit all change together.
The bank chosen for a release travels down the pipeline with it, and every
subscription read for that merged frame uses it. The commit stays pending
through the swap cycle, so a shadow write in either cycle is ignored and
counted, and arming the commit again in either cycle is ignored. A commit
armed in a release cycle that does not swap counts from the next group-1
release, so a commit epoch that has already passed applies to the next
group-1 release. A commit armed between the two releases of an epoch
therefore leaves that epoch's group-2 merged frames on the bank of its
group-1 frames.

Trigger sequencer
-----------------

Triggers come from two sources. The schedule tables fire the same set of
triggers in every epoch, and the trigger registers (``TRIG_*``) send one
trigger per ``TRIG_FIRE`` write. Both feed one send scheduler in
``clk_link``, which picks a transmit slot for each trigger. Every port whose
link is up sends the same trigger frame in the same slot, with the same fire
time and code. No per-crate correction of the fire time is needed, because
each crate's local time already includes its own one-way delay through its
sync frames, so all crates fire on the same tick whatever their cables.

Fire times are hub time in bits, in the scale that the crates count (the
parent's scale once ``Delta`` has been adopted). Below, ``t(s)`` is the hub
time at which transmit slot ``s`` starts at our pins, and ``LEAD`` is 16
slots.

Schedule tables
~~~~~~~~~~~~~~~

A table holds up to 1024 entries, and its length ``N`` (0 to 1024) says how
many of them are used. Entry ``i`` holds a slot ``r`` (16 bits), a bit
``b`` (8 bits, 0 to 159) and a 48-bit trigger code. In epoch ``e`` the entry
fires a trigger in fire slot ``f = O + E e + r`` at

``T = t(f) + b``

where ``O`` and ``E`` are the origin and the epoch length in force. Entries
must be sorted by ``r``. Several entries may share one ``r``, and an entry
with ``r`` at or above ``E`` never fires. For example, with ``E = 8`` the
entries (0, 40), (0, 120) and (5, 0) fire three triggers in every epoch, at
bits 40 and 120 of its first slot and at the start of its sixth slot.

The entries for fire slot ``f`` are read in transmit slot ``f - LEAD``. In
each slot the sequencer examines at most eight entries, in table order from
where the previous slot stopped:

1. An entry whose ``r`` equals the position of ``f`` in its epoch is
   released to the table queue.
2. An entry whose ``r`` is smaller is skipped and counted in
   ``SEQ_SKIPPED``. This is the fate of an entry out of order, and of an
   entry that did not fit among the eight examined in the slot of its
   ``r``.
3. Reading stops at the first entry whose ``r`` is larger, and at entry
   ``N``.

Reading starts again at entry 0 for position 0 of every epoch. The tables
are read only while ``SEQ_CONTROL.enable`` is set. Setting it takes effect
from the next epoch whose position 0 is read, and clearing it stops the
reading at once, while triggers already released are still sent. From an
accepted ``EPOCH_LENGTH`` write until slot ``O - LEAD`` of the new origin no
entry is read, so epoch 0 of the new numbering is read whole. After the time
base starts, the first slot read is fire slot 16, which at the default
length is position 0 of epoch 2.

Table commit
~~~~~~~~~~~~

The table has two banks, as the subscription table has. The host writes the
shadow bank and ``SEQ_SHADOW_LENGTH``, then ``SEQ_COMMIT_EPOCH`` and
``SEQ_COMMIT``. The swap is decided in the cycle in which position 0 of an
epoch is read. If a commit is pending and that epoch's number is equal to or
above the commit epoch (compared modulo 2^40), the epoch is read from the
new bank, and so is every later epoch. The active bank, the active length,
``SEQ_ACTIVE_EPOCH`` and the end of the pending commit change together at
the end of that cycle. Note that this is ``LEAD`` slots before the epoch's
first slot leaves the pins.

The bank of an epoch is fixed when its position 0 is read, so no epoch's
triggers ever come from a mix of the two tables. A commit armed in the cycle
of a position-0 read counts from the next epoch's position-0 read, and a
commit epoch that has already passed applies to the next epoch read.
Writes to the shadow bank or ``SEQ_SHADOW_LENGTH`` while a commit is
pending are ignored and counted in ``SEQ_WRITE_REJECTS``. Triggers already
released keep the fire time and code that they were read with.

Send scheduling
~~~~~~~~~~~~~~~

A transmit slot is free for a trigger unless it is one of these:

- a slot of a hub align window,
- the merged slot of the first result group (slot ``n + 5`` for result
  frame ``n``),
- the merged slot of the second result group (slot ``n + 6``),
- a link management slot.

Result frames are those of the epoch schedule, whether results or group 2
are enabled or not, so the blocked pattern never changes with the enables.

The scheduler holds a table queue of 16 triggers and a register queue of 4.
A table entry read in slot ``p``, and a register trigger that reaches the
time base in slot ``p``, is first considered in slot ``p + 2``, for transmit
slot ``p + 3``. During slot ``s - 1`` the scheduler decides slot ``s``:

1. A trigger at the head of either queue whose fire time is below
   ``t(s + 2)`` is removed and counted as missed, and so is the next head,
   until both heads meet that bound or their queues are empty. Such a
   trigger can no longer make its tick in slot ``s`` or later.
2. If slot ``s`` is free, the head with the earlier fire time is sent in
   slot ``s``, and on equal fire times the table queue's head goes first.
   The other head waits for the next free slot.

The bound ``t(s + 2)`` follows from the longest one-way delay of a trained
link. Its round trip is at most ``D_RX - T_TA = 280`` bits (with ``R`` at
0), so ``D_down`` is at most 140 bits plus half the asymmetry constant. A
frame sent in slot ``s`` has then fully reached every crate by
``t(s + 1) + 140`` bits, which leaves each crate at least 20 bits to decode
it before the earliest fire time allowed. The host must therefore keep the
asymmetry constant below 40 bits (640 in the register's units).

A queue counts as full when the triggers it held at the start of the slot,
together with those that entered it since, fill it. Room that a sent or
removed trigger leaves is therefore used from the next slot on. Step 1
removes at most 13 heads of each queue in one slot. A late head beyond
that is not sent and is removed in the next slot, which only happens when
hub time steps forward by many slots at once.

A trigger is missed, and never sent late, in three cases: step 1 removes
it, a table entry is released while the table queue is full, or a
``TRIG_FIRE`` trigger reaches the register queue while it is full. Every
miss is counted in ``SEQ_TABLE_MISSED`` or ``SEQ_REGISTER_MISSED``, sets
``SEQ_STATUS.missed`` and leaves its fire time in ``SEQ_LAST_MISSED``.

Lead
~~~~

The lead has to cover the reading, the crossings, the longest run of slots
that cannot carry a trigger, one slot to send in, and the frame and cable.
The merged slots of both groups are two adjacent slots in every epoch. At
the shortest epoch (4 slots) only two slots lie between one merged pair and
the next, and a hub align window always takes exactly those two. Its
management slot is then the slot after the next merged pair, so a merged
pair, the window, a merged pair and the management slot give 7 blocked
slots in a row (2.24 us), as in the example under Link management slot.
At ``E = 5`` the same run forms when a window takes the first two of the
three slots between merged pairs, and from ``E = 6`` on the run is at most
5 slots.

``ALIGN_PERIOD`` is at least 9 for this reason. At 8, with ``E = 5``, a
window that a merged pair pushed three slots later would lie only five
slots before the next window, and once in every 40 slots the run would
reach 12 slots. With every ``E`` from 4 to 40 and every ``ALIGN_PERIOD``
from 9 to 80, at every origin, the run is at most 7 slots. Right after an
``ALIGN_PERIOD`` change two windows can lie close together (see Align
windows), and the run can then reach 17 slots at ``E = 5``, 11 at
``E = 4``, 10 at ``E`` from 6 to 8 and 8 at larger ``E``. A trigger that
cannot make its tick there is missed and counted, as any other.

.. list-table::
   :header-rows: 1

   * - Part
     - Slots
   * - Reading, both crossings and the wait to be considered
     - 3
   * - Longest blocked run
     - 7
   * - One free slot to send in
     - 1
   * - Frame, cable and decode (``T`` at or after ``t(s + 2)``)
     - 2
   * - Spare, for triggers close together
     - 3
   * - ``LEAD``
     - 16

A table trigger can therefore be sent in any of the 12 slots from
``f - 13`` to ``f - 2``, and outside a period change any 12 slots in a
row hold at least one free slot. A table trigger alone therefore always
makes its tick, and only triggers ahead of it can take its free slots. A
``TRIG_FIRE`` write reaches the time base within one slot, so a register
trigger has the same window when its fire time lies at least 18 slots
(5.76 us) after the write.

The free slots also bound the trigger rate. At ``E = 4`` a window, its
management slot and the merged pairs leave on average 1.5 free slots in 9
at ``ALIGN_PERIOD = 9``, 3 in 12 and 5 in 16 at the default period, so one
table trigger in every epoch needs an ``ALIGN_PERIOD`` of at least 12. Beyond the
rate, triggers are missed and counted.

Resets
~~~~~~

A ``clk_link`` reset empties both queues, and the triggers in them are lost
without being counted. Reading then restarts as after the time base's start.
A ``clk_sys`` reset returns the sequencer's registers to their defaults, so
the tables are disabled, a pending commit is dropped and the counters
clear. The table contents, both lengths and the active bank are kept, and
triggers already in the queues are still sent. After configuration bank 0
is active and both lengths are 0. A register request in the first
``clk_sys`` cycle after either reset is answered normally.

Forwarding latency
------------------

Merged frames for the results in receive slot ``n`` leave in transmit slot
``n + M`` with ``M = 5`` on all eight ports. No other frame may use that
slot. Measured at the sampling plane, the latency from the last bit of the
result frame to the first bit of the merged frame is

``160 M - D_RX - 160 = 800 - 380 - 160 = 260 bits = 520 ns``.

The stages below add up to it. Ticks are counted within the named transmit
slot, ``L`` is the crate port's transmit pipeline in ticks (at most 8), and
the crossings follow the Hub design. Every ``clk_sys`` edge falls 4 ns into
an even tick after every start (see the Clock and reset plan), so each
crossing has one latency.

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

The group-2 merged frames take the same stages one slot later. The group-2
results of crate frame ``n + 1`` reach the merge engine in slot ``n + 4``,
the time base sends the group-2 release at tick 30 of that slot, and the
merged frames leave in slot ``n + 6``. Their latency from the latest
group-2 result is therefore the same 520 ns, and the pin spread above
applies to it too.

Frame history
-------------

The frame history keeps a record of the frames that pass through the merge
path, so that the host can look back at a run frame by frame. It lives in
``clk_sys`` and holds 6,144 entries of 144 bits in 48 block RAMs, which
synthesis arranges as three rows of sixteen 2,048-by-9-bit blocks.

Captured frames
~~~~~~~~~~~~~~~

Two kinds of frame are captured, each of both result groups: every
accepted result frame as it leaves its ``link_to_sys`` crossing, and every
merged frame as the merge engine presents it, one entry for each crate
that gets the frame. A crate that is not subscribed to group 2 therefore
has no group-2 merged entry. Echo and status frames are not
captured. The crate port uses echoes for its round trip and drops status
frames, and neither reaches ``clk_sys`` as a frame. Idle, align and
rejected frames are not captured either.

.. list-table:: History entry
   :header-rows: 1

   * - Bits
     - Field
   * - 143
     - Kind: 0 result, 1 merged frame
   * - 142 to 140
     - Crate: the source of a result, the destination of a merged frame
   * - 139
     - Group: 0 for a 0x42 result or 0x04 merged frame, 1 for a 0x45
       result or 0x09 merged frame
   * - 138 to 96
     - Time, bits 42 to 0 of the hub time in ticks
   * - 95 to 48
     - Timestamp field of the frame (a result's epoch field, or a merged
       frame's source-present mask and epoch)
   * - 47 to 0
     - Payload field of the frame

The time is the hub time in ticks, as ``TIME_LO`` would read it, in the
``clk_sys`` cycle in which the frame reaches the history unit. That cycle
has a fixed place in the slot. A result from crate frame ``n`` carries tick
27 of transmit slot ``n + 3`` (time ``40 n + 147``), and the merged frames
for transmit slot ``m`` carry tick 21 of slot ``m - 1`` (time
``40 m - 19``), with either ``CLKDIVF`` start phase and after every reset.
Tests accept a tick either side (26 to 28 and 20 to 22) and require one
value throughout a run. The rule holds for both groups, so a group-2 result
from crate frame ``n + 1`` carries the time ``40 n + 187``. The time wraps
after 2^43 ticks (19.5 hours), and the host takes the upper bits from
``TIME_HI``.

Input buffering
~~~~~~~~~~~~~~~

The RAM takes one entry per ``clk_sys`` cycle, and up to 16 frames arrive
in one cycle (eight results in the cycle of their receive slot, eight merged
frames in the cycle in which the merge engine presents them). Each of the 16 sources therefore has
its own holding register, and a frame waits there until its turn. The
holders are emptied in arrival order. Frames that arrive in the same cycle
are written results first, then merged frames, each in crate order, so the
entry times never decrease.

No frame is ever dropped at the input. A source delivers at most one frame
per slot (20 ``clk_sys`` cycles), because every crate sends one frame per
slot and releases are at least one slot apart. A frame waits for at most
the 15 frames that arrived with it or before it, so every holder is empty
again after 16 cycles, before its source can deliver again. Group 2 keeps
this, because its results and merged frames come one slot after those of
group 1 from the same sources. ``HIST_DROPS`` counts a frame that
finds its holder still full, and must stay 0.

Capture
~~~~~~~

A capture is started by arming the unit with ``HIST_COMMAND``. Arming
copies the settings (``HIST_CONTROL``, ``HIST_SELECT``, trigger value and
mask, ``HIST_LIMIT``, ``HIST_POST_COUNT``), so writes to them during a
capture apply to the next one. It empties the history, sets ``HIST_TOTAL``
and ``HIST_HELD`` to 0 and adds one to the capture number. With
``start_on_trigger`` clear, capture begins at once. With it set, the unit
waits, armed, for the first trigger whose code matches (see below), and
capture begins in the cycle after that trigger.

While capture runs, every frame selected by ``HIST_SELECT`` that reaches
the unit is written, and frames of unselected crates or kinds are ignored.
Entries are numbered from 0 at the start of the capture, in write order,
modulo 2^32. ``HIST_TOTAL`` is the number of the next entry to be written
and ``HIST_HELD`` the number of entries that can be read, at most 6,144.

Capture ends on the first of these:

.. list-table::
   :header-rows: 1

   * - Condition
     - Entries written
   * - A stop command
     - Every selected frame that reached the unit up to the command. Later
       frames are not captured
   * - ``HIST_LIMIT`` is not 0 and the capture has written that many
       entries
     - Exactly ``HIST_LIMIT``
   * - ``wrap`` is clear and the history holds 6,144 entries
     - Exactly 6,144
   * - ``stop_on_trigger`` is set, a matching trigger was seen, and
       ``HIST_POST_COUNT`` entries have been written since
     - Until ``HIST_TOTAL`` reaches ``HIST_TRIGGER_ENTRY`` plus
       ``HIST_POST_COUNT``

A stop command while the unit is armed ends the wait, and the capture is
done with no entries. The last three conditions end on an entry count, so
a group of frames that arrived together can be cut between two crates. The
frames after the cut are not captured and are not counted as drops. With ``wrap`` set, the oldest entry
is overwritten once the history is full, ``HIST_HELD`` stays at 6,144 and
``wrapped`` is set. Wrap with a stop trigger keeps up to
``6144 - HIST_POST_COUNT`` entries from before the trigger.

A trigger is a ``TRIG_FIRE`` write or a schedule-table entry in the
``clk_sys`` cycle in which the sequencer hands it to ``clk_link``. When both
come in one cycle only the table entry is seen. It matches when bits 31 to 0 of its code
agree with ``HIST_TRIGGER_VALUE`` in every bit set in ``HIST_TRIGGER_MASK``,
so a mask of 0 matches every trigger. With ``stop_on_trigger`` set, the
first matching trigger seen while capture runs sets ``HIST_TRIGGER_ENTRY``
to the number of the first entry written in a later cycle. Later matching
triggers of the same capture are ignored, and a trigger that starts a
capture does not also stop it.

A new arm while capture runs ends that capture and starts the next one in
the same cycle. Every frame that reached the unit before the arm belongs to
the old capture or is discarded with it, and every selected frame from the
cycle after the arm belongs to the new one, so no frame is in both and none
is missing from the new capture.

Readout
~~~~~~~

An entry is read through a 144-bit snapshot register, so the five words of
one entry always come from the same entry. Writing an entry number to
``HIST_READ_ENTRY`` loads entry ``n`` into the snapshot. Reading
``HIST_DATA4``, the last word, loads entry ``n + 1``, so a host that reads
``HIST_DATA0`` to ``HIST_DATA4`` in a loop walks through the history. Both
loads are complete when the access that caused them is acknowledged.

Readout is allowed while capture runs. The held entries are numbered
``HIST_TOTAL - HIST_HELD`` up to ``HIST_TOTAL - 1`` (modulo 2^32). The
snapshot is marked valid only if entry ``n`` was held when the load
started and is still held when it completes, three cycles later. An entry
that is not yet written, or that is overwritten before the load completes,
loads as invalid with its data fields 0. While a full wrapping history is
being written, this can happen to the oldest three entries. A host
streaming out a capture in stop-when-full mode can therefore follow the
writer, and one reading a wrapping capture sees which entries it lost.

A snapshot also carries the capture number of the capture it was loaded
from. A new arm leaves a loaded snapshot as it is, so the words of an entry
loaded before the arm still belong together. Loads after the arm refer to
the new capture, whose entries start at 0 again.

Resets
~~~~~~

A ``clk_sys`` reset clears the history unit: it is idle, the settings and
counters return to their defaults, the holders are empty and no entry can
be read. The RAM contents are kept but are no longer reachable. A
``clk_link`` reset alone does not touch the unit. No frames arrive while it
lasts, and times after it restart from 0 with the time base.

Start-up
--------

The hub starts after configuration and after every loss of main PLL lock.
``clock_reset`` holds every domain in reset and runs the steps below in
order on ``clk_sys``, which runs from the PLL before any domain is
released. Losing lock at any step starts again from step 1.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Goes on when
   * - 1. PLL lock
     - All resets asserted. The static phase of every main PLL output is
       reloaded (see Restarts below)
     - Main PLL lock has held for 4,096 ``clk_sys`` cycles, counted from
       the first cycle in which the sequencer sees lock
   * - 2. Edge-clock sync
     - Edge clocks stopped (``ECLKSYNC`` stop, both sides together),
       ``CLKDIVF`` released from reset, edge clocks restarted, then every
       ``IDDRX2F`` and ``ODDRX2F`` released, in steps of 8 to 16 cycles
     - Fixed cycle counts
   * - 3. Phase check
     - The detector below compares ``clk_link`` with ``clk_sys``
     - 64 consecutive samples of the right pattern within 1,024 cycles
   * - 4. Correction
     - Only if step 3 failed: ``clk_sys`` and then both probe clocks are
       each moved one ``eclk_main`` period (4 ns) later through the PLL's
       dynamic phase port, 16 steps of 250 ps (assumed) each, and step 3
       runs once more
     - Step 3 passes. A second failure is a start-up fault
   * - 5. Parent phase
     - Only with the parent PLL locked: once the cleaner has locked to the
       parent, the sub-bit phase to the parent is nulled (see Sub-bit phase
       to the parent)
     - Done, skipped, or after 65,536 ticks
   * - 6. Domain release
     - ``rst_sys`` is released on the third edge of ``clk_sys``,
       ``rst_rgmii_rx`` once ``RXC`` has run for 64 ``clk_sys`` cycles, and
       ``rst_link`` at the start of the next even tick once its
       synchronizer has passed the release
     - Fixed
   * - 7. Link training
     - The time base runs from time 0 and every enabled crate port starts
       training
     -

``CLKDIVF`` can start in either of two phases, 4 ns apart, and repeating its
reset does not change the phase, because the sequencer is locked to the
same PLL. The detector therefore looks at the phase rather than resetting
again. In the right phase every ``clk_sys`` rising edge falls on a
``clk_link`` falling edge. Two probe clocks at 62.5 MHz (``CLKOS2`` and
``CLKOS3``), 3.5 ns and 7.5 ns after ``clk_sys``, each sample a
``clk_link`` toggle flop once per ``clk_sys`` cycle. In the right phase a
toggle lies between the two probes, so their samples differ. In the wrong
phase both probes sit between the same two toggles and their samples
agree, and a marginal phase gives a mix, so only an unbroken run of the
right pattern is accepted. Every probe edge falls 0.5 ns before a
``clk_link`` edge of one phase or the other, so the wrong phase cannot pass
as long as the toggle reaches each probe flop within 3.5 ns less the
crossing margins, which the crossing check bounds.

Step 6 ties tick 0 to the ``clk_link`` edge 4 ns before a ``clk_sys``
edge. ``rst_link`` is released only at the start of an even tick, which a
free-running tick parity detector names (see the Clock and reset plan), so
every crossing has the same latency after every start and every
``clk_link`` reset.

A start-up fault sets the clock-phase-fault bit of ``STATUS``. ``rst_sys``
and ``rst_rgmii_rx`` are still released so that the host can read the
fault, while ``rst_link`` stays asserted until the next full reset, because
nothing that crosses between ``clk_link`` and ``clk_sys`` could be
trusted. A corrected start sets the clock-phase-corrected bit.

The host port holds the PHY in reset (``phy_reset_n`` low) for 10 ms after
its own reset ends, an assumed PHY requirement.

Restarts
~~~~~~~~

Every pass through the steps starts from the static PLL phases. Steps 4
and 5 move PLL outputs through the dynamic phase port, and a loss of lock
part way through either leaves the outputs moved by different amounts.
Whether the PLL keeps such steps over a relock is not known for the
device, and a pass that started from them could accept a ``clk_sys`` a
step or more off its place with no fault. Step 1 therefore reloads the
static phases whatever the PLL kept. Counting the first cycle in which the
sequencer sees lock as cycle 0, ``PHASELOADREG`` is high for one
``clk_sys`` cycle in cycles 2, 6, 10 and 14, with
``PHASESEL`` selecting ``CLKOS``, ``CLKOS2``, ``CLKOS3`` and ``CLKOP`` in
turn and held for a cycle on either side of the pulse. That a pulse
returns the selected output to its static phase, with ``CLKOP`` moving
only itself, and that one ``clk_sys`` cycle (16 ns) is long enough, are
assumed. The rest of the 4,096 cycles lets the PLL settle if the reload
of ``CLKOP`` disturbs its loop. The reload is a no-op after configuration.

Until step 5 the sequencer alone drives the phase port. From step 5 on
``parent_clocks`` may use it for the sub-bit null, at start-up and after
every return of the parent clock. A loss of lock takes the port back at
once, and ``parent_clocks`` abandons a null that the loss cut short as
soon as ``clk_link`` runs again. A step pulse cut by the change of hands
can move an output once more, which the reload of the next pass undoes.
The reload also undoes any sub-bit null, so from the loss of lock a null
is owed again and the nulled bit reads 0 until one is done.

When lock is lost, ``rst_link`` is asserted at once and the other domain
resets a few ``clk_sys`` edges later (see the Clock and reset plan), so the
phase check of the new pass, and the correction if it fails, run before
any port leaves reset. A host sees the restart only afterwards, as an
increment of ``MAIN_LOCK_LOSSES``. The registers return to their reset values, and the
clock-phase-corrected and clock-phase-fault bits give the outcome of the
last pass only.

Upstream port and holdover
--------------------------

Toward its parent the hub behaves as a crate. It follows the crate's side
of the link, with the same ``T_TA``, return delay, echo wait and align
rules, and its parent trains it and tracks it as it would a crate.

A hub below this one must predict both merged slots of its parent. A hub of
release 1 predicts its parent's windows from slot ``n + 5`` alone, so under
this hub it would probe live frames in slot ``n + 6``. Such a hub is not
supported below a hub that has the second result group.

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
   return), and then nulls the sub-bit phase if a null is owed (see
   Sub-bit phase to the parent).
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
needs.

The parent also sends other frames to a port in tap scan (merged,
trigger, return-delay, sync, configuration and ping frames), so the
receive side judges every tap on align frames alone. A dwell is the
pattern words of ticks 6 to 21 of one frame whose comma and type symbol
read as a hub align frame's, with the align request either way. The
header is looked for at every shift from two bits early to two bits late,
because the scan carries the sample across up to two bit edges from the
tap where the comma was found. A frame that shows a comma with another
type is passed over, and a frame that shows no comma at any of these
shifts fails the tap, as bit errors in the pattern do. A tap that passes
over 20 frames in a row fails too. At the parent's ``ALIGN_PERIOD`` of 16
an align window comes at least every 19 slots, so at most 17 other frames
come in a row and a tap inside the eye always reaches an align frame. A
parent's other frames therefore never mark a tap as failing, and the
centre, eye width and taps per bit that ``L_up`` is taken from are those
of its align frames. The header must be read at the settled tap, which
makes a dwell two frames long and a scan of 128 taps about 83 us in the
upstream unit test.

The receive side's own link state goes down after 8 consecutive frames are
not accepted, when an align frame fails at the centre tap in a window, on
a retrain request, when the slip stage would leave its range, and whenever
the FIFO stops. It then retrains from the comma search, and the FIFO is
not restarted unless the parent clock was lost or ``clk_link`` was reset.

Parent frames and align windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive side accepts a parent frame under the crate's rule, with the
hub-to-crate types (0x01 to 0x09, align request either way). Merged
frames of either group (0x04 and 0x09) are accepted and discarded. It takes the
parent's frame numbers from the crate side, which numbers them from the
slot numbers that the parent's sync and ping frames carry, and counts on by
one per frame.

Edge probes and eye changes use the parent's hub align windows. A period
boundary is a parent slot ``b`` whose number is a multiple of the parent's
``ALIGN_PERIOD``, and the parent's window is the first pair of slots
``(s, s + 1)`` with ``s`` at or after ``b`` that holds no merged slot and
does not start inside another window. The merged slots are ``n + 5`` and
``n + 6`` of every result frame ``n = O + E (e + 1)``, whether the
parent's second result group is enabled or not. With
``r = (b - O - 5) mod E`` the boundary pair holds a merged slot when ``r``
is ``E - 1``, 0 or 1 and the pair lies at or after ``O + E + 4``, and the
window then starts ``(2 - r) mod E`` slots after ``b``, which is 1 to 3
slots. For example, at ``E = 4`` and ``ALIGN_PERIOD = 16`` every
boundary has ``r = 3``, because ``O`` is a multiple of 64, and every
window starts at ``b + 3``. The receive side takes ``ALIGN_PERIOD`` from
the parent's configuration key 0x04 and ``E`` and ``O`` from key 0x01,
and until they arrive uses the defaults (16, 8 and 0). It probes or
changes the eye in every window, at the boundary or moved. No probe is
made before the first slot number has been received, and none before key
0x01 has arrived since the receive side came up. The defaults can put a
window on a live frame, and the parent sends key 0x03 right after key 0x01
once per training, so a probe there would lose the results enable until the
next training. A window whose prediction began before a key 0x01 was loaded
is not used either, which skips the windows of the two or three frames
after each key 0x01.

The prediction uses the values in force at the receive side when it
works out slot ``s``, two frames ahead of the aligner. After the parent
takes a new epoch origin it has no merged slot until ``O + E + 5``, so its
windows sit on their boundaries. A boundary that the old numbering moved
and that the receive side works out before key 0x01 arrives is predicted
1 to 3 slots late. The parent's window is then not used, and the two
frames that the receive side probes are live frames, each of which can
fail and is then treated as lost in a window. This cannot happen when key
0x01 takes effect before the parent sends slot ``b - 2`` of the first
boundary ``b`` after the change. An ``ALIGN_PERIOD`` that differs from the
value in force at the receive side puts every prediction off. Our hub
never sends key 0x04, so a child under it predicts with the default
period of 16, and the parent's ``ALIGN_PERIOD`` must be 16 while the child
is up.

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
walk of Eye change). The new ``S`` takes effect when the first word
sampled after the tracker's ``LOADN`` pulse leaves the slip stage, so the
one-bit jump of the sample and the one-bit change of the slip reach the
aligner together inside the window's first frame and the aligner never
sees the stream move. An eye change that would take ``S`` outside 0 to 63
takes the receive side down instead, which limits the parent cable's drift
to 31 bits (62 ns) in either direction between trainings.

For every accepted parent frame the receive side gives the crate side the
hub time in bits at which the frame's first bit reached the ``up_prxd``
pin, ``T_pin``. It is the frame's time at the aligner less the receive
latency

``L_up = 31 + S + floor(C / taps_per_bit)`` bits.

The 31 bits are the fixed pipeline from the pin to the aligner, and the
tap part rounds the delay from a bit's edge at the pin to its centred
sample. On the primitive models that delay is 1100 + 25 ``C`` ps: 100 ps
of ``DELAYF`` insertion, ``C`` taps of 25 ps and half a bit, because the
centre puts the sampling edge midway between two data edges. The sampling
edges of ``eclk_parent`` lie 0 to 250 ps (one phase step) after the edges
of our bit grid once the FIFO has started, so a bit sampled on grid edge
``G`` reached the pin 850 + 25 ``C`` to 1100 + 25 ``C`` ps before ``G``.
Taking that as 1100 + 25 ``C`` - 100 ps, the nearest grid edge is one bit
plus ``floor(C / 80)`` bits before ``G``, and the one bit is part of the
31. ``T_pin`` then lies within half a bit of the true arrival plus 150 ps,
plus the error of the measured taps per bit. For example, with ``C`` = 78
and the sampling edge 232 ps after ``G``, the bit reached the pin 2818 ps
before ``G``. The tap part is 0, so ``T_pin`` is the grid edge one bit
before ``G``, 818 ps after the true arrival. All these figures come from
the models and are assumed. In the upstream unit test ``T_pin`` lay
within 0.51 bit of the truth in the runs without drift and within 0.74
bit under drift. With the parent restarting its training every 41 slots
during our scans, and sending merged frames too, it named the same grid
edge in all five trainings of every run, as the same cable does without
restarts. Across an eye change ``S`` and the tap part change by
one bit in opposite senses, so ``T_pin`` does not move (review row C5).
Between eye changes ``T_pin`` follows the cable in whole bits as
``C`` moves. The crate side is told of a parent frame (``rx_frame_valid``)
at most 86 bits after its last bit reached the pin, in every run of the
upstream unit test.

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
that holds ``T_n``, and a shifter moves it by the remaining 0 to 3 bits.
After the sub-bit null our bit grid lies within one phase step of the
parent's clock at our pins (see Sub-bit phase to the parent), and the
parent sends its data in step with that clock. A parent frame therefore
reaches ``up_prxd`` the residual plus the skew between the parent's clock
and data pairs away from a grid edge, ``T_pin`` names that edge, and the
turnaround error is the residual plus the skew. Where the two add up to
more than half a bit, or without the null, ``T_pin`` takes the nearest
grid edge and the error stays within half a bit plus the 150 ps of
``L_up``.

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
       ``F - 1`` or ``F`` of a return-delay change, or the receive side
       lost frame ``n`` to its own probe or eye change and rule 3 does not
       apply
     - Align (0x48)
   * - 3
     - Results are enabled (key 0x03 bit 0) and ``n = O + E (e + 1)`` for
       an epoch ``e`` of the parent's key 0x01, or key 0x03 has bits 0 and
       1 set and ``n = O + E (e + 1) + 1``
     - Result for epoch ``e``, payload 0: 0x42 in the first case, 0x45 in
       the second. The hub has no results of its own to forward, and the
       frames keep it present in the parent's merged frames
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
(``rx_frame_valid``), except its align request. The receive side hands
over each frame's type byte as soon as the type symbol has been decoded
(``rx_type_valid``), 144 bits ahead of the whole frame, provided the comma
and the type symbol are valid code groups with the right running
disparity. A type symbol that fails this in one of the two frames of a
window where the receive side probes or changes the eye is handed over
too, at the same time, marked as lost (``rx_type_lost``). Rule 2 uses the align request of the parent's frame ``n`` if
its type byte was delivered at least four ticks, or the whole frame at
least three ticks, before the decision. The request is taken before the CRC check, as a crate
takes it, so a type byte corrupted on the cable can give one align frame
too many or one too few. The whole frame, once accepted, writes its own
request over the early one.

The type byte is delivered 78.5 to 82.5 bits after the type symbol's
last bit reached ``up_prxd``, with the slip stage at the 32 bits that
training sets, and each bit of slip above 32 adds one bit (upstream unit
testbench). With the receive side's lag, the crate side's unit testbench
honours requests from a return delay of 36 to 40 bits, by the arrival
phase. A parent cable of 100 ns trains an ``R`` of 178 or more, so it
keeps 138 bits of margin, far more than the 31 bits of slip that eye
changes can add between trainings, for every frame whose type symbol is
received intact (the exception follows). A frame whose align request is not
known in time is treated as not requested. This happens in training, where
``R`` is still 0 and training mode makes nearly every frame an align frame
anyway, and for a parent frame whose type symbol was lost.

The exception is a parent frame that the receive side fails to accept in a
window where it probed or changed the eye. That frame is treated as
align-requested unless rule 3 sends a result in it. The parent's align
request pair and its hub align window start on the same period boundary
unless a result frame moves the pair, so without this rule the parent would
get a status or idle frame in exactly the slots where it probes its own
receiver. An align frame sent where the parent did not ask for one costs
nothing, because an echo that it displaces says so in its wait field.

A frame lost in a window is known in one of two ways. Where our probe
spoils the type symbol, the loss comes with the type byte's time and has
its deadline, four ticks before the decision. Where the type symbol is
intact and a later symbol is spoiled, the type byte's own request is used
first, and the rejected frame then marks the frame lost if it is
delivered at least three ticks before the decision. A type symbol that
the probe turns into another valid code group with the right running
disparity counts as intact, so a request that it drops is restored only
with the whole frame's deadline, which a 100 ns cable meets by about 3
bits. Frames lost in windows come often while the parent's data pair
drifts against its clock pair, because the receive side then probes and
changes the eye in the parent's windows.

Up to ``db99e94`` the loss came only with the end of the frame, so every
frame whose type symbol the probe had spoiled had the whole frame's
deadline. In ``two_hubs_slip_drift`` with the cable set beyond 100 ns
(seed 436), the second frame of request pairs was lost in this way from
``R`` = 177 down, and nothing was lost at 178 and 179. With the type
symbol's loss report the same run answers every request at 177, and at
171 it misses one of 130, a type symbol that the probe turned into that
of a configuration frame.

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

The limit is set per crate. Within one hub every crate fires within one
bit time of the hub's instant, which is the time at which the bit starts at
the hub's output pins (the plane at which hub time and the transmit slots
are defined). Under a parent the same limit holds against the top hub's
instant, and the errors of the levels add, so the bit is shared out as
below.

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

Because the limit is per crate, two crates can fire further apart than
one bit. The rounding alone puts two crates up to one bit apart (one
rounded 1000 ps early, the other 1000 ps late), and with the one-way
measurement the sum is as follows.

.. list-table::
   :header-rows: 1

   * - Crates
     - One crate against the instant
     - Two crates against each other
   * - Under one hub
     - 1000 + 250 = 1250 ps
     - 2500 ps
   * - Under two hubs of one parent
     - 1875 ps
     - 3750 ps

The customer's requirement is that triggers reach all eight crates on the
same tick. A tick is the 8 ns period of the time base that the crates
receive with the forwarded clock (one ``clk_link`` cycle, 4 bits). We read
the requirement as follows: every crate fires on the trigger's bit of its
own time, so on the same tick number, and the fire instants of all crates
at the reference plane lie less than one tick (8000 ps) apart, so that no
crate acts a clock cycle before or after another. The worst sum above,
3750 ps, is inside that. An earlier figure held the spread across the
crates of one hub to one bit (2000 ps). It contradicts the per-crate limit
by up to 500 ps, so the tick decides, and a spread over one bit is
reported as a miss of that figure, not of the limit.

Holdover and return
~~~~~~~~~~~~~~~~~~~

The parent clock counts as lost when the parent PLL loses lock or when
``clk_link`` sees no edge of a divided copy (/8) of the parent PLL's
unstepped 125 MHz output ``CLKOS2`` for 64 ticks. At once ``rst_parent`` is asserted, the FIFO stops,
the receive side goes down, the parent-clock-lost bit of ``STATUS`` is set
and ``PARENT_LOSSES`` counts the loss. The cleaner holds over, so the main
PLL stays locked, the time base keeps counting, every crate link stays up
and the adopted ``Delta`` stays in use. Without a parent clock since
configuration, the parent-clock-lost bit is set and ``PARENT_LOSSES`` stays
0.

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
A new loss returns to FIFO start step 1. Once the phase is stable the
sub-bit phase is nulled again, because the cleaner may have locked to the
parent at another phase (see Sub-bit phase to the parent). The FIFO start
then goes on with step 4, the receive side retrains, the crate side
measures ``Delta`` again, and the parent-clock-lost bit clears when the
FIFO starts. The null and its search add at most about 3,000 ticks
(24 us) to the return.

``cleaner_select`` is 1 while the parent clock is present and 0 while it is
lost. The switch-over relies on the cleaner's own holdover and hitless
switching, which are assumed.

Sub-bit phase to the parent
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coincidence position ``N`` is also our sub-bit phase to the parent:
the ``clk_link`` edges lie ``N`` steps after the parent's tick edges as
they reach the detector, and ``N mod 8`` is the part below one bit. The
null moves our whole clock tree until that part is zero. Each of the four
main PLL outputs is stepped ``-N mod 8`` steps later (3 steps for ``N`` =
13, none for ``N`` = 16), in rounds. A round steps ``CLKOP``, ``CLKOS``,
``CLKOS2`` and ``CLKOS3`` once each, in that order and four ticks apart,
and every round is followed by a pause of 256 ticks. A full phase search
then runs again and the null is done. A round with its pause takes 272
ticks, so the rounds take at most 1,904 ticks, and the search at most about
1,100.

The null is laid out so that it can run while the crate links are up. A
step later lengthens one cycle of the stepped clock and never shortens
one. Because one output moves at a time, ``clk_link`` and ``clk_sys`` are
never more than one step apart. For the four ticks between the ``CLKOP``
and the ``CLKOS`` step of a round, ``clk_link`` lies 250 ps later against
``clk_sys``, which widens the tick parity detector's window and narrows
the ``link_to_sys`` windows by 250 ps (see the Clock and reset plan). Each
crate returns data on the clock that we send, so after a ``CLKOP`` step our
receivers sample 250 ps earlier at once and the crate's data follows one
round trip later. The pause lets every link settle before the next step.
Stepping all four outputs by the same amount keeps the ``clk_link`` to
``clk_sys`` phase that start-up steps 3 and 4 established. That a step of
the feedback output ``CLKOP`` moves only that output is assumed, as are
the step sizes.

No latency changes. Time, slots, the forwarding latency and every round
trip are counted on our own clocks, which move together, and every
crossing keeps its tick. The upstream FIFO is stopped while a null runs
and starts after it with its usual latency. What moves is our grid against
the parent's, by up to 7 steps (1.75 ns), and every crate under the hub
with it, which is the purpose of the null. The crate side measures
``Delta`` afresh after the FIFO start, and a change of less than a bit is
adopted at once (see Time offset to the parent).

A null is owed from every start and from every loss of the parent clock
until a null is done. It runs at two points.

.. list-table::
   :header-rows: 1

   * - When
     - What happens
   * - Start-up step 5, with the parent PLL locked
     - Step 5 waits until ``cleaner_lock`` has been high with the parent
       selected for 128 ticks, then a full search finds ``N``, the null
       runs, and the domains are released after its search. A cleaner
       that loses its lock during the first search is waited for again.
       Step 5 ends after 65,536 ticks (524 us) whether or not the null is
       done, and the null then stays owed
   * - FIFO start step 3, once the phase is stable, while a null is owed
     - The null runs from the ``N`` of the last stability measurement, and
       the FIFO start goes on with step 4 after its search. This is the
       case after every return of the parent clock, and after a start at
       which step 5 found no parent or timed out

Step 5 has to wait because the cleaner has only just been switched to the
parent when start-up reaches it. ``parent_clocks`` judges the parent clock
present in ``clk_link``, which runs from step 2, and ``cleaner_select``
follows that judgement. The cleaner loses its lock at the switch and
pulls every main PLL output along while it locks to the parent. After a
return the same happens, and the stability wait covers it. The cleaner
model locks within 40 us of the switch, and a board's cleaner must be
checked against that limit (assumed).

A loss of the parent clock during a null is flagged at once
(parent-clock-lost bit, ``PARENT_LOSSES``, ``cleaner_select`` low), but the
rounds run to their end so that every output has moved by the same amount.
The port then returns to FIFO start step 1 without the search, and the
null stays owed. A loss of main PLL lock abandons the null, and the next
pass of start-up reloads the static phases (see Start-up).

The residual is the ``N mod 8`` of the search after the null, read as a
signed number of steps (-4 to 3) times 250 ps. It is at most one step
(250 ps) at the detector, to which the difference in insertion delay
between the two PLLs' clock paths (0.5 ns, assumed) adds. The host sees
the null through three fields: residual valid (``UP_PARENT_PHASE`` bit 8,
``UP_RESIDUAL`` bit 16, ``UP_TX_STATE`` bit 8), the residual
(``UP_PARENT_PHASE`` and ``UP_RESIDUAL``) and nulled (``UP_PARENT_PHASE``
bit 9, ``CLOCK_STATUS`` bit 9). Over a return they change as below.

.. list-table::
   :header-rows: 1

   * - Event
     - Residual valid
     - Residual
     - Nulled
     - ``N`` (``UP_PARENT_PHASE``)
   * - Loss of the parent clock
     - 0
     - Unchanged
     - 0
     - Unchanged
   * - First full search after the return
     - 1
     - ``N mod 8`` of that search, not nulled
     - 0
     - That search's
   * - Each short search of the stability wait
     - 1
     - Unchanged
     - 0
     - That measurement's
   * - Search after the null
     - 1
     - ``N mod 8`` of that search, -250 to 250 ps on the models
     - 1
     - That search's

While the null and its search run, ``UP_RX_STATE`` shows the FIFO start.
At a start under a parent the first search, the null and its search all
come before the domains are released, so the host first sees the last
row, or the first search's residual with nulled 0 if step 5 did not null.

Link monitor and calibration
----------------------------

The link monitor collects every link's figures for the host in
``clk_sys``. It keeps a copy of each port's status words, counts the
port's link events in 32-bit totals, holds the last good delays across a
drop and keeps a short history of delay measurements. It also holds each
link's ``LINK_CONTROL`` and ``ASYMMETRY`` settings and passes them to the
port. The parent link is handled exactly as a crate link, as link 8, with
its words and events coming from the upstream port.

Status words
~~~~~~~~~~~~

Each port sends its status words in turn, one every two ticks, so each
word reaches the monitor once every 32 ticks. ``LINK_STATE``,
``ROUND_TRIP``, ``ONE_WAY``, ``RETURN_DELAY``, ``EYE``, the port's 16-bit
counters and the link-up bits of ``STATUS`` are read from the monitor's
copy. A read therefore returns a value that the port held a short time
before the read, with this worst case:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ticks
   * - Port status register and status word register
     - 2
   * - Register copy on the way to the middle of the die
     - 1
   * - Wait for the word's turn
     - 32
   * - ``link_to_sys``, from the load of its stage to the ``clk_sys`` edge
     - 4
   * - Monitor's copy, and the read answer register
     - 4
   * - Total, stated as 48 ticks (384 ns)
     - 43

The parent link's block reads 0 in every word that the upstream port does
not send.

Link events and totals
~~~~~~~~~~~~~~~~~~~~~~

Every port gives one-tick event pulses in ``clk_link``, and the monitor
counts each kind in its own total.

.. list-table::
   :header-rows: 1

   * - Event
     - Given by the port
     - Total
   * - ``accepted``
     - Once per received frame that is accepted while the link is up
     - ``TOTAL_ACCEPTED``
   * - ``rejected``
     - Once per received frame that is not accepted while the link is up
     - ``TOTAL_REJECTED``
   * - ``code_error``
     - With ``rejected``, when a code group is invalid or a control code
       stands outside symbol 0
     - ``TOTAL_CODE_ERRORS``
   * - ``disparity_error``
     - With ``rejected``, for a running-disparity error in an otherwise
       valid frame of code groups
     - ``TOTAL_DISPARITY_ERRORS``
   * - ``crc_error``
     - With ``rejected``, when every code group is valid and the CRC does
       not match
     - ``TOTAL_CRC_ERRORS``
   * - ``window_error``
     - An align frame in a window fails at the centre tap
     - ``TOTAL_WINDOW_ERRORS``
   * - ``down``
     - The link goes down
     - ``TOTAL_DOWNS``
   * - ``eye_change``
     - An eye change starts
     - ``TOTAL_EYE_CHANGES``
   * - ``eye_closure``
     - A window with errors at both probes, while the link is up
     - ``TOTAL_EYE_CLOSURES``

A rejected frame counts in at most one of the three error classes, and a
frame rejected for another reason (a type that the receiver does not
expect, for example) counts in none of them. A link that goes down because
its ``clk_link`` logic is reset gives no ``down`` event.

Every pulse is counted, even when every kind of every link pulses on every
tick without a break while the host reads the totals. The port gives at
most one per frame, so only a fault reaches that rate, but a total is never
low. For example, a port that gives ``accepted`` on 300 consecutive ticks
adds exactly 300 to ``TOTAL_ACCEPTED``. The totals saturate at
0xFFFF_FFFF, which ``TOTAL_ACCEPTED`` reaches after 23 minutes of frames.
They are cleared by ``CONTROL.clear_counters`` and by a ``clk_sys`` reset,
and never by a ``clk_link`` reset. Note that
the port's own 16-bit counters at offsets 0x09 to 0x0D count some of the
same events, but they start again from 0 after a ``clk_link`` reset and
saturate after 21 ms of frames.

Last good delays
~~~~~~~~~~~~~~~~

The monitor keeps the last ``ROUND_TRIP`` and ``ONE_WAY`` words that it saw
with the link's up bit set. When it sees the up bit fall, it copies them
into ``LAST_GOOD_ROUND_TRIP`` and ``LAST_GOOD_ONE_WAY``, which then keep
them through the retraining and after it, until the next drop. A
``clk_link`` reset alone takes every link down, so it is a drop like any
other, and the values survive it because they are held in ``clk_sys``.

For example, crate 3 is up with ``ROUND_TRIP`` 2450 and ``ONE_WAY`` 1225
when its cable is pulled. While it retrains, and after it comes up on the
new cable with 2466 and 1233, the last good registers read 2450 and 1225.

Until the first drop after a ``clk_sys`` reset, the two registers read the
port's own copy instead, which the port takes at each drop and which a
``clk_link`` reset clears.

Asymmetry
~~~~~~~~~

The monitor holds each link's ``ASYMMETRY`` ``A`` in ``clk_sys`` and passes
it to the port at every even tick, together with ``LINK_CONTROL`` and the
results and group-2 enables, which ``LINK_CONTROL`` also reads back. The
port applies it as Round trip and delay states,

``ONE_WAY = floor((ROUND_TRIP + A) / 2)``

in 1/16 bit, where the sum is taken as a signed 25-bit number. ``ONE_WAY``
follows a write without a new ping, and the port sends a fresh sync frame
when the one-way delay in whole bits changes. A ``clk_sys`` reset sets
``A`` back to 0, and the port then follows that value too.

Delay history
~~~~~~~~~~~~~

The monitor records a history entry for a link when the link comes up
(the first ``ROUND_TRIP`` word that it sees with the up bit set) and
whenever ``ROUND_TRIP`` changes while the link is up. The round trip
changes only at a ping, and a trained port pings every 256 slots, so a
steady cable gives one entry per training. Each link keeps its last 16
entries in block RAM.

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - Time
     - Hub time in ticks, in the scale of ``TIME_LO``, when the entry was
       written
   * - Count
     - The link's ``HISTORY_COUNT`` with this entry included, 1 for the
       first entry after a ``clk_sys`` reset
   * - Round trip
     - ``ROUND_TRIP``
   * - One-way delay
     - ``floor((ROUND_TRIP + A) / 2)``, with the ``A`` in force when the
       entry was written
   * - Eye
     - Centre tap and eye width from the last ``EYE`` word seen

Entries are written one at a time, two ``clk_sys`` cycles each, and a
link's entry is written no more than 40 cycles (80 ticks) after the monitor
saw the new round trip. The time field is therefore no more than 128 ticks
after the port computed the round trip. If the round trip of one link
changes again before its entry has been written, which the ping interval
rules out, a single entry is written with the newer values.

The host reads an entry by writing ``HISTORY_SELECT`` with the link and
the entry's age, 0 for the newest. The monitor copies the whole entry into
the ``HISTORY_*`` registers before it acknowledges the write. An age that
has no entry yet, and a link number above 8, give a copy of all zeros. The
histories and ``HISTORY_COUNT`` are emptied only by a ``clk_sys`` reset.
``CONTROL.clear_counters`` leaves them alone.

Resets
------

Each domain has its own synchronous reset from ``clock_reset``. In the image
every domain reset comes with the full reset, and the ``clk_parent`` reset
``rst_parent`` also comes alone when the parent clock is lost and whenever
the upstream FIFO restarts. ``rst_rgmii_rx`` also comes alone when ``RXC``
stops for 64 ``clk_sys`` cycles, and is released once ``RXC`` has run for
64. The testbench applies each reset alone in mid-traffic, and this section
says what it must see.

Two rules hold for every reset. No port accepts a transfer while the logic
behind it is in reset: a crossing drops what arrives for a domain in reset,
and a unit never presents a valid output while its own reset is asserted. A
port on a divided clock (``clk_link`` from ``CLKDIVF``, ``clk_parent``) gets
that clock, or a copy of the tick parity (``link_phase``) that names its
phase against ``clk_sys``, at the module boundary, so that no unit has to
rebuild the phase. The tick parity is not reset by any domain reset, so a
transfer in the first tick after a ``clk_link`` reset already crosses on
the right parity.

.. list-table:: State across each reset
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - Full (configuration, main PLL lock lost)
     - Everything below, and every dynamic phase step of the main PLL,
       which start-up step 1 reloads
     - Subscription RAM contents, the group-2 subscribe bits and the active
       bank. After configuration bank 0 is active, both banks map bit ``j``
       of crate ``c``'s merged payload in either group to bit ``j`` of its
       own result of that group (source ``48 c + j``), and every group-2
       subscribe bit is 0. The trigger tables, both lengths and the active
       table bank. The clock counters, which only configuration clears
   * - Gearboxes (``io_reset``)
     - Every ``IDDRX2F`` and ``ODDRX2F``
     - Everything else, ``CLKDIVF`` and its phase included. Only the full
       reset stops the edge clocks and runs the phase check again
   * - ``clk_link``
     - Time base (time restarts at 0), every crate port, the trigger
       queue, the link sides of the crossings, RGMII transmit, the
       upstream port's ``clk_link`` side and its counters
     - Every register, the link monitor's last good delays, totals and
       histories (held in ``clk_sys``), the merge engine's tables, the
       parent phase control with its coincidence position and stability
       count
   * - ``clk_sys``
     - Merge engine reorder buffer and counters, a pending commit, every
       register (to its default), the link monitor's totals, last good
       delays and histories, the host port's request handling
     - Subscription RAM contents, the group-2 subscribe bits and the
       active bank, the link status words, the time base, every link's
       training and delays
   * - ``clk_rgmii_rx``
     - The RGMII receiver and the frame it has open
     - Datagrams already in the receive queue, which are executed and
       answered, and everything else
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
       touches. After the reset every enabled link retrains from tap scan.
       The time base starts with the default epoch length, align period
       and results disabled, and ``hub_regs`` sends it the registers'
       values again once it runs, as if they were written, so a registered
       epoch length other than 8 applies from a new origin
     - Receives no results and no releases. The time base's start restarts
       epoch numbering, so the reorder buffer is emptied
   * - ``clk_sys``
     - Stay up. Results and group 2 are disabled because ``CONTROL``
       returns to its default, and the defaults of ``EPOCH_LENGTH``,
       ``ALIGN_PERIOD``, ``LINK_CONTROL`` and ``ASYMMETRY`` are applied as
       if written. The
       time base gets the results disable first and, where it held another
       epoch length, the default two cycles later, which then applies from
       a new origin. A retrain request is not
       repeated, because its toggle is not reset. Merged slots carry idle
       frames
     - Reset. It drops results until the first release of each group,
       which puts that group back in step and, if live, carries every
       source absent, as the reorder and release rules state. The
       subscription tables and the active bank are kept
   * - ``clk_rgmii_rx``
     - Unaffected
     - Unaffected. A datagram being received is dropped without reply, and
       one already in the receive queue is executed and answered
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
       ``Delta`` are unaffected, except that the null after the return
       moves our grid, and every crate with it, by less than a bit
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
       pins, and every crate output stays low through it, so that no comma
       can appear before slot 1. Frames resume in slot 1, with negative
       running disparity, and
       a receiver takes its disparity afresh from that comma. A register write that crosses in that
       tick is applied. A ``TRIG_FIRE`` written while ``clk_link`` is
       in reset is dropped at the crossing, although the register write
       itself is answered as carried out. A merged frame that reaches a port in that tick is
       dropped, because no link is up
   * - Gearboxes (``io_reset``)
     - Gearbox output is ignored for its first 2 ticks. A link that is
       still up samples the next whole frame normally
   * - ``clk_rgmii_rx``
     - A frame is received if the reset ends before its SFD. One whose SFD
       came during the reset is skipped to its end, unless the first byte
       after the reset is a 0x55 or 0xD5 that leads to an SFD, which starts
       a frame that fails its FCS and counts in ``HOST_FCS_ERRORS``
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

RGMII receive
~~~~~~~~~~~~~

The PHY's internal delays are assumed on in both directions, so the hub
receives data centred on ``RXC`` and sends data edge-aligned with ``TXC``.
``RXC`` enters on C17, the ``PCLKT0_0`` input of bank 0, and drives the
primary network through a ``DCCA``. Each of ``rgmii_rx_ctl`` and
``rgmii_rxd`` passes through a ``DELAYG`` in ``SCLK_CENTERED`` mode into
its ``IDDRX1F``. This is the ECP5's generic centred DDR input with the clock
on a PCLK pin (``GDDRX1_RX.SCLK.Centered``). The delay line is preset to
match the insertion of a clock from that pin, so the interface is budgeted
with the device's setup and hold at the pins for the mode, not with path
delays.

nextpnr 0.11 has no mode setting for the delay line. Its packer turns
``SCLK_CENTERED`` into a count of 39 taps, but only when ``DEL_VALUE`` is a
string that starts with ``DELAY``. Any other value, including the 0 that
synthesis writes for an instance that sets none, is used as the tap count
instead. ``host_rgmii_rx`` therefore sets ``DEL_VALUE`` to ``"DELAY0"``. The
SDF gives the line and the primary network no delay, so the routed figures
cannot show the balance, and the tap count stands for it. That 39 taps is
the count the vendor's tools program for this mode is assumed and was not
confirmed here.

As an example, the PHY drives each nibble from 1.2 ns before to 1.2 ns
after the ``RXC`` edge at its own pins. The board takes up to 0.1 ns of
that, and the ECP5 needs 0.52 ns on each side at our pins, so 0.58 ns is
left for setup and for hold. The 1.1 ns at our pins also meets the 1.0 ns
that RGMII asks a receiver to accept.

``scripts/check_rgmii_budget.py`` (``make io-budget``) checks each seed's
routed netlist and SDF for the structure and takes the margins from the
table below. For every receive pin the I/O logic must be clocked by
``rgmii_rxc``, its input delay must be in use with exactly
``centered_taps``, and its clock path in the SDF must run from the ``RXC``
pad through one ``DCCA``. The ``RXC`` pad must be a ``PCLKT`` input in the
Trellis database. The setup margin is ``rx_phy_setup`` less
``rx_board_skew`` and ``centered_setup``, and the hold margin likewise with
the hold figures. Both must be positive, and the window at our pins must
cover ``rx_setup`` and ``rx_hold``.
On seed 1 of the first routed run with this structure, all five receive
pins carry 39 taps, their clock comes from C17 through one ``DCCA``, and
the check passes with 0.58 ns of setup and hold margin (run record RGMII
receive with centred input delays).

.. list-table::
   :header-rows: 1

   * - Item
     - Symbol
     - Value
     - Source
   * - Data valid before each ``RXC`` edge at the PHY's pins (TsetupT)
     - ``rx_phy_setup``
     - 1.2 ns
     - RGMII version 2.0, integrated delay, as tabulated in the KSZ9031RNX
       data sheet (RGMII Timing). The board's PHY is assumed to meet it
   * - Data valid after each ``RXC`` edge at the PHY's pins (TholdT)
     - ``rx_phy_hold``
     - 1.2 ns
     - as ``rx_phy_setup``
   * - Skew between ``RXC`` and data on the board
     - ``rx_board_skew``
     - 0.1 ns
     - assumed, as ``board_skew`` of the transmit budget
   * - Setup that a receiver must accept (TsetupR)
     - ``rx_setup``
     - 1.0 ns
     - RGMII version 2.0, integrated delay, as ``rx_phy_setup``
   * - Hold that a receiver must accept (TholdR)
     - ``rx_hold``
     - 1.0 ns
     - as ``rx_setup``
   * - Setup at our pins, ``GDDRX1_RX.SCLK.Centered``
     - ``centered_setup``
     - 0.52 ns
     - assumed, not read here (ECP5 and ECP5-5G Family Data Sheet,
       External Switching Characteristics)
   * - Hold at our pins, ``GDDRX1_RX.SCLK.Centered``
     - ``centered_hold``
     - 0.52 ns
     - assumed, as ``centered_setup``
   * - Taps that nextpnr writes for ``SCLK_CENTERED``
     - ``centered_taps``
     - 39 taps
     - nextpnr 0.11 ECP5 packer. Taken as the device's preset (assumed)

RGMII transmit
~~~~~~~~~~~~~~

``rgmii_txc``, ``rgmii_tx_ctl`` and ``rgmii_txd`` leave through
``ODDRX1F`` in bank 0 on ``clk_link``, and ``rgmii_txc`` carries the
pattern ``10``. The check takes the insertion, the clock-to-out and the
route to the pad of each of them from the SDF and finds the data's skew
to ``TXC`` at our pins. The SDF times all six alike (no insertion on the
primary network, no clock-to-out and 0.1 ns to each pad), so its skew is
zero and the skew that counts is the assumed one below. The setup margin
is the PHY's delay on ``TXC`` less its tolerance, the skew and the PHY's
setup. The hold margin is the half period less the PHY's delay and its
tolerance, the skew and the PHY's hold. With the figures below both are
2.0 - 0.2 - 0.3 - 1.0 = 0.5 ns, and the skew at our pins (0.2 ns) is
within the TskewT of a transmitter without delay.

Nothing on the receive side changes these figures. The transmit pins have
no delay cell, and the centring comes from the PHY's delay on ``TXC``. That
delay is a feature of the PHY's input, not part of RGMII version 2.0, whose
integrated delay sits at the transmitter, so its figures stay assumed until
the board's PHY is chosen.

.. list-table::
   :header-rows: 1

   * - Item
     - Symbol
     - Value
     - Source
   * - ``TXC`` half period (``clk_link`` through ``ODDRX1F``)
     - ``tx_half_period``
     - 4.0 ns
     - duty cycle of 50 % assumed
   * - PHY delay on ``TXC``
     - ``phy_tx_delay``
     - 2.0 ns
     - assumed (PHY)
   * - Tolerance of that delay
     - ``phy_tx_delay_tolerance``
     - 0.2 ns
     - assumed (PHY)
   * - PHY setup after its delay
     - ``phy_setup``
     - 1.0 ns
     - assumed (PHY), as TsetupR of RGMII version 2.0
   * - PHY hold after its delay
     - ``phy_hold``
     - 1.0 ns
     - assumed (PHY), as TholdR of RGMII version 2.0
   * - Skew that the SDF does not show (primary network to the six I/O
       cells, output buffers)
     - ``tx_hidden_skew``
     - 0.2 ns
     - assumed
   * - Board skew between ``TXC`` and data
     - ``board_skew``
     - 0.1 ns
     - assumed
   * - Data to clock skew at the transmitter (TskewT)
     - ``tx_skew_limit``
     - 0.5 ns
     - RGMII version 2.0, without delay

MDIO
~~~~

The host reads and writes PHY registers with IEEE 802.3 clause 22 frames,
one at a time, through the MDIO registers. A frame is 64 bits: 32 preamble
ones, start ``01``, operation (``10`` read, ``01`` write), the 5-bit PHY
address and register address, two turnaround bits and 16 data bits, each
field most significant bit first. In a write the hub drives all 64 bits,
with turnaround ``10``. In a read it releases ``MDIO`` for the turnaround
and data bits, expects the PHY to drive the second turnaround bit 0 and
takes the 16 data bits.

``MDC`` is ``clk_sys`` divided by 32 (1.95 MHz, period 512 ns, 256 ns high
and 256 ns low), below the 2.5 MHz of clause 22. It is held low between
frames. A frame starts as soon as the request is taken, with ``MDIO``
driven and ``MDC`` low, and ``MDC`` first rises 16 ``clk_sys`` cycles
later. One idle bit time with ``MDIO`` released follows the 64 bits, so
that a PHY that is slow to let go of the line after a read is off it before
the next frame. Busy is therefore set for 65 bit times, 2,080 ``clk_sys``
cycles (33.3 us). ``MDIO`` is released (pulled up on the board) whenever
the hub has no bit to send.

The hub changes ``MDIO`` together with the falling edge of ``MDC``, from
the same ``clk_sys`` edge, which leaves 256 ns of setup and hold against the
10 ns that clause 22 asks for. The PHY drives read data 0 to 300 ns after a
rising edge, and the bit counts as the one the next rising edge takes. The
first of two synchronizer flops takes the pin 32 ns before that rising edge
(480 ns after the last one), and the hub takes the bit from the second flop
one ``clk_sys`` cycle before the rising edge. This leaves 180 ns after the
PHY's 300 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Symbol
     - Value
     - Source
   * - ``MDIO`` setup to the rising edge of ``MDC`` at the PHY
     - ``mdio_setup``
     - 256 ns
     -
   * - ``MDIO`` hold after that edge
     - ``mdio_hold``
     - 256 ns
     -
   * - Setup and hold that the PHY needs
     - ``mdio_required``
     - 10 ns
     - IEEE 802.3 clause 22
   * - PHY read data after the rising edge of ``MDC``
     - ``mdio_read_delay``
     - 300 ns
     - IEEE 802.3 clause 22
   * - Read data settled before the first synchronizer flop takes it
     - ``mdio_read_margin``
     - 180 ns
     -

Pad, buffer and board delays are a few nanoseconds and are left out of
these margins.

A request written while a frame is in progress is not carried out and is
not queued. The register write itself is answered normally, the frame in
progress goes on unchanged, the rejected flag of ``MDIO_STATUS`` is set and
``MDIO_REJECTS`` counts it. Read data changes only when a read frame ends,
all 16 bits at once, so ``MDIO_STATUS`` never shows a mix of two reads. A
read whose second turnaround bit is 1 (no PHY answered) sets the
no-response flag and returns the bits as sampled, 0xFFFF on an idle
pulled-up line. A ``clk_sys`` reset ends a frame at once, with ``MDC`` low
and ``MDIO`` released.

Status inputs
~~~~~~~~~~~~~

``cleaner_lock`` and ``cleaner_holdover`` (LVCMOS33, bank 1) change at any
time and have no clock. Each goes through two ``clk_sys`` flops in
``hub_regs`` and in ``clock_registers``, so they are budgeted by width and
latency alone. ``phy_int_n`` is not used by the design and has no row.

.. list-table::
   :header-rows: 1

   * - Item
     - Symbol
     - Value
     - Source
   * - Shortest level that is always seen (two ``clk_sys`` periods)
     - ``status_width``
     - 32 ns
     -
   * - Longest time from the pin to the register bit (three ``clk_sys``
       periods)
     - ``status_latency``
     - 48 ns
     -

A loss of lock shorter than 32 ns may be missed by ``CLEANER_LOCK_LOSSES``.
The cleaner's own status outputs hold a level far longer (assumed).
