Full-size run of the complete design on 68d1202
===============================================

The complete design of ``68d1202`` went through ``make -k full`` from an
empty build folder: synthesis, timing-driven static placement of seed 1 and
of seeds 7, 19 and 42 side by side, router1 on each placed design with the
clock constraints restored from the placement log, then hold, crossing,
packing and placement steps. The RTL is the same as ``fb5cdc0``, and a run
on that commit gave the same figures to the last digit. Synthesis took 8
minutes, placement 20 to 24 minutes per seed and routing 41 to 53 minutes,
1 hour 27 minutes in all.

::

    make -k full        # 68d1202, seeds 1 (committed), 7, 19, 42

Results
-------

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_link`` (125 MHz)
     - ``clk_sys`` (62.5 MHz)
     - ``rgmii_rxc`` (125 MHz)
     - ``clk_parent`` (125 MHz)
     - Hold (worst slack)
     - Crossing check
   * - 1
     - 115.18, fail
     - 81.26
     - 159.74
     - 683.99
     - Met, 0.358 ns
     - Fails, early probe -0.272 ns
   * - 7
     - 108.90, fail
     - 81.55
     - 166.06
     - 683.99
     - Met, 0.359 ns
     - Fails, late probe -0.837 ns
   * - 19
     - 119.03, fail
     - 78.63
     - 161.06
     - 639.39
     - Met, 0.358 ns
     - Fails, early probe -0.743 ns
   * - 42
     - 120.71, fail
     - 80.15
     - 158.18
     - 683.99
     - Met, 0.359 ns
     - Fails, early probe -0.354 ns

Hold was read from the routed SDF by ``scripts/check_hold.py`` (97,783
endpoints on every seed). ``ecppack`` packed seed 1. After packing the
design uses 59,015 ``TRELLIS_COMB`` (70 %), 47,378 flops (56 %), 589
distributed RAM write ports, 70 of 208 block RAMs, 51 I/O, 26 ``IOLOGIC``,
11 ``SIOLOGIC``, 7 ``DCCA`` and 2 PLLs. Synthesis gave 54,266 LUT4
equivalents (64.9 %).

Setup on ``clk_link``
---------------------

``flow/setup_endpoints.py`` on each routed SDF, at 8 ns, lists every
failing endpoint. Only three path classes fail, and all of them end in a
handful of flops::

    seed 1   36 endpoints below 0, worst -0.682 ns
          8  -0.682  clocks.g_link_reset[*] -> g_crate[*].port (DI)
         26  -0.197  timing.origin_match -> timing.result_epoch[*] (LSR)
          1  -0.009  parent.null_steps -> parent.state (CE)
    seed 7   6 endpoints below 0, worst -1.183 ns
          3  -1.183  clocks.g_link_reset[*] -> g_crate[*].port (DI)
          2  -0.529  parent.null_count -> parent.state (CE)
    seed 19  27 endpoints below 0, worst -0.401 ns
          3  -0.401  clocks.g_link_reset[*] -> g_crate[*].port (DI)
         23  -0.323  timing.apply_valid -> timing.result_epoch[*] (LSR)
    seed 42  4 endpoints below 0, worst -0.284 ns
          3  -0.284  clocks.g_link_reset[*] -> g_crate[*].port (DI)
          1  -0.068  upstream.crate_side.transmitter.crc_count -> frame_crc_value (LSR)

The worst class is the reset copy of crate port 4 into the link report's
word register. nextpnr placed the copy at (70, 59), outside the port's
cells (x 80 to 124, y 2 to 68), and its route to (105, 13) takes 4.07 ns
before the report's reset multiplexer. The copy drives the whole port, so
moving it anywhere inside the port's bounding box does not shorten that
net, and the placer left it on the side of its own driver. The second
class is the time base's load of epoch 0 into the newest result epoch,
which Yosys builds as a synchronous reset from the settings flops. The
third is the parent clock block's null step compare into its state
enable. Every other ``clk_link`` endpoint of the four seeds has positive
slack, which makes these three the next change: a third flop in every
reset copy's chain (the release keeps its tick parity), and the two
compares worked out a tick early.

Crossings
---------

The 12 ns windows hold on every seed (1,556 ``link_to_sys`` and 819
``sys_to_link`` endpoints on seed 1, worst late slack 8.914 and 7.843 ns),
and so do the tick parity detector (1.940 ns on seed 1), the reset
releases, the gearbox resets, the upstream ``DELAYF`` controls, the
synchronizers and the FIFOs. Only the divider phase check fails, on one of
its two probe flops per seed. Its route from ``link_toggle`` was 0.91 to
2.09 ns against a window that leaves 1.1 ns::

    seed 1   clk_link -> clk_probe_early  1.522 ns   late slack -0.272 ns
    seed 7   clk_link -> clk_probe_late   2.087 ns   late slack -0.837 ns
    seed 19  clk_link -> clk_probe_early  1.993 ns   late slack -0.743 ns
    seed 42  clk_link -> clk_probe_early  1.604 ns   late slack -0.354 ns

The probe clocks sit 2 ns from a ``clk_link`` edge, so the window cannot
take a route of more than one or two tiles. Moving both probes so that
their edges lie 0.5 ns before and 3.5 ns after the ``clk_link`` edge widens
it to about 2.6 ns, which every seed here would meet.

Placement
---------

``runs/full-size-68d1202-placement.png`` shows seed 1, one colour per
unit, crate ports 0 to 3 on the left and 4 to 7 on the right. The ports
hold to their sides (each spans about 45 columns next to its bank, median
distance from its pins 24 to 36 tiles), and the merge engine, history and
monitor fill the middle. Each bank's side is 69 to 72 % full.
