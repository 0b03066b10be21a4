Third full-size run
===================

``make -k full`` on commit ``7efb3a0``. Against ``3e9c067`` (Full-size run
with register copies between the ports and the middle) it drives the merged
frames' enable again, keeps the eye tracker's 128-tap scan map in
distributed RAM instead of two 128-flop registers, and crosses the status
words through ``link_to_sys``. Every seed routed, and the hold check, the
crossing check and ``ecppack`` ran on the routed results.

.. list-table:: Routed results
   :header-rows: 1

   * - Check (target)
     - Seed 1
     - Seed 7
     - Seed 19
     - Seed 42
   * - ``clk_link``, MHz (125)
     - 106.15
     - 99.08
     - 92.45
     - 103.80
   * - ``clk_sys``, MHz (62.5)
     - 61.90
     - 73.67
     - 73.13
     - 70.40
   * - ``rgmii_rxc``, MHz (125)
     - 138.68
     - 136.00
     - 152.84
     - 161.55
   * - Hold (``check_hold.py``)
     - PASS
     - PASS
     - PASS
     - PASS

``clk_sys`` meets its target on seeds 7, 19 and 42, and misses it on the
committed seed by 0.16 ns. ``clk_link`` is 15 to 26 % short on every seed.
Across the three runs with this structure the best ``clk_link`` seed went
from 89.05 (``1e8b911``) to 96.35 (``3e9c067``) to 106.15 MHz.

Hold passes on all four seeds: 84,415 endpoints, worst slack 0.359 ns. The
crossing check passes: 1,182 ``clk_link`` to ``clk_sys`` endpoints (worst
setup slack 0.761 ns), 718 ``clk_sys`` to ``clk_link`` endpoints (0.937 ns),
the 13 second ``rst_link`` flops (6.724 ns) and the 24 gearbox resets
(6.277 ns of 120 ns). ``ecppack`` packed seed 1's configuration.
Utilization after packing: 52,690 LUT sites (62 %), 42,374 flops (50 %),
581 distributed-RAM cells and 11 block RAMs.

Worst ``clk_link`` paths:

::

   seed 1: 9.42 ns (2.63 logic, 6.80 routing)
     from g_crate[0].port.core.tracker.scan_index at (19, 9)
     to   g_crate[0].port.core.tracker.run_count at (21, 12)
     hop 1.53 ns scan_index -> scan_index$CCU2_COMB0  (the index + 1 adder)
     hop 1.69 ns -> tracker.scan_map.1.4$DPRAM_COMB0   (second map read)
   seed 42: 9.63 ns (1.30 logic, 8.34 routing)
     from g_crate[2].port.core.receiver.seen_delay at (49, 59)
     to   g_crate[2].port.core.receiver.search_start at (51, 60)
     hop 4.38 ns seen_delay -> candidate_delay

The seed 1 path is the adder in front of the scan map's second read port,
which the next commit replaces with a register of its own. The other limits
are routes inside one port that are far longer than the cells' spacing,
because the ports are still packed densely and partly off their pins: on
seed 1, 127 to 1,626 cells per port lie more than 30 tiles from the port's
median. Ports 4, 6 and 7 are now compact (127 to 248 such cells). Port 3,
whose pins are on the left edge, sits at (62, 88) with 1,626.

One fault in the flow showed up in this run and was fixed after it. The
hold results were asked for through the configuration files, and the
stamps of seeds 7, 19 and 42 came out changed on that second request, so
those seeds were placed and routed a second time with identical results.
The hold results now depend only on each run's status file. The cause of
the changed stamps was not found.
