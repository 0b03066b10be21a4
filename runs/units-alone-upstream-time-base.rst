Time base and upstream units alone
==================================

``time_base``, ``upstream_receiver`` and ``upstream_crate_side`` run on
``clk_link`` and must each reach 166.7 MHz alone, a third above the clock,
hold included, on the committed seed. These runs are on the working tree
on top of ``a84859d``::

   make ooc UNIT=time_base
   make ooc UNIT=upstream_receiver
   make ooc UNIT=upstream_crate_side
   make ooc UNIT=upstream_crate_side SEED=7 BUILD=<folder>

Seed 1 comes from ``flow/seed.txt``. Hold was checked by ``check_hold.py``
on every routed SDF, and it passed on every run below with a worst slack of
0.359 ns.

The crate side did not pack on ``a84859d``, because its ``ODDRX2F`` drove a
port that is no pad out of context. The gearbox now sits in
``upstream_port`` beside the port's other I/O primitives, and the crate
side hands it four line bits per tick. The first crate-side figure below is
that move alone.

Time base
---------

The worst path ran from a trigger queue's full flag through the write
pointer's increment and the fill-level subtraction back to the flag::

   posedge clk_link -> posedge clk_link: 6.34 ns (2.27 logic, 4.07 routing, 17 steps)
     from scheduler.table_queue.full at (49, 39)
     hop 1.36 ns (44, 36) -> (51, 40) table_valid -> ...able_queue.write_next$CCU2_COMB0

The flag is now registered from the four outcomes of the tick (push or not,
slot end or not), each compared from the pointers alone, and the increment
only feeds the pointer. Yosys ``equiv_make`` and ``equiv_induct`` proved the
new queue equal to the old one, and the same proof failed on a copy with
one outcome swapped. The proof was run by hand and is not part of CI.

With the flag registered, seed 1 reached 180.25 MHz, but seed 7 only
167.42 MHz with 0.027 ns to spare, on the epoch origin and align period
compares, which formed the epoch length less one and the align period
less one in the compare. Both are now registers, loaded beside the length
and the period.

Receive side
------------

Two restoring steps per tick put two 17-bit subtractions in series in the
window dividers (6.21 ns). A radix-4 step now tries one, two and three
times the divisor side by side, three times being formed at the frame
start. A Yosys SAT proof, run by hand, showed that the step gives the
remainder of the two restoring steps whenever the remainder is below the
divisor, which holds from the start, and for a divisor of 0. The next path was ``E - 1``
formed in the window compare, which is now taken with the divisors. The
slip mux selects by ``S`` directly, without the subtraction in its index.
One adder now counts the slot on and forms both renumberings, which removed
two 40-bit carry chains.

Crate side
----------

The decision ran through the ring lookup and the rule priority into the
enable and resets of the transmitter's 104-bit frame register, 26 tiles
away::

   posedge clk_link -> posedge clk_link: 7.14 ns (1.94 logic, 5.19 routing, 17 steps)
     from result_due at (54, 44)
     to   transmitter.frame at (75, 39), span 26 tiles

Behind it came the transmitter's CRC byte pick, the epoch key check into
the epoch registers, the return-delay compare into the counters and the
largest arrival offset. The decided frame is now registered in every tick
and loaded a tick after the decision, with the align rules as one bit
beside it. The ring entry of frame ``n`` is read a tick ahead. The frame's
type, slot number and key check are decoded as it is taken, the
return-delay compare is registered from next values without a carry chain,
the epoch position steps a tick after the decision, the CRC byte is picked
a tick ahead and the register offset crosses decoded. The design document
gives the reasons each is exact. The last changes moved the worst path
from seed to seed without a common cause. On the final tree it is the
return-delay compare on seed 1 and the epoch state's set and reset of
``epoch_started`` on seed 7::

   clk_link at 6.000 ns: 3122 endpoints, 3 with negative slack, worst -0.657 ns
           1    -0.657  numbered -> epoch_started (LSR)

Results
-------

.. list-table:: ``clk_link`` Fmax in MHz (target 166.7)
   :header-rows: 1

   * - Unit
     - Seed
     - ``a84859d``
     - Working tree
   * - ``time_base``
     - 1
     - 157.83
     - 177.02
   * - ``time_base``
     - 7
     - 173.37 (``aaa2d7c``)
     - 177.53
   * - ``time_base``
     - 19
     - not run
     - 189.36
   * - ``upstream_receiver``
     - 1
     - 161.13
     - 183.22
   * - ``upstream_receiver``
     - 7
     - not run
     - 190.95
   * - ``upstream_crate_side``
     - 1
     - 140.15 (gearbox moved)
     - 163.05
   * - ``upstream_crate_side``
     - 7
     - not run
     - 150.22
   * - ``upstream_crate_side``
     - 19
     - not run
     - 175.90

The crate side reached 170.82 MHz on seed 1 at an intermediate step (ring
read ahead and decoded register offset, before the epoch and align-bit
changes), but 133.21 and 155.74 MHz on seeds 7 and 19 there. On the final
tree it misses on seeds 1 and 7 by 0.13 and 0.66 ns, on three endpoints
each, and passes on seed 19, so it is not closed.

``make synth packcheck`` on the final tree gives 54,403 LUT4 equivalents
(65.0 %) and 59,168 logic cells after packing (70 %), against 54,312 and
59,065 on ``aaa2d7c``. The upstream port holds 5,693 of them there.

Every change was checked by ``sim/unit/equivalence/run.sh``, which
compares the three units tick by tick with ``a84859d`` on their unit
benches, and by the unit tests of the sequencer, the top-level unit set
and both upstream sides. The CI suite passed 23 of 23 cases, and the
four-state run passed after the transmitter's align frame was moved from
a continuous assignment into an ``always_comb`` block, which Icarus needs
for the assignment pattern. The complete design was not placed and routed
with these changes.
