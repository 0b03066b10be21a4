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
   * - ``clk_probe_early``, ``clk_probe_late``
     - 62.5 MHz
     - Main PLL ``CLKOS2`` and ``CLKOS3``, 3.5 ns and 7.5 ns after ``clk_sys``
     - Primary
     - Start-up phase check, one flop each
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
   * - ``CLKOS2``, ``CLKOS3``
     - /8, 62.5 MHz, 3.5 ns and 7.5 ns after ``CLKOS`` (``CPHASE`` 8 and
       10, ``FPHASE`` 6 on both)
     - ``CLKOS2`` only: /4, 125 MHz, never stepped, for the activity check
   * - ``REFCLK``
     - Start-up sequencer clock
     -
   * - Dynamic phase step
     - 250 ps, an eighth of the VCO period (assumed)
     - 250 ps (assumed)

The static ``CLKOS`` phase is zero (``CLKOS_CPHASE`` 7 with a divider of
8), so ``clk_sys`` edges are meant to fall midway between ``clk_link``
edges. The insertion delay of the edge clock and ``CLKDIVF``, which
``clk_link`` has and ``clk_sys`` lacks, is not compensated, because nextpnr
does not model it and no device figure is at hand. The crossing windows
carry it inside the assumed 0.5 ns of skew. A larger difference comes out
of the divider phase check's probe route first, so that figure must be
confirmed on a device before the windows are trusted. We take a static
``FPHASE`` step to be the same eighth of a VCO period as a dynamic step,
and later for a higher value (assumed), as the PLL model does.
The ULC PLL is unused. The LRC PLL is kept for the fallback below.

The main PLL's dynamic phase port also serves the sub-bit null, in
start-up step 5 and after every return of the parent clock. There
``parent_clocks`` steps all four outputs later, one step at a time, so
that ``clk_link`` and ``clk_sys`` are never more than a step apart (Timing
hub specification, Sub-bit phase to the parent). The cleaner pulls the
main PLL along while it locks to the parent, so a null waits for its lock
before it measures. The sequencer owns the port until step 5 and takes it
back at every loss of lock, and at every pass through step 1 it reloads
the static phase of all four outputs with ``PHASELOADREG``, so a restart
never inherits steps from the pass before. We reload rather than pulse
the PLL's ``RST``, because ``RST`` stops ``clk_sys``, on which the
sequencer runs, and a pulse that ends by itself would need a clock from
outside the PLL. That the reload restores the static phase is assumed, as
is whether the PLL would keep its steps over a relock without it.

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

Each domain has its own reset from ``clock_reset``. Every reset is released
on the third edge of its own clock, in the order of the start-up sequence
in the Timing hub specification. When the main PLL loses lock,
``rst_link`` is set at once. The other resets come from the sequencer,
which sees the lock through two ``clk_sys`` flops, so they are asserted on
the third ``clk_sys`` edge after the loss. Our PLL model stops its outputs
with the reference, so in simulation that is the third edge after the
clocks return.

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
     - Two ``clk_link`` synchronizer flops, then a gate that opens only at
       the start of an even tick, a middle flop and the release flop, so
       that tick 0 is always an even tick. Each of the five release copies
       is a chain of three flops fed from the gate's input and drives one
       group of loads (``RESET_*`` in ``hub_top``). The upstream crate side
       has a copy apart from the rest of the upstream port, because one
       copy for both was placed 3.9 ns from the crate side's transmitter.
       Each crate port and each link of the link monitor gets a chain of
       two (``rst_link_ahead``) and makes the third flop itself, once per
       block
   * - ``rst_rgmii_rx``
     - ``clk_rgmii_rx``
     - Once ``RXC`` has run for 64 ``clk_sys`` cycles after start-up step
       6, and again after each ``RXC`` stop
     - Three ``clk_rgmii_rx`` flops. The host port takes the second and the
       set, and makes the third flop itself for its receiver, frame parser
       and receive queue, so that each block's reset starts beside it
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

``clk_sys`` runs at half the rate of ``clk_link`` from the same PLL, and
start-up puts every ``clk_sys`` rising edge midway between two ``clk_link``
edges. Of the two ``clk_link`` edges in each ``clk_sys`` period, one comes
12 ns before the next ``clk_sys`` edge and one 4 ns before it. We call the
tick that begins at the first kind odd and the other even. Every transfer
between the two clocks uses the 12 ns gap. ``link_to_sys`` loads its stage
on the edge that begins an odd tick, and ``clk_sys`` takes it 12 ns later.
``sys_to_link`` takes ``clk_sys`` data on the edge that begins an even tick,
12 ns after the ``clk_sys`` edge that launched it. Each stage holds its data
for two ticks, so the next launch comes 4 ns after the capture.

Tick parity
~~~~~~~~~~~

The parity is found by a detector in ``clock_reset``. A ``clk_sys`` flop
toggles on every edge and one ``clk_link`` flop samples it. The toggle
launched at a ``clk_sys`` edge reaches the sample at the ``clk_link`` edge
4 ns later, so the sample changes at the start of every odd tick. This flop
pair is the one crossing with a 4 ns window, and the crossing check bounds
its routed delay from both sides on every seed. A route longer than about
4 ns would turn the parity round, which the unit testbench of
``clock_reset`` shows by sweeping the route from 0.5 ns to 11 ns.

``link_phase`` then runs free in ``clk_link`` and follows the detector. It
turns round only after two ticks in a row disagree, so one bad sample cannot
move it, and it counts as valid after 31 ticks in agreement. None of these
flops is reset, so the parity is known through every domain reset. The
crossings take their own copies of it (``parity_copy`` in ``hub_top``).
``rst_link`` is released only when the parity is valid and only on the edge
that begins an even tick, so tick 0 is even after every start and every
``clk_link`` reset, and every crossing has one latency. If the parity is
ever lost while ``clk_link`` runs, ``STATUS`` bit 17 records it.

Crossing check
~~~~~~~~~~~~~~

nextpnr treats our clocks as unrelated, does not time paths between them
and ignores false-path commands. ``scripts/check_crossings.py`` therefore
walks the routed SDF of every seed from every launch flop to every capture
flop of another clock and sorts each path into a class of
``constraints/crossings.csv``. A path that fits no class fails, as does a
class that no path fits, an unreadable file or a clock net with no name in
``constraints/clock_names.csv``. ``tests/test_check_crossings.py`` runs the
check on small routed designs that break each rule.

A class names its launch and capture cells by a pattern on the cell name,
on the cell's source line, or on either. Synthesis can name a flop after
the net it drives rather than the register that made it, so the output
register of ``link_to_sys`` in a link's monitor crossing was routed as
``monitor.g_link[8].report_up`` and a ``sys_to_link`` capture as
``upstream.crate_side.request_write``. Both are still the crossing
modules' own registers, on the same edge and enable. The two crossing
classes therefore also take any ``clk_sys`` flop made in
``rtl/link_to_sys.sv`` and any ``clk_link`` flop made in
``rtl/sys_to_link.sv``. ``flow/export_clocks.py`` writes each cell's
source line into ``clocks.json``, and the check stops with an error if a
class asks for sources and the file has none. A class can also name a
second class (``match_class``) whose routed delay its own must match
within ``match_ns``.

A distributed RAM written in one clock and read in another has no arc
from its write clock to its read data in the SDF. The check starts such
paths at the RAM's read output, 1.5 ns (assumed) after the write clock
edge, so the words of the upstream FIFO and of the host port's queues are
bounded like any other path. A block RAM clocked on two clocks shows even
less, because its read data leaves on the read clock and the crossing
happens inside the array.
The check therefore also reads the routed netlist (``routed.json``) and
finds every RAM whose ports sit on two clocks. For a block RAM those are
the clocks of the ports that write and read. For a distributed RAM they are
the write clock and the clocks of every flop that its read data reaches or
that drives its read address through logic. Each such RAM must be named by
a class of kind ``ram``, or the check fails, and a ``ram`` class that names
no RAM fails as well. A ``ram`` class bounds nothing in the SDF. Its figure
is the least time from a write to the first read of the same word, which
the FIFO's pointer crossing guarantees. ``make crossings`` fails when a
seed's ``routed.json`` is missing.

The RAMs on two clocks at ``a84859d`` are these, from the routed netlist of
seed 1. The upstream FIFO's RAM was the one that no class named when the
check was first run on it.

.. list-table::
   :header-rows: 1

   * - RAM
     - Cells
     - Written on
     - Read on
     - Class
   * - ``host.receive_fifo.storage``
     - 1 ``DP16KD``
     - ``clk_rgmii_rx``
     - ``clk_sys``
     - Host receive queue RAMs
   * - ``host.receive_fifo.descriptors.storage``
     - 4 ``TRELLIS_DPR16X4``
     - ``clk_rgmii_rx``
     - ``clk_sys``
     - Host receive queue RAMs
   * - ``host.transmit_fifo.storage``
     - 1 ``DP16KD``
     - ``clk_sys``
     - ``clk_link``
     - Host transmit queue RAMs
   * - ``host.transmit_fifo.descriptors.storage``
     - 3 ``TRELLIS_DPR16X4``
     - ``clk_sys``
     - ``clk_link``
     - Host transmit queue RAMs
   * - ``upstream.fifo.entries``
     - 1 ``TRELLIS_DPR16X4``
     - ``clk_parent``
     - ``clk_link``
     - Upstream FIFO RAM

Every other RAM (the history, the crossbar tables, the sequencer tables,
the reorder entries, the monitor's words and the scheduler queues) is
written and read on one clock.

A synchronizer or detector flop samples a flop of the launch clock, or for
a few status inputs a pin or PLL output, and never logic. A decode such as ``seq_state == SEQ_PARENT`` can pass through
a wrong value while its inputs change, and the capturing edge can take that
glitch as a one-tick pulse. For every path of kind ``synchronizer`` or
``detector`` the check therefore requires the capture pin's driver in the
SDF to be the launching flop's output itself, so a LUT, carry or any other
cell between the two fails the path. ``make synchronizers`` applies the same
rule to the flattened RTL, before any layout. Every flop whose name marks
it as a first stage (``_meta``, ``_sync``, the probe and detector samples
and ``enable_chain[0]``) must take its data input straight from a flop of
another clock. A ``_meta`` or ``_sync`` flop fed only from its own clock is
a later stage and is counted apart. The few first stages that sample a pin,
a PLL lock output or a constant are listed with their reasons in
``constraints/synchronizer_inputs.csv``, and an entry that matches no first
stage fails. The check runs in the ``unit-flow`` set, reports every first
stage it examined and fails if it finds none. ``tests/test_check_crossings.py``
and ``tests/test_check_synchronizers.py`` plant a decode in front of a
synchronizer and must see both checks fail.

.. list-table::
   :header-rows: 1

   * - Class
     - Carries
     - Bound on the routed delay
     - Latency
   * - ``link_to_sys`` stages
     - Results, release and restart strobes, time, link status words with
       2-bit event counts (one crossing per link in ``link_monitor``)
     - Window of 12 ns, early limit 4 ns
     - Fixed, 12 ns from the stage load
   * - ``sys_to_link`` captures
     - Merged frames, triggers, settings, link settings, upstream register
       requests
     - Window of 12 ns, early limit 4 ns
     - Fixed, 12 ns after the ``clk_sys`` edge
   * - Tick parity detector
     - ``sys_toggle`` to ``sys_sample``
     - Window of 4 ns, early limit 4 ns
     -
   * - Divider phase check
     - ``link_toggle`` to each probe flop, and the probe flops into
       ``clk_sys``
     - Window of 3.5 ns, early limit 0.5 ns, for the probe flops. 12.5 ns
       and 8.5 ns into ``clk_sys``
     -
   * - ``rst_link`` release
     - ``link_hold`` and the copy of it for each crate port and monitor
       link to the set of every ``rst_link`` flop
     - 8 ns
     - Free, then gated to an even tick
   * - Gearbox reset
     - ``gear_reset`` to the reset of every crate gearbox and ``ptxd``
     - 120 ns, and it must end at a gearbox reset pin
     - Released while the edge clocks are stopped
   * - Upstream gearbox reset
     - ``parent.gear_reset`` to the ``up_prxd`` gearbox
     - 64 ns, and it must end at a gearbox reset pin
     - Released while the bank 2 edge clock is stopped
   * - Upstream ``DELAYF`` controls
     - ``MOVE``, ``LOADN`` and ``DIRECTION`` from the upstream eye tracker
     - 8 ns, and it must end at a ``DELAYF`` control pin
     - Within the tick that launched it
   * - Upstream FIFO detector
     - ``parent_toggle`` to ``detect_sync[0]``
     - 8 ns, and within 0.5 ns of the write enable's route below
     - 2 cycles, free
   * - Synchronizers
     - Gray pointers of the host port's queues, status bits, MDIO read
       data, toggles, ``io_reset`` into ``parent.hold_sync``, the
       sequencer's null request and permit into ``parent_clocks``
     - 8 ns to the first flop, whose name ends in ``_meta`` or ``_sync``
     - 2 to 3 cycles, free
   * - Upstream FIFO
     - ``clk_parent`` write enable to the first flop of the three-flop
       read-enable chain, and the FIFO words
     - 2.85 ns for the enable after phase alignment, 26.85 ns for the
       words, which are read 28 ns after the write
     - 28 ns, the same after every reset
   * - Host port queues
     - Words of the receive queue (``clk_rgmii_rx`` to ``clk_sys``) and of
       the transmit queue (``clk_sys`` to ``clk_link``)
     - 16 ns
     - Free
   * - Host port queue RAMs
     - The block RAM and the descriptor RAM of each queue, listed above
     - None in the SDF. A word is read 16 ns or more after its write
     - Free
   * - Upstream FIFO RAM
     - The FIFO's distributed RAM, listed above
     - None in the SDF. A word is read 28 ns after its write
     - 28 ns

A window is the time from the launch edge to the capture edge less the flop
setup (0.2 ns), the clock skew left after the static phase has been set
(0.5 ns) and the jitter between two PLL outputs (0.2 ns), all three
assumed. nextpnr gives the PLL, the divider and the global buffers no
insertion delay, so the skew figure stands in for everything the SDF cannot
show. The early limit requires the earliest arrival, less the hold time and
the skew, to come after the capturing edge that many nanoseconds before the
launch. For a two-cycle path that is the capture 4 ns before the next
launch. A 12 ns window thus leaves 11.1 ns for clock-to-out, logic and
route, and the detector's 4 ns window leaves 3.1 ns.

A sub-bit null that runs while the domains are up moves ``CLKOP`` a step
(250 ps) later four ticks before it moves ``CLKOS``. For those four ticks
in each round the ``link_to_sys`` windows are 250 ps shorter and the
``sys_to_link`` windows and the detector's window 250 ps longer, and the
probes are idle. The order was chosen so that the detector, with the
least room, gains. The routed run of ``aaa2d7c`` (Full-size run after the
probe and worst-class changes) left at least 8.77 ns of slack on the
``link_to_sys`` windows, so the loss is covered there, but the crossing
check does not take it off the window yet.

The crate gearboxes are clocked by ``clk_link``, so nextpnr times their
``DELAYF`` controls as ordinary ``clk_link`` paths. The upstream gearbox is
clocked by ``clk_parent``, while its eye tracker runs in ``clk_link`` after
the FIFO, so the same controls become a crossing. ``DELAYF`` itself has no
clock. The tracker sets ``DIRECTION`` a tick before it raises ``MOVE``, holds
``MOVE`` for one tick and pulses it at most every second tick, and the
receiver counts ``SAMPLE_LAG`` ticks from a control change to the first
word that sees it. All of this holds while each control reaches the
``DELAYF`` within one ``clk_link`` period, which is the class's bound.
The ``MOVE`` pulse width and the settling time after a move are assumed
figures of the specification and not checked here. The upstream gearbox
reset comes from the ``clk_link`` sequencer in ``parent_clocks``, which
releases it 8 ticks after stopping the bank 2 edge clock and restarts the
clock 8 ticks later, so its bound is 64 ns.

For the divider phase check, take a ``clk_sys`` edge at 4 ns with the
right-phase ``clk_link`` edges at 0, 8 and 16 ns and the wrong-phase edges
at 4 and 12 ns. The probes fall at 7.5 and 11.5 ns, each 0.5 ns before a
``clk_link`` edge of one phase or the other. In the right phase the toggle
launched at 8 ns lands between the probes if its route (clock-to-out and
wire) is under 3.5 ns, so the samples differ. In the wrong phase the
toggle launched at 4 ns lands ahead of both probes for the same routes, and
the one launched at 12 ns after both, so the samples agree. A route longer
than 3.5 ns swaps the two verdicts and the wrong phase passes, which is why
the check bounds it. Less the margins above, the route has 2.6 ns. The
early limit of 0.5 ns is met by clock-to-out alone, because the 0.5 ns of
skew cancels it and the flop's minimum clock-to-out (0.329 ns) is longer
than the largest hold time (0.278 ns).

Probes 4 ns apart give the widest range of routes, and we put them as late
as that early side allows. One more ``FPHASE`` step would need 0.2 ns of
wire on the early side. The late side is the one that moves with the
placement, and the insertion delay of the edge clock and ``CLKDIVF``, which
the SDF does not show, delays ``clk_link`` and so adds to the route as
well. The probe samples then reach ``clk_sys`` 12.5 ns and 8.5 ns later.

The ``clock_reset`` unit testbench delays the toggle on its way to both
probes (``+probe_route_ps``). Routes of 0.5 to 3.25 ns pass in both
divider phases, the wrong one being corrected, and routes of 3.75, 5 and
7 ns must fail and do, because the detector then takes the wrong phase for
the right one. The ``CLKDIVF`` model puts ``clk_link`` 0.1 ns after the
edge clock, so the simulated limit is 3.4 ns. From about 7.5 ns the toggle
aliases a whole ``clk_link`` period later and passes again.

The probes first sat 2 ns and 6 ns after ``clk_sys``, which left 1.1 ns
for the route. Each probe clock drives one flop, and nextpnr does not
promote such a clock to the global network on its own. On fabric routing
the probe edge arrived 1.3 to 2.9 ns late, past the next ``clk_link``
edge, and the early limit failed by up to 0.42 ns on seeds 19 and 1
(Full-size runs of the smaller complete design). ``clock_reset`` therefore
puts each probe clock through its own ``DCCA``. The three flops are still
not held together, because that stalled the placer's legalisation
(Floorplan, Detector flops), and on the four seeds of the full-size run at
``68d1202`` the toggle reached the probe flops 0.91 to 2.09 ns after its
clock edge (SDF maxima), so the late side failed by up to 0.84 ns. Against the present figures the same routed delays pass on
all four seeds, with a worst late slack of 0.66 ns and a worst early
slack of 0.40 ns (seed 7). The bound still depends on the placement, and
the crossing check reads it on every seed.

Each two-cycle path has a testbench check on every instance in the
top-level testbench (``sim/tb/crossing_checks.sv``, bound to every
``link_to_sys`` and ``sys_to_link``): a stage must never change on the
``clk_link`` edge just before the ``clk_sys`` edge that takes it, and
``clk_sys`` data must not change between the two ``clk_link`` edges before
its capture. They run in every top-level case, both ``CLKDIVF`` start phases
and each reset alone included, and the planted case
``tests/cases/parity_fault.json`` delays the detector's route by 6 ns and
must see them fire.

A full reset needs one exception. When the reference stops, our PLL model
stops every output at once, and it may stop them just after the
``clk_link`` edge that loads a stage, before the even edge and the
``clk_sys`` edge that would follow. When the reference returns, the first
``clk_sys`` edge can come before any ``clk_link`` edge and take that stage.
The data has then been stable for the whole stop (2 us in the testbench)
and is taken once, and ``rst_link``, set since the loss of lock, clears the
stage on the next ``clk_link`` edge. The ``link_to_sys`` check therefore
compares only when the last ``clk_link`` edge lies less than 12 ns before
the ``clk_sys`` edge, which every running pair of clocks meets (4 ns in the
right divider phase, 0 or 8 ns in the wrong one). A stage loaded on the
wrong parity is still caught, because it changes 4 ns before the capture. The
``sys_to_link`` check needs no such exception, because ``rst_link`` is set
for the whole stop.

Upstream FIFO. After phase alignment every ``clk_parent`` edge lies 4 ns
before a ``clk_link`` edge, within one phase step (0.25 ns). The search
finds the edge as the detector flop sees it, so a detector route that is
longer than the write enable's by some amount moves the write enable's
window by the same amount. The two routes must therefore match within
0.5 ns. The crossing check gives ``detect_sync[0]`` a class of its own and
compares its routed delay with the write enable's at both corners, each
taken as the arrival at the capture pin less the capture clock's arrival.
A pair that differs by more fails, even when each route meets its own
class (a 6 ns detector route against a 1.5 ns enable route, for example,
which would leave the enable chain about 0.5 ns short of hold). Two PLLs add
0.5 ns of skew. The first flop of the enable chain therefore has
4.0 - 0.2 - 0.5 - 0.25 - 0.2 = 2.85 ns. A word is read 28 ns after it was
written, so the data paths have 28.0 - 1.15 = 26.85 ns.

RGMII FIFO. Each Gray pointer bit must reach its first synchronizer flop
within one write period (8.0 ns), so that the bits of one pointer value can
never arrive more than one increment apart. Data is read at least one
``clk_sys`` cycle after the synchronized pointer shows it, so data paths
have 16.0 ns. The host port's transmit queue is the same Gray FIFO from
``clk_sys`` to ``clk_link``. There the pointer reaches its first flop on
the ``clk_link`` edge 4 ns after the write at the earliest, so a word is
first used 20 ns after it was written, and the same 16.0 ns is kept.

Status synchronizers carry one independent bit each and have no data
window. Their route to the first flop is held to one period of the
capturing clock, so that the latency stays within three cycles. The path
between the two flops is in one domain and nextpnr times it.

Every synchronizer and every ``sys_to_link`` capture takes its input
straight from a flop of the launching clock, a pin or a PLL's lock output,
because a decode of several bits can glitch when they change together, and
the capturing edge may take the glitch. The start-up sequencer's null
request is a ``clk_sys`` flop that is set and cleared on the same edge as
the sequencer enters and leaves step 5, so ``parent_clocks`` sees the
request with the same timing as the state itself. The null permit is a
``clk_sys`` flop that rises a cycle after the sequencer enters step 5 and
falls on the edge at which it takes the phase port back. ``hub_top`` copies
the parent phase-stable level, the inverse of a ``parent_clocks`` flop,
into a ``clk_link`` flop before the clock registers take it, so
``CLOCK_STATUS`` bit 10 follows it a tick later. The upstream port's enable
strobe is a ``clk_sys`` flop that follows ``rst_sys`` a cycle later, so
after a ``clk_sys`` reset the link side first takes the enable register one
``clk_sys`` cycle later. The set of the ``rst_link`` flops is the one
exception. It is ``link_hold`` or the loss of main PLL lock, so that the
loss sets ``rst_link`` at once. Only one of the two terms changes at a
time, because ``link_hold`` falls only in start-up step 6, long after the
lock has returned, so the set cannot glitch.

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
network and the static PLL phase are missing. The check therefore takes
0.3 ns of clock skew (assumed) off every hold slack, and the slacks that
``check_timing.py`` reports for each seed are after it. A hold path starts
and ends on one clock from one buffer, so it sees only the spread between
the branches of one primary network. That is smaller than the 0.5 ns of
the crossing windows, which also carry the offset between two PLL outputs
and the uncompensated edge clock and ``CLKDIVF`` delay. The figure must be
confirmed against the device data sheet's primary clock skew, and the
check takes another with ``--clock-skew``. ``tests/test_check_hold.py``
shows a path with 0.148 ns of slack on the SDF alone failing once the skew
is taken off. Routes and cells do carry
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
