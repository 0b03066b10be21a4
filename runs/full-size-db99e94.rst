Full size of db99e94: a reset copy of its own for the upstream crate side
=========================================================================

On seed 7 of release 2.1 (``c84a1b7``) the upstream port's one ``rst_link``
copy, ``clocks.g_link_reset[4]``, reached the crate side's transmitter
3.9 ns away and passed three LUTs into its frame tick's ``LSR``, 0.254 ns
short of ``clk_link``, and 13 endpoints of the receive side missed from
the same copy. The copy also feeds the parent clock block and the whole
receive side, so the placer keeps it between them and the crate side
pays for the distance.

``db99e94`` gives the crate side a sixth copy, a chain of three flops from
``link_gate_next`` like the other five, so it holds the same value as
``rst_link`` on every tick and the release keeps its tick.
``upstream_port`` takes it as ``rst_link_crate_side``. ``tb_hub`` compares
every ``rst_link`` copy with ``rst_link`` at every ``clk_link`` edge in
every top-level case, and the crossing check's ``rst_link`` release class
names the new copy by the same pattern. Nothing else in the RTL changed,
so the simulated behaviour is that of ``c84a1b7``.

``make -k full`` ran on a clean clone of ``db99e94`` with an empty build
folder, beside the CI suite and other runs (load 8 to 18).

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_link`` (125 MHz), ``c84a1b7``
     - ``clk_link``, ``db99e94``
     - ``clk_sys``
     - ``rgmii_rxc``
     - ``clk_parent``
     - Routing
   * - 1 (committed)
     - 129.87 (0.300 ns)
     - 135.01, met (0.593 ns)
     - 76.32
     - 169.75
     - 641.85
     - 45 min
   * - 7
     - 121.15 (-0.254 ns)
     - 132.36, met (0.445 ns)
     - 74.18
     - 173.58
     - 652.32
     - 34 min
   * - 19
     - 135.57 (0.624 ns)
     - 136.54, met (0.676 ns)
     - 78.86
     - 151.93
     - 639.80
     - 38 min
   * - 42
     - 120.09 (-0.327 ns)
     - 137.12, met (0.707 ns)
     - 70.97
     - 153.49
     - 594.53
     - 36 min

Hold passes on every seed with 0.059 ns after the assumed 0.3 ns of skew,
the crossing check passes on every seed (``link_to_sys`` 8.99 ns or more,
the ``rst_link`` release class 1.07 ns, the tick parity detector 1.54
ns), the RGMII budget keeps 0.58 ns, and ``ecppack`` packed seed 1. The
design uses 61,732 ``TRELLIS_COMB`` (73 %) and 49,301 flops.

.. image:: full-size-db99e94-placement.png
   :alt: Placement of seed 1, one colour per unit

Worst ``clk_link`` endpoints, and the worst inside ``parent_clocks``
(``flow/setup_endpoints.py``)::

   seed 1   0.593  upstream.receiver.receiver.search_delay[1] -> upstream.crate_side.rx_time_q[47]/DI
   seed 7   0.445  timing.ahead_slot_plus[11] -> timing.entering_result_ahead/DI
   seed 19  0.676  timing.scheduler.register_queue.read_index[2] -> timing.scheduler.table_first/DI
   seed 42  0.707  upstream.receiver.receiver.frame_tick[2] -> upstream.receiver.window_second[14]/CE

   parent   0.628, 1.107, 1.317 and 1.119 ns on seeds 1, 7, 19 and 42

The parent clock block's state decode into ``nulled_flag``'s ``LSR``,
which missed seed 42 of ``c84a1b7`` by 0.327 ns, has 0.628 ns on seed 1
here and is not the worst path of any seed. Nothing was changed there, so
that is placement, and the class stays the nearest inside the block.
