Review rows F4, F5 and F11 against the RTL
==========================================

The cases written for design review rows F3, F4, F5 and F11 failed on the
RTL of ``747add4`` and were listed. These runs used the working tree on top
of ``747add4`` after the three fixes below.

Cause and fix
-------------

F4. The reorder bank moved only the late bound in the release cycle, while
the far end of its window stayed 7 ahead of the old next epoch. A result
for ``e + 8`` beside the release of ``e`` was therefore counted early, and
a second copy was accepted later. Both ends of the window now move in the
release cycle, and an entry that the release empties in that cycle counts
as free. The release still reads the entry as it was (F3), and the write
wins over the clear. The random unit test's model had the old reading
built in, so it now takes the whole window as moved.

F5. Register writes and the release strobe each pass an input register, but
the swap ended the pending commit at the end of the engine's release stage.
A ``SUB_COMMIT`` written in the swap cycle at the ports arrived a cycle
later, found the commit no longer pending and armed it again, so the next
release swapped back. The swap is now applied a cycle after the release
stage.

F11. ``next_slot_time`` was formed as 160 times the next slot number, which
stops being hub time after the 40-bit slot number wraps. Sync frames sent
after the wrap were 2^40 slots short::

   slot_wrap  FAIL  ERROR crate 4: sync time is 105553116266512 bits after its slot, cable is 31445 ps (16 bits)

The next slot's start is now taken from the tick counter
(``tick + 40 - slot_tick``), and the specification keeps hub time as the
authority, with slot numbers modulo 2^40.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ``747add4``
     - After
   * - ``release_cases.sh``: ``e_plus_8``, ``commit_1``
     - Fail, listed
     - Pass, with ``commit_0``, ``commit_2`` and three plants
   * - ``merge_engine_tb`` seeds 1 to 8, 600 epochs
     - Pass (old reading in the model)
     - Pass, 599 frames and 3 swaps on each
   * - CI suite, ``--jobs 3``
     - Does not build. With the build fixed, ``slot_wrap`` fails on that
       commit's ``time_base``
     - 28 runs pass
   * - ``make ooc UNIT=time_base``, seed 1, 166.7 MHz
     - 177.02 MHz
     - 182.32 MHz, hold met (0.059 ns)
   * - ``make ooc UNIT=merge_engine``, seed 1, 83.3 MHz
     - 120.95 MHz
     - 115.54 MHz, hold met (0.059 ns)

The figures for ``747add4`` came from the same commands with ``RTL`` and
``BUILD`` pointed at a copy of ``rtl/`` holding that commit's
``time_base``, ``merge_engine`` and ``merge_reorder``. The worst
``time_base`` path after the change lies in the trigger queue's
write index, not in the new adder::

   Info:   clk-to-q  0.40  0.40 Source scheduler.table_queue.write_index_TRELLIS_FF_Q_4.Q
   Info: Max frequency for clock 'clk_link': 182.32 MHz (PASS at 166.70 MHz)

The worst ``merge_engine`` path now runs from ``release_a`` through the
test for an entry emptied in the release cycle into a reorder bank's valid
bits, with 3.35 ns of slack::

   Info:   clk-to-q  0.40  0.40 Source release_a_TRELLIS_FF_Q.Q
   Info: Max frequency for clock 'clk_sys': 115.54 MHz (PASS at 83.30 MHz)

The top-level testbench of ``747add4`` did not build, because two calls
of ``check_epoch_config`` in ``tb_reference_pkg`` lacked the frame's
timestamp. They now pass it, which changes no expectation.

``sim/unit/sequencer/run.sh``, ``sim/unit/top/run.sh``, ``make lint``, the
merge engine's ``mux_proof`` and ``xcheck`` pass. The equivalence run of
``time_base`` against ``a84859d`` shows one mismatch, at the first tick
after power-up while ``rst_link`` is asserted, and is listed. Only seed 1
was placed, and ``make full`` was not run.
