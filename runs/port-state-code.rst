Crate port state code and frame kind
====================================

The full-size run of ``69cb02a`` missed ``clk_link`` on the committed seed
1 by 0.107 ns (``runs/type-symbol-loss.rst``). The worst endpoints were a
flop named after the reporter's ``status`` input, behind the training
state's next-state terms::

   clk_link at 8.000 ns: 67039 endpoints, 1 with negative slack, worst -0.107 ns
     -0.107  g_crate[1].port.core.state_TRELLIS_FF_Q_3/Q -> g_crate[1].port.reporter.status_TRELLIS_FF_Q_1/DI
      0.053  g_crate[1].port.core.state_TRELLIS_FF_Q_3/Q -> g_crate[1].port.reporter.status_TRELLIS_FF_Q/DI
      0.129  g_crate[1].port.core.state_TRELLIS_FF_Q_3/Q -> g_crate[1].port.reporter.status_TRELLIS_FF_Q_1/LSR

These lines and the figures below from full-size runs come from
``flow/setup_endpoints.py`` on the routed SDFs of that run and of release
2.2 (``db99e94``). The figures out of context come from ``make ooc
UNIT=link_port_core SEED=<seed> BUILD=<folder>`` at 166.7 MHz, with
``setup_endpoints.py --period 5.999`` on the SDF for the endpoint classes.

Cause
-----

The unit synthesis of ``crate_port`` shows where the flop comes from. The
``case (state)`` that gave the link state code of the status word became a
16-entry ROM in ``proc_rom``. ``memory_dff`` then took the state register
into the ROM's read port, and ``memory_map`` put a data register after the
ROM, which is the flop named ``reporter.status``::

   Checking read port address `$flatten\core.$auto$proc_rom.cc:155:do_switch$6'[0]
       in module `\crate_port': merged address FF to cell.
   Extracted data FF from read port 0 of crate_port.$flatten\core.$auto$proc_rom.cc:155:do_switch$6:
       $$flatten\core.$auto$proc_rom.cc:155:do_switch$6$rdreg[0]

So the state's whole next-state logic (``time_over_2``, ``ping_request``,
``delay_in_range``, ``time_at_8_slots`` and the rest) came before three
flops that only the report reads. In the unit synthesis that was seven LUT
levels from ``core.state`` to them. The ``core_time`` class into the same
flops (0.555 ns on seed 19 of ``69cb02a``) enters the next-state logic
through the delay wait's slot tick compare and has the same cause.

Out of context the same three flops were the worst endpoints of
``link_port_core`` on all four seeds (table below).

Fixes
-----

The state code is now an OR of state compares, one per code, so there is
no ROM for ``memory_dff`` to take the state into. The report's word pick
now sits two LUT levels behind ``core.state``, and ``crate_port`` has
three flops fewer.

With the ROM gone, Yosys's ``abc9`` mapped the state register's own load
enable seven LUTs deep instead of five, because it relaxes every cone up
to the deepest one in the module. It became the worst endpoint out of
context on three of four seeds, with no better slack than the status flops
had. The deepest cone was the transmitter's ``select_kind``, seven levels
of if-else chain over the take terms. Those terms exclude each other, so
the kind is now an OR of them. The deepest cone of ``link_port_core`` drops
to six levels, and the state's load enable with it.

``sim/unit/equivalence/formal_port_core.sh`` proves the core with both
changes equal to ``69cb02a`` (6,295 cells), and fails with its plant. On
``0ddb2ba`` the crate port's unit tests (``make -C sim/unit/crate_port test
models``), ``make lint`` and the CI suite (``sim/run_tests.py``, 45 runs,
all passing) were run.

Results
-------

.. list-table:: ``link_port_core`` alone, Fmax in MHz (target 166.7) and the worst endpoint
   :header-rows: 1

   * - Seed
     - ``ee9cf88`` (as ``69cb02a``)
     - State code as compares (``72297b6``)
     - Frame kind as an OR (``0ddb2ba``)
   * - 1
     - 181.36, ``status`` DI 0.485 ns
     - 176.24, ``state`` CE 0.325 ns
     - 186.39, ``synced_offset`` CE 0.634 ns
   * - 7
     - 176.58, ``status`` DI 0.336 ns
     - 184.91, ``transmitter.prepared`` DI 0.591 ns
     - 182.25, ``state`` CE 0.512 ns
   * - 19
     - 170.30, ``status`` DI 0.127 ns
     - 173.52, ``state`` CE 0.236 ns
     - 181.82, ``state`` CE 0.499 ns
   * - 42
     - 180.77, ``status`` DI 0.467 ns
     - 170.44, ``state`` CE 0.132 ns
     - 175.75, ``goto_tap`` LSR 0.309 ns

Hold passes on every run (``check_hold.py``, worst 0.059 ns after the
assumed clock skew). The worst ``select_kind`` slack on seeds 1, 7, 19 and
42 was 1.184, 0.651, 0.653 and 0.968 ns before, and is 1.630, 1.078,
1.670 and 1.448 ns now.

.. list-table:: Unit synthesis of ``crate_port``
   :header-rows: 1

   * - Tree
     - LUT4
     - Flops
     - LUT levels, ``core.state`` to the report
     - Deepest cone
   * - ``ee9cf88``
     - 2,235
     - 2,615
     - 7
     - 7
   * - ``0ddb2ba``
     - 2,250
     - 2,612
     - 3
     - 6

Other ROMs with a merged address register
-----------------------------------------

We searched the unit synthesis logs of ``crate_port`` and ``upstream_port``
for every ``merged address FF`` and kept the others:

- The receiver's code group class tables (``memory_bmux2rom``, 64 by 8
  and 16 by 6, in both ports). Their address register is the symbol code,
  whose next value is one window pick behind ``capture_odd``, so the
  merge puts a single LUT ahead of the lookup.
- The eye tracker's ``scan_map`` and ``run_end`` and the transmitter's
  trigger queue are LUT RAMs. ``memory_libmap`` takes the address register
  out again (``Extracted addr FF``), so no logic moves.
- The upstream transmitter's two 5b/6b lookups (``proc_rom`` on
  ``code6_negative``) take in ``byte_now``, whose next value comes from
  ``candidate_align``, the load and ``encode_now``. They are the worst
  class inside ``upstream.crate_side.transmitter`` on the full-size runs
  (1.859 ns on seed 1 and 2.144 ns on seed 42 of ``69cb02a``, 2.001 ns on
  seed 19 of release 2.2), six LUTs in front of the merged flops. A table
  read as an OR of compares removed the ROMs in a trial, but the whole
  encoder then followed ``byte_now`` and the path to ``coded_positive``
  grew from seven to eight LUT levels. The merge balances the two ticks
  here, so the encoder was left as it is.

Not run
-------

No full-size run was made of these changes, so the ``clk_link`` figures at
full size, and whether the state's load enable or another class now sets
seed 1, are not known. ``link_port_core`` was run alone on four seeds, and
``crate_port``, which holds the report, was only synthesized. The upstream
port is unchanged and its tests were not run.
