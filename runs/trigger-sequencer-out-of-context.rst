Trigger sequencer out of context
================================

These runs placed and routed ``time_base`` and ``trigger_sequencer`` alone
with ``make ooc UNIT=time_base`` (target 166.7 MHz, a third above
``clk_link``) and ``make ooc UNIT=trigger_sequencer`` (target 83.3 MHz),
seed 1, on the sequencer's working tree on top of ``1c88158``. They
decided how the send scheduler compares fire times and how the tables are
written into block RAM.

Send scheduler
--------------

The first scheduler dropped a late head in the cycle in which it saw it.
The path ran from a queue's read index through its distributed RAM and a
48-bit subtraction back to the read index, and ``time_base`` reached only
130.34 MHz, against 180.9 MHz for ``7efb3a0`` in the README. We moved
every decision one register earlier, one step per run, as each report
showed the next path::

   Info: 1.48 ns logic, 5.12 ns routing
   Sink scheduler.register_queue.read_index_TRELLIS_FF_Q_DI_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI

The late flags and the order of the two heads are now registered, so a
queue drops a head at most every second tick, 13 in a slot. The phase
strobes, the pick with the slot's freedom, the full flag and the visible
flag of each queue are decoded a cycle ahead. The last path was the time
base's own origin compare, an addition and a 40-bit compare in one cycle,
which now uses the slot sum that is already registered beside it.

.. list-table:: ``time_base``, ``clk_link``
   :header-rows: 1

   * - Step
     - Fmax (MHz)
     - Worst path
   * - Head dropped in the cycle it is seen
     - 130.34
     - Read index, RAM, 48-bit compare, pop
   * - Late flags registered
     - 136.69
     - Slot tick decode, drop, miss count
   * - Phase strobes registered
     - 151.86
     - Full flag, overflow, miss time
   * - Full flag registered
     - 151.58
     - Merged slot flag, pick, pop
   * - Pick registered
     - 157.41
     - Visible compare, pick, pop
   * - Visible flag registered
     - 162.87
     - Origin compare in the time base
   * - Origin compare from the registered sum
     - 173.31
     - Met, slack 0.229 ns

The final run reports::

   clk_link                                    173.31   166.70     0.229 PASS
   hold: check_hold.py on build/ooc/time_base/hub_top.sdf: PASS, 3009 endpoints, 0 violations, worst slack 0.359 ns

``time_base`` with the scheduler takes 1,515 LUT4 equivalents, 1,255
flops and 48 ``TRELLIS_DPR16X4`` (the two queues).

Table RAM
---------

Written as one array with a read and write port for the host and a read
port for the walk, the tables came out as 16 ``DP16KD``. Yosys kept the
host's read-before-write order and the walk's view of a host write, which
the block RAM cannot give in one true dual-port cell, so it built two
copies with bypass logic. Neither order is ever used: the host discards
its read in a write cycle, and the walk reads only the active bank while
the host writes only the shadow bank. With ``no_rw_check`` on the array
the tables take 8 ``DP16KD``.

.. list-table:: ``trigger_sequencer``, ``clk_sys``
   :header-rows: 1

   * - Version
     - DP16KD
     - LUT4 equivalents
     - Fmax (MHz)
   * - Without ``no_rw_check``
     - 16
     - 1,342
     - 99.97
   * - With ``no_rw_check``
     - 8
     - 1,124
     - 96.73

Both meet 83.3 MHz, and hold passes (1,076 endpoints, worst slack
0.469 ns on the final run).

Not checked
-----------

The out-of-context runs say nothing about the paths between the
sequencer, the time base and the crossings in the full design, and the
``DP16KD`` true dual-port mode at 2048 by 9 is simulated only through the
RTL, not through the block RAM model.
