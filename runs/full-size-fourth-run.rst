Fourth full-size run
====================

``make -k full`` on commit ``b8d4f81``, the commit that the clean-clone CI
run passed. Against ``7efb3a0`` (Third full-size run) it keeps the eye
tracker's next scan index in a register of its own. The hold results now
follow each run's status file, and no seed was placed twice.

.. list-table:: Routed results
   :header-rows: 1

   * - Check (target)
     - Seed 1
     - Seed 7
     - Seed 19
     - Seed 42
   * - ``clk_link``, MHz (125)
     - 87.50
     - 104.06
     - 94.49
     - 92.89
   * - ``clk_sys``, MHz (62.5)
     - 70.16
     - 64.23
     - 58.90
     - 67.11
   * - ``rgmii_rxc``, MHz (125)
     - 162.87
     - 162.13
     - 153.56
     - 162.05
   * - Hold (``check_hold.py``)
     - PASS
     - PASS
     - PASS
     - PASS
   * - Same seed on ``7efb3a0``, ``clk_link`` / ``clk_sys``
     - 106.15 / 61.90
     - 99.08 / 73.67
     - 92.45 / 73.13
     - 103.80 / 70.40

The one-register change moved no figure outside the spread that the seeds
already show. Seed 1 fell from 106.15 to 87.50 MHz on ``clk_link`` while
seed 7 rose from 99.08 to 104.06 MHz, so a single seed says little about a
change of this size, and we judge changes on all four.

Hold passes on all four seeds (84,597 endpoints, worst slack 0.317 ns on
seed 7). ``ecppack`` packed seed 1. Utilization after packing: 52,958 LUT
sites (63 %), 42,486 flops (50 %), 581 distributed-RAM cells, 11 block RAMs.

The crossing check fails on one endpoint of seed 1:

::

   clk_link -> clk_sys: FAIL, 1182 endpoints, worst setup slack -0.565 ns
     (registers.g_status[7].crossing.stage_data_TRELLIS_FF_Q_16
      -> registers.g_status[7].crossing.data_sys_TRELLIS_FF_Q_26/M)

Nothing tells the placer that a ``link_to_sys`` stage flop and its
``clk_sys`` capture flop must sit together, so every crossing depends on
the placement. On ``7efb3a0`` seed 1 the same check passed with 0.761 ns to
spare. Keeping each pair in one place needs a placement constraint, which
this nextpnr does not take from the design, or a wider window.

Worst paths of seed 1:

::

   clk_link: 11.43 ns (1.66 logic, 9.77 routing)
     from g_crate[2].port.core.transmitter.next_slot at (54, 74)
     to   g_crate[2].port.core.transmitter.in_pair at (47, 75)
     hop 4.38 ns next_slot -> pair_active
   clk_sys: 14.25 ns (3.19 logic, 11.07 routing)
     from merge.result_epoch_a[1] at (78, 29)
     to   merge.g_reorder[4].reorder.valid at (80, 61)
