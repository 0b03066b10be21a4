Full-size run of 32ba2ca
========================

This run placed and routed ``32ba2ca`` from a clean clone with an empty
build folder (``make -k full``, four seeds side by side). It has two
changes against release 1.1: each crate port takes its ``rst_link`` set
from a ``clk_sys`` copy of ``link_hold`` of its own (``14ee97e``), and the
middle band of the floorplan starts at column 26 instead of 34
(``32ba2ca``). Every seed routed, in 23 to 26 minutes. ``clk_link`` is met
on seeds 7 and 42 and missed on seed 1 (113.21 MHz) and seed 19 (124.98
MHz), and every other clock, hold, the crossing check and the RGMII budget
pass on all four.

The release-length set, coverage and the netlist checks were started on
the same clone and stopped after about 25 minutes, once the next RTL
changes (below) were made, so this run has no simulation results of its
own.

Why the floorplan changed
-------------------------

Seeds 7 and 19 of release 1.1 did not route in 160 minutes. Counting the
placed LUTs of those seeds by column showed a pile-up at the left edge of
the middle band: columns 36 to 47 held about 7,200 LUTs (85 % of their
sites) against 2,600 to 3,100 in every other six columns, and columns 30
to 35 only about 1,260. The static placer solves without the regions and
legalises into them at the end, so every middle cell that its solver had
put left of column 34 landed on the band's edge.

router2 was run on the placed design of seed 7 with ``--router2-heatmap``
to see where the overuse lay (three threads, stopped by a 25-minute
time-out). It reached its fewest overused wires at iteration 7 (20,557)
and rose after that. At iteration 8, 77 % of the overuse was in columns
32 to 63::

    x  32.. 39    7225   16.7 %
    x  40.. 47   11046   25.6 %
    x  48.. 55    8137   18.8 %
    x  56.. 63    6803   15.7 %
    x  64.. 71    4036    9.3 %

The LUTs in the hottest box (columns 30 to 59, rows 20 to 69) were mostly
the history capture (1,513 of its 2,198) and the merge engine's crossbars
and reorder buffers.

The release 1.1 netlist was then placed again with ``FLOORPLAN_MIDDLE``
set, on seeds 7 and 19, and routed with router1 as ``make full`` does:

.. list-table::
   :header-rows: 1

   * - Middle band
     - Seed
     - Routing
     - ``clk_link``
   * - 34 to 92 (release 1.1)
     - 7, 19
     - Stopped after 161 and 164 minutes, unrouted
     -
   * - 26 to 92
     - 19
     - 26 minutes
     - 130.36 MHz, met
   * - 26 to 92
     - 7
     - 31 minutes
     - 124.70 MHz, one endpoint at -0.019 ns (``parent.state`` into the
       upstream status word)

A third layout (middle 26 to 88, left 2 to 42, right 76 to 124) was
slightly behind over its first 14 minutes of routing and was stopped to
free cores for this run. The middle band of 26 to
92 went into ``32ba2ca``.

Results
-------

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
     - 113.21, -0.833 ns
     - 79.81
     - 165.59
     - 594.53
     - 0.059 ns
     - Pass
     - Pass
     - 22.5 min
   * - 7
     - 126.26, met
     - 77.83
     - 172.00
     - 597.37
     - 0.059 ns
     - Pass
     - Pass
     - 22.5 min
   * - 19
     - 124.98, -0.001 ns
     - 82.12
     - 159.39
     - 623.05
     - 0.059 ns
     - Pass
     - Pass
     - 25.7 min
   * - 42
     - 127.34, met
     - 80.60
     - 162.79
     - 613.87
     - 0.059 ns
     - Pass
     - Pass
     - 23.2 min

Placement took about 7 minutes a seed. The design uses 59,730
``TRELLIS_COMB`` (71 %) and 47,982 flops. The ``rst_link`` release class
now passes with 2.07 to 2.37 ns of slack on every seed, each worst path
starting at a port's own ``hold_copy`` (it missed by 0.002 ns on seed 1 of
release 1.1). ``make synth`` into a second empty folder gave a netlist
that ``scripts/compare_netlists.py`` finds identical apart from source
directories (465 modules, 102,115 cells).

.. image:: full-size-32ba2ca-placement.png
   :alt: Placement of seed 1, one colour per unit

Worst ``clk_link`` paths
------------------------

From ``flow/setup_endpoints.py`` on each routed SDF (66,771 endpoints):

.. list-table::
   :header-rows: 1

   * - Seed
     - Worst paths
   * - 1
     - ``upstream.receiver.window_ready`` into ``change_start`` (LSR,
       -0.833), ``change_up`` (CE, -0.824) and ``probe_start`` (LSR,
       -0.629); the time base's ``origin_copy`` into ``restart_match``
       (-0.191); the receiver's ``frame_tick`` into the divider's
       ``dividend`` (-0.033, six endpoints)
   * - 7
     - ``parent.state`` into ``read_state`` (LSR, 0.080);
       ``origin_copy`` into ``restart_match`` (0.215)
   * - 19
     - ``window_ready`` into ``change_up`` (CE, -0.001); crate 1's
       ``core_time`` into its report status (0.029)
   * - 42
     - ``parent.state`` into ``null_count`` and ``residual_value`` (CE,
       0.147 and 0.242)

On seed 1 the ``window_ready`` flop sat at X118/Y64 beside the divider
whose compares feed it, and the four LUTs of the decision at rows 24 and
57, so each of three hops took 1.9 to 2.1 ns::

    0.545  upstream.receiver.window_ready_TRELLIS_FF_Q/Q
    2.691  upstream.receiver.window_ready_LUT4_C/C
    3.233  upstream.receiver.window_ready_LUT4_C_Z_LUT4_D/D
    4.169  upstream.receiver.window_ready_LUT4_C_Z_LUT4_D_Z_LUT4_D/D
    6.232  upstream.receiver.window_ready_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D/D
    8.290  upstream.receiver.change_start_TRELLIS_FF_Q_LSR_LUT4_Z/D
    8.696  upstream.receiver.change_start_TRELLIS_FF_Q/LSR

The flag cannot be registered once more, because the divider settles at
frame tick 21 and the window command is fixed at tick 22 by the tracker's
lag. Synthesis had put ``window_ready`` at the front of the decision's
LUT cone, so the next change builds every other term of each decision on
its own (kept nets) and lets the flag in only at the last LUT. The
restart compare gets ``O + 3`` from a register, and the upstream status
word takes the parent block's two state flags a tick late (the -0.019 ns
path of the trial).

Not run
-------

The release-length set, coverage, the netlist smoke test, the four-state
run, the planted faults and ``make sizes`` were not completed on this
commit. ``ecppack`` packed seed 1 even though it missed. The CI suite passed on ``14ee97e`` (30
runs, the RTL of this run less the floorplan).
