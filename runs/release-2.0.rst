Release 2.0
===========

Release 2.0 adds the second result group to the image of release 1.3 and
closes it again. Its RTL is that of ``32bd4ee``. The full-size run was
made from a clean clone of ``d075010`` with an empty build folder
(``make -k full``, four seeds side by side); ``32bd4ee`` changes only
testbenches, test cases and documents after it (``git diff d075010 32bd4ee
-- rtl constraints flow Makefile`` is empty). The simulations, coverage,
smoke, four-state and planted-fault runs below come from a clean clone of
``32bd4ee``.

``clk_link`` is met on the committed seed and on seeds 19 and 42 and
misses by 0.026 ns on seed 7. Every other clock, hold, the crossing check
and the RGMII budget pass on all four seeds, and ``ecppack`` packed seed 1.

Full size
---------

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_link`` (125 MHz)
     - ``clk_sys`` (62.5)
     - ``rgmii_rxc`` (125)
     - ``clk_parent``
     - Hold, worst slack less 0.3 ns of assumed skew
     - Crossing check
     - RGMII budget
     - Routing
   * - 1 (committed)
     - 131.65, met (0.404 ns)
     - 71.71
     - 171.38
     - 678.89
     - 0.059 ns
     - Pass
     - Pass
     - 35 min
   * - 7
     - 124.60, -0.026 ns
     - 74.63
     - 164.26
     - 597.37
     - 0.059 ns
     - Pass
     - Pass
     - 29 min
   * - 19
     - 128.06, met (0.191 ns)
     - 69.47
     - 171.73
     - 643.09
     - 0.059 ns
     - Pass
     - Pass
     - 27 min
   * - 42
     - 128.70, met (0.230 ns)
     - 69.32
     - 161.52
     - 639.80
     - 0.059 ns
     - Pass
     - Pass
     - 32 min

The design uses 61,593 ``TRELLIS_COMB`` (73 %), 49,232 flops and 70 block
RAMs. The crossing check passes with 9.03 to 9.24 ns of late slack in the
``link_to_sys`` class, 2.33 to 2.62 ns in the ``rst_link`` release class
and 1.49 to 1.97 ns in the tick parity detector. The RGMII receive pins
keep 0.58 ns of setup and hold margin on every seed.

.. image:: release-2.0-placement.png
   :alt: Placement of seed 1, one colour per unit

The worst ``clk_link`` path of seeds 7, 19 and 42 is the time base's
40-bit origin compare into its registered result flag::

   seed 7  -0.026  timing.origin_copy.q_TRELLIS_FF_Q_12/Q -> timing.entering_result_ahead_TRELLIS_FF_Q/DI
   seed 19  0.191  timing.origin_copy.q_TRELLIS_FF_Q_7/Q -> timing.entering_result_ahead_TRELLIS_FF_Q/DI
   seed 42  0.230  timing.origin_copy.q_TRELLIS_FF_Q_37/Q -> timing.entering_result_ahead_TRELLIS_FF_Q/DI
   seed 1   0.404  timing.scheduler.register_queue.read_index_TRELLIS_FF_Q_2/Q -> timing.scheduler.table_first_TRELLIS_FF_Q/DI

The flag is built from the next value of every term, so that its reset
comes from a register, and the testbench checks it against the direct
flag at every tick. The origin compare is one of those terms and is
evaluated in the same tick. The class stays in the known issues with this
figure.
The run before (``runs/full-size-35e1b5b.rst``) had seeds 19 and 42 short
on this class and on ``rst_link`` into the monitor crossings' data
enables; ``7d3d808`` took the reset off those enables and the upstream
receiver's frame start off a six-bit compare, and both classes left the
top of the list.

Inside ``parent_clocks`` the worst ``clk_link`` path has 1.121, 0.587,
1.454 and 1.270 ns of slack on seeds 1, 7, 19 and 42
(``flow/setup_endpoints.py --within parent``). The cleaner count into the
state machine, release 1.3's seed-7 miss, no longer appears. nextpnr cannot
route the unit alone: router1 stops on an assertion
(``router1.cc:445``, ``it->second.pip != PipId()``) after the dedicated
routing of the edge clock from the PLL, and router2 cannot route the
activity counter's global clock arc, so this full-device figure stands in
for an out-of-context one.

Units alone
-----------

``make ooc`` on the release RTL, seed 1, a third above each clock:

.. list-table::
   :header-rows: 1

   * - Unit
     - Target (MHz)
     - Result (MHz)
     - Hold
   * - ``merge_engine``
     - 83.3
     - 88.61, met
     - Met
   * - ``time_base``
     - 166.7
     - 176.80, met
     - Met
   * - ``link_port_core``
     - 166.7
     - 174.40, met
     - Met
   * - ``upstream_receiver``
     - 166.7
     - 181.16, met
     - Met
   * - ``upstream_crate_side``
     - 166.7
     - 158.65, missed (-0.304 ns, ``rx_up_q`` into ``tx_behind``)
     - Met

Size of the merge engine
------------------------

``make sizes-compare BASE=26525d7`` synthesized both trees in one run with
the hierarchy kept. The merge engine takes 12,566 LUT equivalents against
release 1.3's 11,484, so 12,566 / 11,484 = 1.0942, inside the limit of
1.10 (12,632). It keeps 9 block RAMs and 704 distributed RAM LUTs; the
16-entry reorder RAM that held eight group-1 entries now holds both
groups. The growth is about 87 LUT equivalents per crate in the reorder
bank (a second window, valid bits and the group in the entry index) and
about 140 for the four group-2 counters.
