Clock and reset plan
====================

Every crate link and the core run from the main PLL, so every crossing
among them has a fixed phase and a fixed latency. The parent's clock has its
own PLL and edge clock because it meets our clocks only in the upstream
FIFO, and the RGMII receive clock is the one truly asynchronous clock in
the design.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Primitive and network
     - Users
   * - ``clk_ref``
     - 125 MHz
     - Jitter cleaner, LVDS input on the LLC PLL pair AD1/AE1 (bank 6, a
       C/D pair)
     - Main PLL input only
     - Main PLL
   * - ``eclk_main``
     - 250 MHz
     - Main PLL ``CLKOP``
     - ``ECLKBRIDGECS1`` and ``BRGECLKSYNC1`` onto ECLK1 of banks 2, 3, 6
       and 7
     - Every crate ``IDDRX2F`` and ``ODDRX2F`` (``rxd``, ``txd``,
       ``fclk``), ``ptxd``
   * - ``clk_link``
     - 125 MHz
     - ``CLKDIVF`` /2 of ECLK1 on the left side
     - Primary clock network
     - Crate ports, time base, upstream transmit, RGMII transmit, link
       sides of the crossings, gearbox slow clock in banks 2, 3, 6 and 7
   * - ``clk_sys``
     - 62.5 MHz
     - Main PLL ``CLKOS``, edges midway between ``clk_link`` edges
     - Primary
     - Merge engine, registers, host port core, sequencer tables, history,
       monitor
   * - ``clk_check``
     - 125 MHz
     - Main PLL ``CLKOS2``, 2 ns after ``clk_sys``
     - Primary
     - Start-up phase detector, on both edges
   * - ``eclk_parent``
     - 250 MHz
     - Parent PLL ``CLKOP``, from ``up_pclk`` on the URC PLL pair C28/D28
       (bank 2)
     - ECLK0 of bank 2
     - Upstream ``IDDRX2F``
   * - ``clk_parent``
     - 125 MHz
     - ``CLKDIVF`` /2 of bank 2 ECLK0 on the right side
     - Primary
     - Upstream receive core, FIFO write side
   * - ``clk_rgmii_rx``
     - 125 MHz
     - PHY ``RXC`` on a ``PCLKT`` pin in bank 0
     - Primary
     - RGMII receive, Gray FIFO write side

``rgmii_txc`` and ``phy_mdc`` are outputs made from ``clk_link`` and
``clk_sys`` by an output register, and nothing inside the hub is clocked by
them.

PLL settings
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Main PLL (LLC)
     - Parent PLL (URC)
   * - Input
     - 125 MHz, ``clk_ref``
     - 125 MHz, ``up_pclk``
   * - VCO
     - 500 MHz
     - 500 MHz
   * - ``CLKOP``
     - /2, 250 MHz, feedback
     - /2, 250 MHz, feedback
   * - ``CLKOS``
     - /8, 62.5 MHz
     - /2, 250 MHz, ``eclk_parent``, stepped by the phase search
   * - ``CLKOS2``
     - /4, 125 MHz, 2 ns (one VCO period) after ``CLKOS``
     - /4, 125 MHz, never stepped, for the activity check only
   * - ``REFCLK``
     - Start-up sequencer clock
     -
   * - Dynamic phase step
     - 250 ps, an eighth of the VCO period (assumed)
     - 250 ps (assumed)

The static ``CLKOS`` phase is set so that ``clk_sys`` edges arrive at the
crossing flops 4 ns after the ``clk_link`` edges in the right ``CLKDIVF``
phase. It absorbs the difference in insertion delay between the
``CLKDIVF`` path and the ``CLKOS`` path, which is read from the first routed
design and then fixed. The check clock keeps its offset from it.
The ULC PLL is unused. The LRC PLL is kept for the fallback below. The
main PLL's dynamic phase port also serves the sub-bit null of start-up
step 5, in which ``parent_clocks`` steps all four outputs by the same
number of steps while the sequencer waits.

Edge clocks
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - ECLK0
     - ECLK1
     - Gearbox slow clock
   * - 7
     - left
     -
     - ``eclk_main`` (crates 0, 1)
     - ``clk_link``
   * - 6
     - left
     -
     - ``eclk_main`` (crates 2, 3)
     - ``clk_link``
   * - 2
     - right
     - ``eclk_parent`` (``prxd``)
     - ``eclk_main`` (crates 4, 5, ``ptxd``)
     - ``clk_parent`` on ECLK0, ``clk_link`` on ECLK1
   * - 3
     - right
     -
     - ``eclk_main`` (crates 6, 7)
     - ``clk_link``

The right-side gearboxes run on the bridged ECLK1 with ``clk_link`` from
the left ``CLKDIVF`` as their slow clock. The first place and route must
show that nextpnr routes the bridge to ECLK1 in banks 2 and 3 and that the
edge-to-slow-clock relationship there meets the gearbox's window. If it
does not, a second cleaner output on the LRC PLL pair (AD32/AE32, bank 3)
feeds the right banks, with its own ``CLKDIVF`` and its own phase check.

Reset plan
----------

Each domain has its own reset from ``clock_reset``. Every reset is asserted
at once when the main PLL loses lock and released on the third edge of its
own clock, in the order of the start-up sequence in the Timing hub
specification.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Released
     - Release crossing
   * - ``eclk_stop``, ``io_reset``
     - ECLK sync, ``CLKDIVF``, every gearbox
     - Start-up step 2
     - Sequencer on the PLL reference output, at fixed cycle counts
   * - ``rst_sys``
     - ``clk_sys``
     - Start-up step 6
     - Three ``clk_sys`` flops
   * - ``rst_link``
     - ``clk_link``
     - Start-up step 6
     - Three ``clk_link`` flops. Tick 0 may fall on either parity against
       ``clk_sys``
   * - ``rst_rgmii_rx``
     - ``clk_rgmii_rx``
     - Start-up step 6
     - Three ``clk_rgmii_rx`` flops
   * - ``rst_parent``
     - ``clk_parent``, bank 2 ECLK0
     - Upstream FIFO start-up
     - Three ``clk_parent`` flops, asserted at once. Asserted alone when
       the parent clock is lost and for every FIFO restart
   * - ``phy_reset_n``
     - PHY
     - 10 ms after ``rst_sys`` is released
     - Output pin

The ``fclk`` pattern is a constant into each ``ODDRX2F``, so the forwarded
clocks keep running through every reset except ``io_reset`` and the stop of
the edge clocks in start-up step 2.

Clock crossings
---------------

nextpnr treats our clocks as unrelated, does not time paths between them
and ignores false-path commands. A script therefore reads the routed delay
of every crossing path (clock-to-out, logic and route, from the launch flop
to the capture flop) from the nextpnr report and fails unless it lies inside
the window below. A missing crossing, an unreadable report or a path that
the script cannot classify is a failure. In practice the script applies the
narrow 4 ns window (less setup) to every ``clk_link`` and ``clk_sys`` path,
with two exceptions. The gearbox reset changes only while the edge clocks
are stopped and 8 ``clk_sys`` cycles before they restart, so its paths from
``clocks.gear_reset`` must end at a gearbox reset pin and arrive within
120 ns. ``tb_clock_reset`` checks that the restart comes at least 120 ns
after the release. The second ``rst_link`` flop and its copies are set by
``link_hold`` like the first, but at the first ``clk_link`` edge after the
release their input is still 1, so their set has until the second edge,
12 ns after the ``clk_sys`` edge, to end.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Carries
     - Method
     - Window
     - Latency
   * - ``clk_link`` to ``clk_sys``
     - Results, release strobe, ``running``
     - Fixed phase, ``link_to_sys``
     - 3.1 ns
     - 4 or 12 ns from the even tick, fixed for a given start
   * - ``clk_sys`` to ``clk_link``
     - Merged frames, triggers, register settings, schedule tables
     - Fixed phase, ``sys_to_link``
     - 3.1 ns
     - 12 or 4 ns to the next even tick, fixed for a given start
   * - ``clk_sys`` to ``clk_link``, RGMII transmit
     - Transmit bytes and control
     - Fixed phase, as ``sys_to_link``
     - 3.1 ns
     - As ``sys_to_link``
   * - ``clk_link`` to ``clk_sys``, link status
     - ``link_report_t`` words
     - Fixed phase, ``link_to_sys``
     - 3.1 ns
     - 4 or 12 ns from the even tick, fixed for a given start
   * - ``clk_link`` to ``clk_sys``, time
     - Time for ``TIME_LO``
     - Fixed phase, ``link_to_sys``
     - 3.1 ns
     - 4 or 12 ns from the even tick, fixed for a given start
   * - ``clk_parent`` to ``clk_link``, parent phase detector
     - A ``clk_parent`` toggle into the first of two ``clk_link`` flops
     - Sampled on purpose at the coincident edge
     - Same route delay as the FIFO write enable, within 0.5 ns
     - None, it only places the edges
   * - ``clk_parent`` to ``clk_link``, FIFO write enable
     - First flop of the three-flop read-enable chain
     - Phase-compensation FIFO after PLL phase alignment
     - 2.85 ns
     - 28 ns, the same after every reset
   * - ``clk_parent`` to ``clk_link``, FIFO data
     - Received words
     - Read 28 ns after the write
     - 26.85 ns
     - 28 ns, fixed
   * - ``clk_rgmii_rx`` to ``clk_sys``
     - Received bytes and frame marks
     - Gray-code asynchronous FIFO, 16 entries, two-flop pointer
       synchronizers
     - Pointer bits 8.0 ns, data 16.0 ns
     - 3 to 4 ``clk_sys`` cycles, free
   * - Any to ``clk_sys`` or ``clk_link``, status
     - Cleaner lock and holdover, PLL locks, ``phy_int_n``, clock activity
       toggles, link up bits
     - Two-flop synchronizers, one bit each
     - One period of the capturing clock
     - 2 to 3 cycles, free

Windows
~~~~~~~

Each window is the time from the launch edge to the capture edge less the
flop setup (0.2 ns, assumed), the clock skew left after the static phase
has been set (0.5 ns, assumed) and the jitter between the two PLL outputs
(0.2 ns, assumed).

``clk_link`` to ``clk_sys``. Data is launched at an even ``clk_link`` edge
and held for two ticks, and ``clk_sys`` has exactly one rising edge in that
time, 4 ns after one of the two ``clk_link`` edges. When it follows the
even edge, the path must fit in 4.0 - 0.2 - 0.5 - 0.2 = 3.1 ns and hold has
12 ns. When it follows the odd edge, setup has 12 ns and the next launch
comes only 4 ns after the capture, which leaves 4.0 - 0.5 - 0.2 = 3.3 ns
of hold margin. A pulse presented during an odd tick is therefore seen in
``clk_sys`` 12 or 20 ns after the start of its tick.

``clk_sys`` to ``clk_link``. Data is launched at a ``clk_sys`` edge and
captured by the next ``clk_link`` edge that starts an even tick, which is
either 4 ns or 12 ns later. The capture flop is enabled only at even ticks.
The narrow case gives the same 3.1 ns.

The time base may start on either parity, because ``rst_link`` is released
by its own synchronizer. The round trip from ``clk_link`` through
``clk_sys`` and back is 16 ns of crossing either way (4 out and 12 back, or
12 out and 4 back), so every latency seen at the pins is the same for both.
Both directions are therefore held to the narrow window.

The 3.1 ns window is far shorter than a route from a port at the die edge
to the merge engine. The ``clk_link`` holding register of each
``link_to_sys`` is therefore placed beside its ``clk_sys`` capture register
next to the merge engine, and the long route from the port to the holding
register is an ordinary ``clk_link`` path that nextpnr times at 8 ns.

Upstream FIFO. After phase alignment every ``clk_parent`` edge lies 4 ns
before a ``clk_link`` edge, within one phase step (0.25 ns). The search
finds the edge as the detector flop sees it, so a detector route that is
longer than the write enable's by some amount moves the write enable's
window by the same amount. The two routes must therefore match within
0.5 ns, which the crossing script does not check yet. Two PLLs add
0.5 ns of skew. The first flop of the enable chain therefore has
4.0 - 0.2 - 0.5 - 0.25 - 0.2 = 2.85 ns. A word is read 28 ns after it was
written, so the data paths have 28.0 - 1.15 = 26.85 ns.

RGMII FIFO. Each Gray pointer bit must reach its first synchronizer flop
within one write period (8.0 ns), so that the bits of one pointer value can
never arrive more than one increment apart. Data is read at least one
``clk_sys`` cycle after the synchronized pointer shows it, so data paths
have 16.0 ns.

Status synchronizers carry one independent bit each and have no data
window. Their route to the first flop is held to one period of the
capturing clock, so that the latency stays within three cycles. The path
between the two flops is in one domain and nextpnr times it.

Hold
----

nextpnr-ecp5 does no hold analysis and prints nothing about hold, so a
clean log proves nothing. ``make hold`` therefore runs
``scripts/check_hold.py`` on the routed SDF of the committed seed. For each
input of a flop, I/O register, block RAM or distributed RAM that has a hold
check in the SDF, it takes the earliest arrival from any launching clock
pin of the same clock (launch insertion, clock-to-out, logic and routes,
all at their minimum) and requires it to come after the capture pin's
maximum insertion plus the hold time. Pins belong to one clock when they
trace back through the clock buffers to the same source, and the min/max
spread of the clock path that they all share is credited back once. The
check fails on any negative slack, on an SDF line that it cannot read, on a
truncated or missing file, and on a clock that has flops but no checked
endpoint. The phase detector's probe clocks (``clk_probe_early`` and
``clk_probe_late``) are the exception. Each clocks one flop that samples
``clk_link``, so the make target declares them crossing-only, and the check
then fails if either of them does have a path of its own.
``check_timing.py`` takes its hold verdict from the check's result file and
fails without one.

What the check cannot see comes from nextpnr's SDF. The global buffers and
the global network carry 0 ps, and the PLL, ``CLKDIVF`` and edge clock
cells have no input-to-output delay, so clock skew across the global
network and the static PLL phase are missing. Routes and cells do carry
distinct minimum and maximum delays, the minimum being about 0.8 of the
maximum. With these figures a flop's clock-to-out minimum (0.329 ns) is
longer than the largest hold time (0.278 ns, a distributed RAM write
address), so a violation within one clock can only come from a difference
in clock insertion, for example a clock on fabric routing. The gearbox I/O
registers carry fixed figures (0.5 ns clock-to-out, no hold time) rather
than device data, and their edge clock side has no timing at all. Paths
between clocks are left to the crossing check above. Paths from pins and
constants are not checked, and distributed RAM has no arc from its write
clock to its read data. A capture on the falling edge is checked against
the launching edge itself, which is pessimistic by half a period.
