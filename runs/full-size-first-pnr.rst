First full-size place and route
===============================

These runs took the whole hub through Yosys and nextpnr-ecp5 0.11 on the
LFE5U-85F-8BG756C (``--85k --package CABGA756 --speed 8``) for the first
time, with the committed LPF and seed 1, and no allow-fail or
allow-unconstrained option. None of them closed timing, and the table below
keeps every attempt with what it taught us. All of them were started by
hand with the flow's synthesis script. The placer was ``--placer static``
throughout.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Placement estimate, ``clk_link`` / ``clk_sys`` (target 125 / 62.5 MHz)
     - Routing
     - What it showed
   * - A
     - Before ``e9ec09c`` (crate port still being written)
     - 51.0 / 49.2 MHz
     - Stopped at once: ``Unable to route edge clock source
       '$PACKER_GND_NET' to pin 'clocks.bridge.CLK1'``
     - nextpnr cannot route a constant into an edge-clock input. Fixed in
       ``7ef3586`` by feeding both bridge inputs from the PLL
   * - B
     - Same, bridge fixed
     - 55.0 / 50.7 MHz
     - router1 stalled near 196,000 of 218,588 arcs, about 100 s per 1,000
       iterations. router2 oscillated between 2,438 and 3,756 overused wires
       at iterations 40 to 44. Both stopped by hand
     - Congestion in the middle of the die (router2 heat map)
   * - C
     - ``7ef3586``
     - 59.2 / 47.1 MHz
     - router1 stalled at about 125,800 arcs left after 1,000 s. Stopped
     - The placed netlist put every crate port in one central blob, not at
       its pins (port 1 spans columns 5 to 118)
   * - D
     - ``0ba1280``, boundary registers in ``hub_top``
     - 60.0 / 52.0 MHz
     - router2, 8 threads: 551 overused wires at iteration 32, 1,334 at
       iteration 43. Stopped
     - Long-net analysis of the placed netlist: Yosys had merged the eight
       ports' boundary registers and the logic they feed into one copy in
       crate 7 (``time_info_q[36]`` ran 145 tiles to crate 0)
   * - E
     - ``7e3a408``, port hierarchy kept
     - 65.0 / 51.4 MHz
     - router2, 8 threads: 6,999 overused wires at iteration 15, then
       rising to 12,241 at iteration 22 after about 60 minutes. router1 on
       the same placement had 192,775 arcs left after 575 s. Neither had
       finished when the session ended
     - With the ports kept apart, the estimate rose from 60.0 to 65.0 MHz,
       so the port merging was one cause but not the main one

The placement of run E is shown in ``full-size-first-pnr-placement.png``,
drawn by ``flow/placement_map.py`` from a ``--no-route`` run with the same
seed, and so the same placement. Each tile takes the colour of the unit
with most cells in it: crate ports 0 to 7 in red, orange, yellow, lime,
green, cyan, blue and purple, the merge engine grey, registers magenta,
the host port brown and the time base black. With their hierarchy kept,
the ports form eight separate blocks on their own sides of the die. The
merge engine, however, is drawn across the whole width between them:

::

   merge         16146 cells  x   8..123  y   3.. 93
   g_crate[0]     7272 cells  x   2.. 95  y   2.. 65
   g_crate[6]     7234 cells  x   4..124  y  28.. 88
   registers      4955 cells  x   2..113  y  11.. 78

The longest nets of that placement, from the driver to its furthest sink,
are the time base's outputs to the ports' boundary registers (up to 129
tiles), the merged frames from the ``clk_link`` side of their crossing to
the ports (up to 110 tiles), and about 300 nets inside the crossbar's
multiplexer trees (``merge_mux64`` first to fifth level), which the
placer pulled apart towards the eight ports that the crossbar outputs
feed. These are where the next run must look once a routed report names
the critical paths.

Region constraints were tried on runs C and D to hold each port beside its
pins, through nextpnr's Python API (``createRectangularRegion`` and
``constrainCellToRegion`` in a ``--pre-place`` script). They did not work
with this nextpnr. HeAP stopped with ``Unable to find legal placement for
cell '$nextpnr_CCU2C_1330$CCU2_COMB0'`` even when no carry-chain cell was
constrained, the static placer did not finish ``Strict legalising 46723
cells`` in 15 minutes, and SA stopped making progress at 79,500 of 80,949
cells in its initial placement. With flops alone constrained, the static
placer finished but estimated 58.5 / 49.1 MHz, no better than without, so
the script was dropped.

Utilization (run E, before packing): 44,834 LUT4 of 83,640 (53 %), 43,359
flops (51 %), 11 of 208 block RAMs, 389 distributed-RAM cells. The packing
log shows the edge clocks as placed: ``eclk_left`` promoted to ECLK0 of
banks 7 and 6, and the bridged ``eclk_right`` to ECLK1 of banks 2 and 3,
which confirms that the main PLL's edge clock reaches the right-hand banks
through ``ECLKBRIDGECS`` (design-review row R1) at the packing stage.

What is still open
------------------

Both ``clk_link`` and ``clk_sys`` miss their targets by about half in every
placement estimate, while each unit alone meets a third above its clock
(``link_port_core`` 168 to 181 MHz, ``merge_engine`` 99.1 MHz,
``host_port`` 176 to 189 MHz). The slow paths are therefore between units
or created by the placement of the whole, and no routed run has yet named
them, because none finished routing. The next run needs a routed result
first, so that the critical-path report exists.

Not run: the three other seeds, the crossing-delay check on a routed design,
and ``ecppack``.
