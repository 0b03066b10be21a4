Frame history capture out of context
====================================

We placed and routed ``history_capture`` alone, a third above ``clk_sys``,
before tying it into the hub, because it adds a 16-way pick and 48 block
RAMs to the busiest ``clk_sys`` region.

::

   make ooc UNIT=history_capture

The target is 83.3 MHz with seed 1, and hold is checked on the routed SDF
as for the other units.

Cause and fix
-------------

The first version missed its target at 77.10 MHz. The critical path ran
from the merged frames' pending bits through the pick, the drop test and
the five-bit drop sum into the saturating ``HIST_DROPS`` adder::

   Info: Max frequency for clock 'clk_sys': 77.10 MHz (FAIL at 83.30 MHz)
   Info:   clk-to-q  0.40  0.40 Source merged_pending_TRELLIS_FF_Q_5.Q
   ...
   Info:      setup  0.00  12.97 Source drop_count_TRELLIS_FF_Q_2.DI

The drop sum now passes a register before it reaches the counter. A count
one cycle late changes none of the counter rules. The same run showed that
Yosys had put a collision bypass on the entry RAM, a registered copy of the
write data and a multiplexer on every read bit, because the RAM's read and
write ports share a clock. The load never uses a read that meets a write
(it checks afterwards that the entry is still held), so the RAM now carries
``no_rw_check`` and the bypass is gone.

.. list-table::
   :header-rows: 1

   * - Version
     - ``clk_sys`` Fmax
     - LUT4
     - CCU2C
     - Flops
     - DP16KD
     - Hold
   * - First
     - 77.10 MHz, fail
     - 2,471
     - 123
     - 2,842
     - 48
     - pass, worst 0.359 ns
   * - Drop sum registered, no bypass
     - 94.05 MHz, pass
     - 2,343
     - 123
     - 2,544
     - 48
     - pass, 4,815 endpoints, worst 0.359 ns

The cell counts come from ``synth_ecp5 -nowidelut`` of the unit alone.
``mdio_master`` alone takes 126 LUT4, 18 CCU2C and 240 flops and was not
placed out of context.

Not checked
-----------

Only seed 1 was run. The counter clear was afterwards made to empty the
registered drop sum as well, so that a clear wins over a drop in its own
cycle. That version synthesizes to 2,347 LUT4 and was not placed again. The unit's place in the full design, where
``clk_sys`` already misses on one of four seeds, has not been routed.
