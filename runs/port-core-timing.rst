Port core timing out of context
===============================

``link_port_core`` alone has to reach 166.7 MHz, a third above
``clk_link``, with hold included. On ``1c88158`` it missed on every seed we
tried. The worst path ran from the eye tracker's scan index through the
scan map's LUT RAM read to the enables of the run registers. Behind it came
the receive decoder, the transmit byte pick and encoder, and the tracker's
centre update, all between 6.0 and 6.9 ns. The changes below clear every
path over 6.0 ns on three seeds. None of them changes what the port does at
its pins or registers, which ``make -C sim/unit/crate_port equivalence``
checks tick by tick against ``1c88158``.

Each run was started from the checkout with three seeds side by side::

   make ooc UNIT=link_port_core SEED=1 BUILD=build/<run>/s1
   make ooc UNIT=link_port_core SEED=7 BUILD=build/<run>/s7
   make ooc UNIT=link_port_core SEED=19 BUILD=build/<run>/s19

Results
-------

.. list-table:: ``clk_link`` Fmax in MHz (target 166.7), hold by ``check_hold.py``
   :header-rows: 1

   * - Run
     - Seed 1
     - Seed 7
     - Seed 19
     - Hold
   * - ``1c88158``
     - 152.51
     - 157.43
     - 145.67
     - PASS on all three, worst slack 0.359 ns
   * - Scan map read ahead, centre steps, one-hot byte pick, pair countdown
     - 156.15
     - 154.13
     - 161.86
     - PASS on all three
   * - Decoder tables, encoder split, early byte pick, flops removed
     - 157.88
     - 162.39
     - 158.78
     - PASS on all three
   * - Analysis registers cleared through the scan
     - 171.23
     - 179.73
     - 169.72
     - PASS on all three
   * - Transmit tick table
     - 179.21
     - 173.40
     - 177.90
     - PASS on all three
   * - Decision strobe registered (final)
     - 173.70
     - 171.73
     - 170.50
     - PASS on all three, 4,251 endpoints, worst slack 0.359 ns

On the final design seed 42 reaches 174.67 MHz, hold passing with the
same worst slack, and its worst path is the receiver path below (5.73 ns).

The last change moved the figures by less than the seeds spread them. We
kept it because it takes a compare out of a net that enables all 104 bits
of the frame register, which matters more in the full hub than alone.

.. list-table:: Cells after synthesis
   :header-rows: 1

   * - Unit
     - Flops
     - LUT4
     - CCU2C
     - DPR16X4
   * - ``link_port_core`` on ``1c88158``
     - 2,764
     - 2,417
     - 483
     - 40
   * - ``link_port_core``, final
     - 2,237
     - 2,390
     - 460
     - 32
   * - ``crate_port`` on ``1c88158``
     - 3,237
     - 2,571
     - 474
     - 40
   * - ``crate_port``, final
     - 2,744
     - 2,549
     - 460
     - 32

The ``crate_port`` figures come from ``flow/synth.tcl`` with ``TOP=crate_port``
and the same options as ``make ooc``. The port cannot be placed alone,
because its ``DELAYF`` and gearboxes need pads.

Worst paths before
------------------

::

   seed 1:  6.56 ns (1.84 logic, 4.72 routing), tracker.scan_index -> tracker.run_end[0]
   seed 7:  6.35 ns (1.84 logic, 4.52 routing), tracker.scan_index -> tracker.run_end[2]
   seed 19: 6.87 ns (2.12 logic, 4.74 routing), receiver.symbol_code -> receiver.symbol_class

The paths over 6.0 ns on ``1c88158`` and their causes:

.. list-table::
   :header-rows: 1

   * - Path
     - Delay
     - Cause and fix
   * - Scan index to the run registers' enables
     - 6.1 to 6.56 ns
     - The analysis read two taps of the scan map (LUT RAM) and decided
       from them in the same tick. The map is now read two taps ahead into
       registers, with taps 0 and 1 caught while they are written, so that
       the analysis starts from flops. The map also needs one read port
       instead of two
   * - Code group to decoder class
     - 6.2 to 6.87 ns
     - ``$countones`` became adders, and the case tables with a default of
       0 were turned into sync resets of the class register with a deep
       reset cone. Both halves of the code group are now looked up in
       constant tables
   * - Symbol index to the encoder
     - 6.0 to 6.37 ns
     - The byte was chosen by a 128-bit shifter and encoded in the next
       tick. The byte is now chosen a tick early through a one-hot AND-OR,
       and the parts of the code that do not depend on running disparity
       are prepared a tick before the two encodings
   * - Eye centre to itself
     - 6.04 to 6.16 ns
     - The probe result stepped the centre with an increment, a decrement
       and two range compares in front of the priority mux. These are now
       registered. The unit testbench counts probe results in the tick after
       a centre move, which would use a stale step, and fails on any
   * - Tap to the analysis start flags
     - 6.04 to 6.06 ns
     - The last tap's compare sat in front of the analysis registers' reset.
       They are now cleared all through the scan, and in the next run this
       showed up at 6.16 to 6.33 ns on ``good_width`` before that change

Worst paths after
-----------------

::

   seed 1:  5.76 ns (1.66 logic, 4.10 routing), receiver.group_tick -> receiver.symbol_class
   seed 7:  5.82 ns (1.66 logic, 4.17 routing), receiver.group_tick -> receiver.symbol_class
   seed 19: 5.87 ns (1.66 logic, 4.21 routing), receiver.locked -> state

The receiver path starts at the symbol split and not at the code register,
because Yosys turns the decoder tables into ROMs (``memory_bmux2rom``),
merges the class register into the ROM read port (``memory_dff``) and maps
the ROM back to logic with the register on the address side. The second
path is the training state machine's next state. Both are below 6.0 ns on
every seed.

Transmit slot logic and flops
-----------------------------

The last full-size run had its worst ``clk_link`` path inside a crate port,
from ``next_slot`` to ``in_pair`` (11.43 ns, 9.77 ns of it routing). That
compare is gone. The align pair for a return-delay change is now counted in
slot decisions, and the return-delay target is taken from the slot count
directly, so ``next_slot`` drives fewer loads. The transmit tick arithmetic
is one table of the slot tick, and the decision strobe is a flop.

Flops were removed where the behaviour stays the same: the 212-flop status
copy (the report now picks its word from the live counters a tick early),
the core's result hold and output registers (the receiver holds the frame
for a whole slot), the transmitter's merged-frame hold (the port's boundary
register loads only with the strobe), the frame start tick carried down
the decoder (taken from the tick count instead) and the 32 flops of the
align pair.

What was checked and what was not
---------------------------------

``make -C sim/unit/crate_port equivalence`` compared the final port with
``1c88158`` over 440,000 ticks in the drifting, drift-down, broken-cable
and extra-result cases, with no mismatch in the transmit words, delay-line
controls, results or report words. With the type-byte bypass of the
transmitter removed it reported a mismatch at tick 41. The testbench's
centre check, with its reference moved by one tap, flagged 113 probe
results, and its event check failed the broken-cable case with the ``down``
event held low. The top-level CI suite passed 11 of 11 runs, ``make unit``
and ``make lint`` passed, the four-state run passed, and the planted fault
in ``crate_port`` (row 1 of the planted-fault table, whose line moved) was
still caught. A one-off exhaustive comparison, not kept in the repository,
of ``encode`` and ``decode`` against ``1c88158`` covered all 512 inputs and
1,024 code groups with both disparities and found no difference.

A first attempt at the encoder replaced its ``$countones`` with weight
tables. That made it one LUT level deeper (six against five for the
original), so the encoder keeps ``$countones`` and only the decoder uses
tables.

The effect on the full hub is not checked: no full-size place and route was
run for this change. The equivalence check relies on the slot tick and tick
count advancing by one every tick, as the time base guarantees. It does not
cover the port's own boundary registers, which the top-level suite checks.
