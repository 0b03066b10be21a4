Align request from the type symbol
==================================

A hub below a parent must answer the parent's align request on frame ``n``
with an align frame in its own frame ``n``, which it decides 24 to 27 bits
before the frame starts, ``T_TA + R`` bits after the parent's frame ``n``
reached its pin. Up to release 2.0 the crate side of the upstream port
learnt the request only three ticks after the receive side had delivered
the whole frame, 84 to 86 bits after its last bit. In ``two_hubs_drift``
requests were known down to ``R`` = 175 and lost from 174, and a 100 ns
parent cable trains an ``R`` of 178 or more, so the longest cable that the
specification supports kept 3 bits of margin. The status frame (0x44)
where an align frame was requested in ``two_hubs_drift`` seed 141 of
release 1.0 fits this deadline, but that run was not traced.

The receive side now hands over each frame's type byte as soon as the
comma and the type symbol have decoded cleanly, 144 bits (36 ticks) ahead
of the frame (``rx_type_valid``, ``rx_type_align``, ``rx_type_time``). The
crate side takes the type symbol's start time against the arrival counter,
matches it to the counter's frame or the next one, and writes the request
into that frame's ring entry. The arrival counter now clears the entry two
ahead of itself, and the decision reads an entry when its frame is at most
one ahead of the counter. The whole frame still writes its own request
over the early one. The request counts from four ticks after the type
byte's hand-over.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``38dd5ff``)
     - ``c84a1b7``
   * - Request known after the parent frame's last bit at the pin
     - 84 to 86 bits, plus three ticks
     - 78.5 to 82.5 bits after the type symbol's last bit, 140 bits
       earlier in the frame, plus four ticks
   * - Smallest ``R`` with every request honoured
     - 175 (``two_hubs_drift``)
     - 36 to 40 by arrival phase (``sim/unit/upstream_tx``, ``receive_lag``
       runs with the receive side's lag)
   * - Margin at a 100 ns parent cable (``R`` of 178)
     - 3 bits
     - 138 bits
   * - ``two_hubs_long_cable`` through ``+margin_probe_ps`` at 110 and
       150 ns (outside the specification)
     - 49 and 58 requests missed in the two legs
     - none missed (on ``4ddde93``, ``runs/two-hubs-long-cable.rst``)

The first form compared the start time with the grid and with the grid
one frame on in one tick, two carry chains in series before the ring
index, and ``upstream_crate_side`` alone (``make ooc``) reached 148.65
and 148.72 MHz on seeds 1 and 7 against its 166.7 MHz target. With the
second compare as a range test on the one difference it reached 157.46
and 147.78 MHz. With the difference registered and the match a tick
later, it reached 177.30 and 170.65 MHz. The receive side alone reached 178.16
MHz (seed 1, ``4ddde93``, the same receive-side sources as ``c84a1b7``)
and ``link_port_core``, whose receiver gained unused outputs, 181.36 MHz
(seed 1, ``c84a1b7``).

Checks run on ``c84a1b7``: both upstream unit sets pass, with the type
hand-over checked on every accepted frame and the plants ``type_bit``,
``type_late``, ``early_entry`` and ``early_off`` caught by their own
messages. ``formal_receiver.sh --without-moved`` proves the receiver,
with the three new outputs taken out, equal to ``c5915ef`` (3,048 cells),
and ``--plant`` fails. The lockstep crate runs of
``sim/unit/equivalence/run.sh`` now differ from release 1.3 on
``line_word``, and show no mismatch when the bench hands over no type
byte, so they are listed in ``tests/known_failures.txt`` with that reason.
