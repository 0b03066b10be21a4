Time base with align period changes out of context
==================================================

These runs placed and routed ``time_base`` alone after the change that
puts every align period boundary on a multiple of ``ALIGN_PERIOD``, also
after a write. The new logic is a restoring division of the planned slot
number by the new period, one bit per tick, and a load of the align
position at a slot boundary. The runs used the working tree on top of
``53e07e1``, seed 1 unless stated, target 166.7 MHz::

   make ooc UNIT=time_base

Cause and fix
-------------

The unchanged time base met its target at 179.60 MHz. With the division
added, the first two runs missed at 157.01 and 163.48 MHz. In both the
critical path lay in the trigger scheduler, not in the new logic. It ran
from the scheduler's pick through the table queue's pop, the read index
adder and the compare that decides whether the next head is visible::

   Info:      logic  0.35  3.90 Source scheduler.table_queue.read_next_CCU2C_S1_1$CCU2_COMB0.FCO
   Info:      logic  0.18  6.25 Source scheduler.table_queue.head_visible_TRELLIS_FF_Q_DI_LUT4_Z.F
   Info: 1.76 ns logic, 4.61 ns routing

The new logic (237 LUT4 equivalents) changed the placement, and this path
then carried most of its delay in routing. The queue now compares both outcomes (read
index and read index plus one against the visible mark) before the pop is
known, and the pop only selects between them. The queue's behaviour is
unchanged. The worst paths then became the queue's full flag on seed 1
and the slot-end fan-out to the epoch counters on seed 7, both older
logic::

   Info: Max frequency for clock 'clk_link': 175.10 MHz (PASS at 166.70 MHz)
   clk_link                                    175.10   166.70     0.288 PASS
   hold: check_hold.py on build/ooc/time_base/hub_top.sdf: PASS, 3317 endpoints, 0 violations, worst slack 0.359 ns

Results
-------

.. list-table:: ``time_base``, ``clk_link``
   :header-rows: 1

   * - Design
     - Seed
     - Fmax (MHz)
     - Worst path
   * - Before the change
     - 1
     - 179.60
     - Met
   * - Division and load
     - 1
     - 157.01
     - Table queue pop, read adder, head visible
   * - Load cancelled by a write in the same cycle
     - 1
     - 163.48
     - Same path
   * - Head visible compared before the pop
     - 1
     - 175.10
     - Met, slack 0.288 ns, queue full flag
   * - Head visible compared before the pop
     - 7
     - 170.04
     - Met, slack 0.118 ns, slot end to the epoch counters

The time base with the scheduler now takes 834 ``LUT4``, 386 ``CCU2C``,
1,485 flops and 48 ``TRELLIS_DPR16X4``, against 667, 351, 1,404 and 48
before. Hold passed on both seeds on our own SDF reading.

The margin is small on seed 7, and the 16 MHz spread between the first
two runs comes from placement alone, so a later change anywhere in the
unit can put it below target again. Seeds 19 and 42 were not run, and the
unchanged time base was run on seed 1 only.
