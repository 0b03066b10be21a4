Routing congestion of the complete design
=========================================

The complete design (``08faacf``) placed but did not route: router2 fell to
about 17,000 overused wires by its ninth iteration and then rose on every
seed (Full-size run of the complete design). These single-seed runs looked
for the cause with router2's congestion heatmaps, and tried the placement
settings and the size reductions that the maps pointed to. All of them are
seed 1 with three router threads, and each was stopped once the overuse had
turned upward for several iterations.

Commands
--------

::

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json <netlist> \
        --lpf constraints/hub.lpf --placer static --pre-place flow/floorplan.py \
        --router router2 --threads 3 --seed 1 --router2-heatmap <prefix>
    python3 flow/congestion_map.py <prefix>_congestion_by_coordinate_9.csv <picture>

The first line of the table routed the placed design of ``08faacf`` again
(the same placement as the earlier run). The second trial moved the middle
band with ``FLOORPLAN_MIDDLE=24,102``, the third left ``--pre-place`` out,
and the heap trials used ``--placer heap --placer-heap-beta 0.7``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Logic cells
     - Placement
     - Overused wires, lowest (iteration)
     - Then
   * - ``08faacf``
     - 69,679 (83 %)
     - static, floorplan
     - 16,732 (9)
     - 19,586 at 13
   * - ``0835d2d`` (crossbar groups from slice cells)
     - 66,534 (79 %)
     - static, floorplan
     - 19,067 (9)
     - 22,728 at 13
   * - ``0835d2d``
     - 66,534 (79 %)
     - static, middle band 24 to 102
     - 21,295 (9)
     - 21,575 at 10
   * - ``0835d2d``
     - 66,534 (79 %)
     - static, no floorplan
     - 19,127 (9)
     - 19,319 at 10
   * - ``0835d2d``
     - 66,534 (79 %)
     - heap, floorplan
     - none
     - the analytic placer did not finish its first iteration in 50 minutes
   * - ``b2d0b76`` (crate ports, upstream port and link monitor smaller)
     - 61,576 (73 %)
     - static, floorplan
     - 13,058 (10)
     - 13,713 at 12
   * - ``b2d0b76``
     - 61,576 (73 %)
     - heap, no floorplan
     - none
     - legalisation gave up on a flop after 10,001 attempts, and with
       ``--placer-heap-cell-placement-timeout 0`` the analytic placer had not
       finished its first iteration after 40 minutes

Without the floorplan the placer's ``clk_link`` estimate fell to 65.35 MHz
(82.45 MHz with it), because the ports drift away from their pins, and the
overuse was no lower. Moving the middle band outward made it worse. The
static placer settles the middle units' positions before it legalises into
the regions, so the band's width changes little about where they sit.

Where the overuse is
--------------------

On every map the overuse lies in the middle columns, and the sides, where
the crate ports are, stay nearly clear. On ``b2d0b76`` at iteration 9,
columns 48 to 79 hold 77 % of the overused wire-tiles::

    x  40.. 47    1571    5.8 %
    x  48.. 55    4562   16.8 %
    x  56.. 63    7400   27.3 %
    x  64.. 71    5547   20.4 %
    x  72.. 79    3423   12.6 %
    x  80.. 87    1850    6.8 %

.. image:: routing-congestion-b2d0b76.png

Sorted by the unit that drives them, the overused nets of that iteration
are the frame history's (23 %: its holders, their 8-to-1 pick and the drop
count), the merge engine's (19 %: the 384 source bits, which every
crossbar lane reads, and the release epochs sent to the reorder banks), the
crossbars' select copies and table words (10 %), the link monitor's (5 %)
and the result buses into the merge engine and the history (6 %). The
history is small but gathers 16 wide sources into one spot beside the
merge engine.

Cause and fix
-------------

The design is too full in the middle of the die for router2, and taking
logic out helps where placement settings do not: 83 % and 79 % stalled near
17,000 to 19,000 overused wires, 73 % near 13,000. The last design that
routed (``b8d4f81``, before the new units) filled 63 %. After these runs the
history's pick was built from slice cells as well (``016c353``) and the
crate ports were cut again (``b0da7a2``), which brings the logic cells to
58,795 (70 %). The full-size run of that design is recorded on its own.

Not checked
-----------

No routed timing, hold or crossing result comes from these runs. The heap
placer was not run with the floorplan on the smaller netlist, and the
router's own settings were not varied.
