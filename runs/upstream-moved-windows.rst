Upstream receiver: moved parent windows
========================================

A parent places each hub align window at the first pair of slots from a
period boundary on that holds no merged slot (``n + 5``, ``n + 6``). The
receive side used only windows that sat on their boundary. When ``E``
divides ``ALIGN_PERIOD`` every boundary has the same
``r = (b - O - 5) mod E``, and at ``E = 4`` with ``ALIGN_PERIOD = 16``
that is ``r = 3`` on every boundary, so a child hub never probed and could
not follow a drifting cable. At ``E = 5`` it used two windows in five.

The receive side now takes slot ``s`` as a window when ``s mod P`` is 1
to 3, ``(s - O - 5) mod E = 2`` and ``s - 7`` is a result frame of the
current numbering, beside the boundary windows as before. The first clear
pair after a blocked boundary is always at ``r = 2``, ``(2 - r) mod E``
slots on. The new terms sit in ``window_ok`` before the ``window_ready``
flop, so the late flag still meets the other terms only in ``late_gate``.
A throwaway testbench on ``time_base`` at ``E`` = 4 to 7 and
``ALIGN_PERIOD = 16`` found the prediction equal to the placed windows
for 91 windows each, and a script compared it with the placement rule for
``E`` of 4 to 13, periods of 9 to 44 and three origins with no
difference. ``formal_receiver.sh`` with the base at the commit before this
change proves the receiver equal once the moved term is tied to 0 (3,048
cells) and fails without that.

Unit testbench
--------------

``sim/unit/upstream/run.sh`` passes every run. Its parent now follows the
release-2 rule and checks that every window it sends while we are up is
used.

.. list-table::
   :header-rows: 1

   * - Run (``ALIGN_PERIOD = 16``)
     - Windows used
     - Eye changes
     - Frame errors
   * - ``E = 4``, no drift
     - 29 of 29
     - 0
     - 0
   * - ``E = 4``, later by 0.03 ps per tick
     - 293 of 293
     - 3 (slip 32 to 29)
     - 0
   * - ``E = 4``, earlier by 0.03 ps per tick
     - 357 of 357
     - 3 (slip 32 to 35)
     - 0
   * - ``E = 5``, the same three
     - all
     - 0, 3, 3
     - 0
   * - ``E = 5``, later, receiver that skips moved windows
     - 101 of 251
     - 0, 4 retrains
     - 40

Out of context
--------------

``make ooc UNIT=upstream_receiver`` at 166.7 MHz, one run at a time.

.. list-table::
   :header-rows: 1

   * - Seed
     - Before (``227419a``)
     - After
   * - 1
     - 187.23 MHz, divider carry chain
     - 162.34 MHz, fails, ``tracker.centre`` through ``centre_high`` and
       the early terms into ``change_up``
   * - 7
     - 163.85 MHz, fails, ``frame_start`` into the divider's enables
     - 181.19 MHz, ``tracker.centre`` into ``change_up``

Hold passed on all four (worst 0.059 ns). Each version misses 166.7 MHz on
one seed, neither on a path through the new terms, and the design grew by
8 LUTs and one flop. Not run: the full design through place and route, and
further seeds.

Open
----

The prediction uses the origin and epoch length in force at the receive
side. After the parent takes a new origin, a boundary that the receive
side works out before key 0x01 arrives is predicted from the old
numbering. In the unit testbench (origin change in slot 520, next boundary
528) the key 4 or 6 slots after the change is in time, 8 slots leaves the
window at 528 unused, and 12 slots also makes the receive side probe the
parent's ping and idle frames in 531 and 532. Runs that take the slip to
28 or 36 fail the sample-tag check (the known issue on the tracker's
sample lag), so the drift runs stop at three eye changes.
