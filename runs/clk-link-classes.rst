clk_link endpoint classes near failing
======================================

Every release since 1.0 except 2.0 and 2.2 missed ``clk_link`` on some
seed, and each netlist change moved the near-critical classes between
seeds. So we listed every ``clk_link`` endpoint class that came within
0.3 ns of failing on any seed of release 2.2 (``db99e94``) and of
``main`` with the type symbol's loss report (``69cb02a``), gave each a
structural fix, and routed the result on all four seeds.

The figures come from ``flow/setup_endpoints.py --clock clk_link --period
8 --depth 3 --worst 400 --trace 400`` on the routed SDF of each seed. A
class is a source unit and an endpoint pin, with crate indices folded.
Logic depth counts the LUT and carry outputs on the class's worst path,
and routing is the part of the path's delay spent between cells.
No release-3 full-size run exists yet, so its classes are not in the
table.

Classes before the fixes
------------------------

Worst slack in ns per seed (r22 is release 2.2, m is ``69cb02a``). An
empty cell means the class was not among that run's 400 worst endpoints.

.. list-table::
   :header-rows: 1

   * - Class
     - r22 s1
     - r22 s7
     - r22 s19
     - r22 s42
     - m s1
     - m s7
     - m s19
     - m s42
     - LUTs
     - Routing
   * - ``g_crate[*].port.core.state -> g_crate[*].port.reporter.status/DI``
     - 1.393
     - 1.237
     - 0.897
     - 1.418
     - -0.107
     - 0.946
     - 1.550
     - 1.020
     - 7
     - 6.45 of 8.26 ns
   * - ``timing.origin_copy.q -> timing.entering_result_ahead/DI``
     - 
     - 
     - 
     - 
     - 0.666
     - 
     - 0.033
     - 0.672
     - 8
     - 6.13 of 8.12 ns
   * - ``g_crate[*].port.core.state -> g_crate[*].port.reporter.status/LSR``
     - 1.603
     - 1.636
     - 1.269
     - 1.688
     - 0.129
     - 1.913
     - 
     - 1.987
     - 6
     - 6.11 of 7.73 ns
   * - ``clocks.g_link_reset[*].link_reset_copy.q -> monitor.g_link[*].event_counts/LSR``
     - 
     - 
     - 
     - 
     - 0.156
     - 
     - 
     - 
     - 0
     - 7.16 of 7.71 ns
   * - ``timing.scheduler.register_queue.read_index -> timing.scheduler.table_first/DI``
     - 
     - 1.028
     - 0.676
     - 1.125
     - 0.294
     - 1.061
     - 0.779
     - 0.896
     - 3
     - 3.69 of 7.86 ns
   * - ``timing.ahead_slot_plus -> timing.entering_result_ahead/DI``
     - 1.123
     - 0.445
     - 1.409
     - 
     - 
     - 1.650
     - 
     - 
     - 8
     - 5.72 of 7.71 ns
   * - ``upstream.receiver.schedule_current -> upstream.receiver.window_first/CE``
     - 1.238
     - 0.456
     - 
     - 
     - 0.782
     - 1.209
     - 0.733
     - 
     - 5
     - 6.25 of 7.69 ns
   * - ``upstream.receiver.receiver.search_delay -> upstream.crate_side.rx_time_q/DI``
     - 0.593
     - 0.744
     - 1.392
     - 0.807
     - 0.665
     - 0.474
     - 1.040
     - 1.236
     - 2
     - 3.25 of 7.68 ns
   * - ``parent.stable_cleared -> parent.step_count/LSR``
     - 
     - 
     - 
     - 
     - 0.493
     - 
     - 
     - 1.018
     - 8
     - 5.38 of 7.37 ns
   * - ``upstream.receiver.schedule_current -> upstream.receiver.window_second/CE``
     - 1.078
     - 0.541
     - 
     - 
     - 0.724
     - 1.469
     - 0.520
     - 
     - 5
     - 6.18 of 7.63 ns
   * - ``timing.tick -> timing.tick/DI``
     - 0.856
     - 0.538
     - 1.093
     - 1.027
     - 
     - 
     - 0.615
     - 
     - 1
     - 3.81 of 7.61 ns
   * - ``g_crate[*].port.core_time -> g_crate[*].port.reporter.status/DI``
     - 1.529
     - 1.552
     - 1.538
     - 1.157
     - 1.189
     - 1.417
     - 0.555
     - 1.424
     - 7
     - 5.79 of 7.59 ns
   * - ``parent.state -> parent.nulled_flag/LSR``
     - 0.628
     - 
     - 1.811
     - 1.412
     - 
     - 
     - 1.844
     - 1.441
     - 6
     - 5.61 of 7.24 ns
   * - ``clocks.g_link_reset[*].link_reset_copy.q -> monitor.g_config[*].config_link/LSR``
     - 
     - 
     - 
     - 
     - 0.679
     - 
     - 
     - 
     - 0
     - 6.64 of 7.18 ns
   * - ``upstream.receiver.state -> upstream.receiver.candidate/CE``
     - 
     - 1.078
     - 1.897
     - 
     - 0.778
     - 1.198
     - 0.686
     - 1.827
     - 5
     - 6.02 of 7.46 ns

Fixes
-----

Each class within 0.3 ns got a change in its structure, not in placement
or settings:

- Crate port state into ``reporter.status`` (-0.107 ns, the committed
  seed's miss). A ``case`` decode of the link state code became a ROM, and
  Yosys's ``memory_dff`` pulled the state register into its read port, so
  the whole next-state logic sat in front of three report flops. The code
  is now an OR of state compares, and the transmitter's frame kind an OR
  of its exclusive take terms (``runs/port-state-code.rst``). The
  ``core_time`` class into the same flops had the same cause.
- Time base result and origin flags (0.033 ns). They are built at tick 38
  from the compares registered at tick 37, for their only reader at the
  slot end. ``tb_time_base`` asserts the hold-off of the compared inputs
  at every tick that builds them and compares the flags at every slot end
  (``runs/time-base-flags-out-of-context.rst``).
- Scheduler ``table_first`` (0.294 ns). Each trigger queue keeps both
  head times it can take next in registers, and the 48-bit compare is
  formed from 24-bit halves side by side.
- Link monitor counters' reset (0.156 ns, 7.16 ns of pure route). Each
  link builds its own release flops beside its counters from
  ``rst_link`` a tick ahead, as the crate ports do
  (``runs/monitor-reset-and-parent-clears.rst``).
- ``tick`` into itself (0.538 ns). ``tick`` is a copy of a counter that
  runs a tick ahead.

The parent clock block's clears (``step_count``, ``reference_taken``,
``nulled_flag``, 0.49 to 0.63 ns) are rebuilt from flops loaded a tick
ahead on the hierarchy branch, with a formal proof against release 2.2,
but that change was not in the RTL routed here.

Classes after the fixes
-----------------------

``make -k full`` on a clean clone of ``693eb45`` (the RTL of all the
fixes above except the parent clears), seeds 1, 7, 19 and 42, every class
within 1.0 ns of failing on any seed:

.. list-table::
   :header-rows: 1

   * - Class
     - s1
     - s7
     - s19
     - s42
     - LUTs
     - Routing
   * - ``timing.next_slot -> timing.next_slot_plus/DI``
     - 1.888
     - 1.639
     - 0.408
     - 
     - 1
     - 4.39 of 7.74 ns
   * - ``g_crate[*].port.core.transmitter.type_pick -> g_crate[*].port.core.transmitter.tx_crc/LSR``
     - 
     - 
     - 
     - 0.463
     - 3
     - 6.32 of 7.40 ns
   * - ``parent.state -> parent.step_count/LSR``
     - 1.296
     - 0.551
     - 0.493
     - 
     - 8
     - 5.38 of 7.37 ns
   * - ``parent.timer -> parent.step_later/CE``
     - 
     - 
     - 1.475
     - 0.509
     - 9
     - 5.48 of 7.64 ns
   * - ``parent.state -> parent.read_state/LSR``
     - 
     - 0.511
     - 
     - 
     - 7
     - 5.55 of 7.35 ns
   * - ``parent.timer -> parent.reference_taken/LSR``
     - 
     - 
     - 1.315
     - 0.539
     - 9
     - 5.16 of 7.32 ns
   * - ``clocks.g_link_reset[*].link_reset_copy.q -> upstream.receiver.dividend[*]/DI``
     - 0.545
     - 0.678
     - 
     - 
     - 4
     - 6.34 of 7.61 ns
   * - ``clocks.g_link_reset[*].link_reset_copy.q -> upstream.receiver.window_ready/DI``
     - 0.555
     - 0.553
     - 
     - 
     - 5
     - 6.15 of 7.60 ns
   * - ``parent.timer -> parent.step_count/LSR``
     - 
     - 
     - 
     - 0.632
     - 9
     - 5.07 of 7.23 ns
   * - ``upstream.receiver.schedule_current -> upstream.receiver.window_second/CE``
     - 1.880
     - 0.952
     - 
     - 0.686
     - 5
     - 6.02 of 7.46 ns
   * - ``parent.state -> parent.reference_taken/LSR``
     - 
     - 0.723
     - 
     - 
     - 7
     - 5.34 of 7.14 ns
   * - ``parent.timer -> parent.read_state/LSR``
     - 
     - 
     - 1.027
     - 0.724
     - 9
     - 4.97 of 7.14 ns
   * - ``clocks.g_link_reset[*].link_reset_copy.q -> upstream.receiver.dividend[*]/LSR``
     - 0.838
     - 0.736
     - 
     - 
     - 3
     - 6.04 of 7.13 ns
   * - ``upstream.receiver.schedule_current -> upstream.receiver.window_first/CE``
     - 
     - 1.057
     - 
     - 0.762
     - 5
     - 5.94 of 7.39 ns
   * - ``parent.state -> parent.step_later/CE``
     - 
     - 0.767
     - 
     - 
     - 7
     - 5.58 of 7.38 ns
   * - ``settings_crossing.valid_link -> upstream.receiver.frames_accepted/LSR``
     - 
     - 
     - 1.660
     - 0.781
     - 2
     - 6.18 of 7.08 ns
   * - ``settings_crossing.valid_link -> upstream.receiver.eye_closures/LSR``
     - 
     - 
     - 1.651
     - 0.793
     - 2
     - 6.17 of 7.07 ns

No class comes within 0.3 ns on any seed. The worst endpoints are the
time base's slot increment on seed 19 (0.408 ns, one LUT behind a carry
chain), the crate transmitter's CRC reset from ``type_pick`` on seed 42
(0.463 ns, three LUTs and 6.3 ns of route) and the parent clock block's
decoded resets (0.49 to 0.55 ns), which the parent clears address. The
crate port's status flops and the monitor's counters no longer appear
among the 400 worst endpoints of any seed, and the time base's result
flag and ``table_first`` keep 1.752 and 1.582 ns or more.

Not done: the classes of a release-3 full-size run, which does not exist
yet, and the units alone on seeds 19 and 42.
