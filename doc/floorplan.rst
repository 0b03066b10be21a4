Floorplan
=========

The floorplan follows the pins. Four crate ports sit on each side of the
die, next to their banks, and the units that take data from all nine links
sit in the middle columns between them, so that both edges see the same
distance to the merge engine. The host port's pins are on the top edge in
bank 0, and the two PLLs are in the lower left (LLC, main PLL, ``clk_ref``
on AD1/AE1) and upper right (URC, parent PLL, ``up_pclk`` on C28/D28)
corners (Pin and bank plan).

Tile coordinates run from X0 to X126 and from Y0 to Y95, with the I/O
ring on the outside. The logic rows are 2 to 93, and rows 10, 22, 34, 46,
58, 70 and 82 hold block RAM. The crate ports'
pins lie between rows 26 and 65 on the left and right edges.

.. list-table:: Pins that fix the floorplan
   :header-rows: 1

   * - Bank
     - Side
     - Ports
   * - 7
     - left, upper
     - Crates 0 and 1
   * - 6
     - left, lower
     - Crates 2 and 3, ``clk_ref``
   * - 2
     - right, upper
     - Crates 4 and 5, upstream port
   * - 3
     - right, lower
     - Crates 6 and 7
   * - 0
     - top
     - RGMII, MDIO, PHY reset and interrupt
   * - 1
     - top
     - Cleaner status and select, LEDs

Regions
-------

``flow/floorplan.py`` runs before placement (``--pre-place`` in ``make
full``) and holds every logic cell, flop, distributed RAM and block RAM of
the units below to its region. Each region covers the full height of the
die. Carry chain cells that nextpnr adds and names itself go with the crate
port of the cells around them, so that no chain straddles two regions.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Holds
     - Why
   * - Middle
     - 26 to 92
     - ``merge``, ``registers``, ``timing``, ``sequencer``, ``history``,
       ``monitor``
     - They take results, status and times from all nine links, and left
       alone the placer spreads the merge engine into the columns beside
       the banks
   * - Left
     - 2 to 45
     - Crate ports 0 to 3 (``g_crate[0]`` to ``g_crate[3]``)
     - Each port's gearboxes are in its bank, and the paths between them
       and the port's core run at 125 MHz
   * - Right
     - 81 to 124
     - Crate ports 4 to 7, the upstream port (``upstream``) and the
       parent clock block (``parent``)
     - As the left side. The upstream port's pins and the parent PLL are
       beside bank 2 and the upper right corner, and held to no region the
       two spread over columns 23 to 126 and every row

The side regions overlap the middle, by 20 columns on the left and 12 on
the right, so a port can still grow towards the middle where its own side
is crowded. The register copies, the
crossings, ``clock_reset`` and the host port are not held. The copies and
crossings must sit between their sources and their loads, and the host
port has pins of its own on the top edge. A new unit without pins of its
own belongs in ``MIDDLE_UNITS``.

.. list-table:: Region sizes
   :header-rows: 1

   * - Region
     - LUT sites (88 logic rows, 8 per tile)
     - Held there
     - Fill
   * - Middle
     - 47,168
     - 16,523 LUTs of the middle units (``b8d4f81``)
     - 35 %
   * - Each side
     - 30,976
     - About 15,400 LUTs of four ports
     - 50 %

Each port is bigger than the 2,600 LUTs of the estimate. On the placed
netlist of ``b8d4f81`` it holds about 3,850 LUTs (2,590 logic, 1,100 in
carry chains, 160 as distributed RAM) and 3,240 flops, so the eight fill
30,800 of the 83,640 LUT sites. Counting the cells that are not held, each
bank's side was 69 to 72 % full on seed 1 of the ``68d1202`` run, with each
port about 45 columns wide and its median cell 24 to 36 tiles from its pins
(Full-size run of the complete design on 68d1202). The ``aaa2d7c`` run
shows the same picture on seed 1 (Full-size run after the probe and
worst-class changes).

Release placement
-----------------

.. image:: ../runs/release-1.2-placement.png
   :alt: Placement of release 1.2, seed 1, one colour per unit

The picture is seed 1 of release 1.2 (Release 1.2), one colour per unit.
The crate ports hold to their sides beside their banks, the merge engine,
history, monitor and time base fill the middle from column 26, and the
upstream port and the parent clock block sit in the upper right beside
bank 2. Every seed of release 1.2 routed in 21 to 25 minutes.

Why these regions
-----------------

Left to itself, the static placer spreads the merge engine across the whole
width of the die. In the band of 30 columns beside bank 6 it placed 4,171
of the merge engine's LUTs and only 1,919 of the ports', and the left ports
were pushed towards the corners and the middle, up to 100 tiles from their
pins (Floorplan attempts). With the floorplan, every port lay within 48
columns of its own edge and the bands beside the banks held no merge
engine (Floorplan attempts, full-size run).

The regions are whole-height bands, not a box per port beside its bank,
because nextpnr 0.11 cannot legalise a small region that its solver does
not already favour. HeAP clamps each solved position into its region, but
its spreader then moves cells out again, and the legaliser searches around
the spread position with a radius clamped to half the region, so a cell
spread further than that is never placed. The static placer ignores
regions until its final legalisation, which searches outward from the
solved position without bound and finishes only while the held cells lie
mostly inside their regions already. HeAP's limit of attempts per cell is
also lower than it claims on this design, because it squares the cell count
in a 32-bit integer (``--placer-heap-cell-placement-timeout 0`` lifts it).
The boxes per port that were tried are listed in Floorplan attempts.

The middle band started at column 34 until release 1.1. Because the
static placer legalises into the regions only at the end, every middle cell
that its solver had put further left was moved onto the band's edge. On the
release 1.1 seeds, columns 36 to 47 held 85 % of their LUT sites against
about 70 % elsewhere, and columns 30 to 35 stayed nearly empty. router2's
congestion map of seed 7 put 77 % of the overused wires in columns 32 to
63 at its best iteration (20,557 overused wires), mostly under the history
capture and the merge engine's crossbars and reorder buffers, and router1
did not finish that seed or seed 19. With the band starting at column 26,
the same netlist placed evenly across the columns (2,600 to 3,100 LUTs in
every six columns) and routed in 31 and 26 minutes on seeds 7 and 19, and
all four seeds of ``32ba2ca`` routed in 23 to 26 minutes (Full-size run of
32ba2ca).

The floorplan moved the worst ``clk_link`` paths from inside the ports to
the nets that it does not hold. The ports' reset copies and the crossings'
tick parity copies stayed in the middle and reached loads 24 to 57 tiles
away, and the middle became congested, so that the register read path in
``hub_regs`` left ``clk_sys`` at 49.74 MHz on seed 1. With the ports' reset
copies held to their sides, seed 1 reached 109.53 MHz on ``clk_link`` and
64.70 MHz on ``clk_sys`` (Floorplan attempts, run K), but that has not been
tried on the other seeds. ``make full PLACE_OPTIONS=--placer static``
places without the floorplan, for comparison.

Detector flops
--------------

A crossing with a 4 ns window is safe only where its route is short and of
known length. ``constraints/detectors.txt`` lists such flop groups, one per
line: the launching flop, the flops that sample it and a logic tile.
``flow/floorplan.py`` holds every flop of the group to a region of that
tile and the one to its right, so each sampler lies in the same tile as
the launching flop or the next one. A name is the register's instance path
without the ``_TRELLIS_FF_Q`` suffix that synthesis adds, and it must name
exactly one flop. For example,

::

   clocks.link_toggle clocks.early_sample clocks.late_sample X32/Y91

would hold the ``CLKDIVF`` phase check's toggle flop and its two probe
flops to X32/Y91 and X33/Y91. Block RAM rows cannot be named. A name that
matches no flop or several, or a tile without a logic slice, stops place
and route with an error.

No group is held today. The phase check's probes now sit 3.5 ns after a
``clk_link`` edge, and its 3.5 ns window leaves 2.6 ns for clock-to-out
and route (Clock and reset plan, Clock crossings). With the earlier 2 ns
window and its 1.1 ns, the three flops met the bound only in the same or
the next tile. Neighbours took 0.77 to 0.94 ns in the fourth full-size
run, in run F and on seeds 19 and 42 of the smaller complete design, while
flops two to five tiles apart took 1.13 to 1.28 ns on seeds 19 and 1
(Full-size runs of the smaller complete design), nine and 13 tiles apart
took 1.43 and 1.57 ns on seed 7 of the full-size run with the floorplan,
and the four seeds of the full-size run at ``68d1202`` took 0.91 to
2.09 ns, all within 2.6 ns.

Held to two tiles of the middle (X60/Y48), placement did not get through
legalisation on any of four seeds (Floorplan attempts, run J), most likely
because other units had already filled those tiles' slices and the flops'
solved positions lay 40 rows away. Without a hold the placer put them in
rows 88 to 93 on every routed seed, and columns 32 and 33 of those rows
stayed almost empty, so the group was tried at X32/Y91. The static placer
then sat in strict legalisation for 25 minutes on seed 1 of the ``b0da7a2``
netlist, where the same run without the group legalised in under 8, and the
hold was dropped again. Pinning each flop to its own slice through the
``BEL`` attribute would avoid the search, but with flops fixed that way
nextpnr 0.11 stopped in the annealing refinement on an assertion (run G).
The phase check's routed delay therefore depends on the placement and is
read on each seed by the crossing check.
