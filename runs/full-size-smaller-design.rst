Full-size runs of the smaller complete design
=============================================

After the routing congestion runs, the complete design was cut from 69,679
logic cells (83 %) to 58,795 (70 %) and taken through ``make -k full`` twice
on seeds 1, 7, 19 and 42, three router threads each: first with the
timing-driven flow of ``08faacf`` (netlist of ``b0da7a2``), then by wire
length and congestion only (``--no-tmdriv``, ``8a30bb5``, the same RTL).

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - ``08faacf``
     - ``b0da7a2``
   * - LUT4 equivalents after synthesis
     - 64,516
     - 54,058
   * - Logic cells after packing (``TRELLIS_COMB``)
     - 69,679 (83 %)
     - 58,795 (70 %)
   * - Flops
     - 51,619
     - 47,310
   * - Block RAMs
     - 70
     - 70
   * - Whole hub, hierarchy kept (``make sizes``)
     - 66,908 (``df7045b``)
     - 55,913

The savings are in ``doc/design.rst``: the crossbar's and the history's
multiplexers from slice cells, the ports' slot arithmetic done once in the
time base, and fewer copies, carry chains and wide multiplexers in the
ports, the upstream port and the link monitor.

Timing-driven run
-----------------

::

    make -k full        # netlist of b0da7a2, flow of ba66dd1

All four seeds placed (static placer, floorplan). router2 brought the
overused wires down further than on any earlier complete design, but every
seed bottomed out and rose again, and the run was stopped after 16 to 19
iterations::

    seed 1   iter=5 13238   iter=10 6880   iter=13 7273   iter=17 9084
    seed 7   iter=5 15059   iter=12 9032   iter=16 10735
    seed 19  iter=5 13509   iter=13 5668   iter=19 7869
    seed 42  iter=5 13936   iter=10 7923   iter=16 9936

The overuse sat in the same middle columns as before (columns 48 to 79 held
79 % of the overused wire-tiles on seed 19 at iteration 13). By driving
unit, the merge engine had 24 % of it, the history 20 %, the crossbars'
selects 10 % and the result epochs into the merge engine and the history
8 %. The placer's estimates on seed 19 were 81.02 MHz for ``clk_link``,
67.34 MHz for ``clk_sys`` and 101.39 MHz for ``rgmii_rxc``. The logs of the
other seeds were overwritten by the next run before their estimates were
copied, so only their router figures above are kept.

Wire-length placement
---------------------

::

    make -k full        # 8a30bb5: PLACE_OPTIONS with --no-tmdriv

The hypothesis was that timing-driven costs let critical connections keep
their overused wires, so the second run placed and routed by wire length
and congestion alone. It never reached the router. Without timing weights
the static placer spread the logic and flops (overlap 4.7 to 5.4 % and 0.5
to 0.6 %) but left the block RAMs at 22.9 % overlap, where the
timing-driven placer finishes after about 600 iterations. After more than
6,000 iterations on every seed the run was stopped and the flow went back
to timing-driven placement (``692d528``)::

    Info: overlap: COMB=99.6%, FF=99.4%, RAM=94.3%, MUL=0.0%     (start)
    Info: overlap: COMB=18.3%, FF=6.3%, RAM=22.9%, MUL=0.0%
    Info: overlap: COMB=4.8%, FF=0.6%, RAM=22.9%, MUL=0.0%       (iteration 6,283, seed 1)

Timing-driven placement, router1
--------------------------------

The timing-driven placements of the first run were written out on all four
seeds (``--no-route --write``) and routed again from them. A placed
design's JSON carries the settings of the run that placed it and nextpnr
takes them over its command line, so ``flow/route_settings.py`` rewrites
them first::

    nextpnr-ecp5 ... --placer static --pre-place flow/floorplan.py --seed <s> \
        --no-route --write placed.json
    python3 flow/route_settings.py placed.json route_input.json [--add] <name=value>...
    nextpnr-ecp5 ... --json route_input.json --no-pack --no-place --router <r> ...

router2 without timing-driven costs (``timing_driven=0``) got further than
before but still turned upward, and wider bounding boxes for each arc
(``router2/bbMargin/x`` and ``y`` of 12 instead of 3) added little::

    seed 19  router2, timing_driven=0            lowest 3,616 (iteration 12), 4,699 at 17
    seed 19  router2, timing_driven=0, margin 12 lowest 2,846 (iteration 14), 4,257 at 20
    seed 19  router2, margin 12                  lowest 3,482 (iteration 16), 4,539 at 22
    seed 1   router2, timing_driven=0            lowest 5,023 (iteration 12)
    seed 1   router2, timing_driven=0, margin 12 lowest 4,336 (iteration 13)
    seed 7   router2, timing_driven=0            lowest 6,878 (iteration 10)
    seed 42  router2, timing_driven=0            lowest 5,634 (iteration 11)

router1 (``router=router1``), which rips up and reroutes arc by arc
instead of negotiating congestion over whole iterations, routed seeds 19
and 1 completely in about 40 minutes each, and seed 42 in about 60
minutes. Seed 7 was still routing when this record was written.

.. list-table:: Routed with router1 (``b0da7a2``)
   :header-rows: 1

   * - Seed
     - ``clk_link`` (125 MHz)
     - ``clk_sys`` (62.5 MHz)
     - ``rgmii_rxc`` (125 MHz)
     - ``clk_parent`` (125 MHz)
     - Hold (``check_hold.py``)
     - ``ecppack``
   * - 19
     - 104.16 (fail)
     - 83.44
     - 151.65
     - 372.02
     - met, worst 0.359 ns on ``clk_link``, 0.317 ns on ``clk_sys``
     - packs
   * - 1
     - 101.25 (fail)
     - 80.04
     - 139.16
     - 468.16
     - met, worst 0.359 ns on both
     - packs
   * - 42
     - 107.09 (fail)
     - 81.08
     - 171.32
     - 534.76
     - met, worst 0.359 ns on ``clk_link``, 0.263 ns on ``clk_sys``
     - packs

.. image:: full-size-smaller-design-placement.png

The picture is seed 1's placement: the ports (colours) on their sides, the
merge engine (grey) in the upper middle, the history (dark red), time base
and sequencer (black), monitor (navy) and host port (brown) below it, and
the upstream port (olive) in the lower right.

The placement was timing-driven, but the route-only runs started without
packing, so nextpnr did not derive the PLL outputs' constraints and timed
``clk_link`` and ``clk_sys`` against its default 12 MHz. router1 therefore
spent no effort on their paths, and the figures above are what the
placement and a congestion-first route give. ``check_timing.py`` was not
run on them for that reason, and the Fmax figures were read from the log.

The worst ``clk_link`` paths are long routes into flop resets: on seed 19
from the epoch length setting through the time base's epoch-acceptance
carry chain to a ``result_epoch`` reset (2.76 ns logic, 6.84 ns routing),
on seed 1 from the upstream receiver's divisor to ``change_start``'s reset
(2.12 ns logic, 7.76 ns routing).

Routed again with the clock constraints
---------------------------------------

``flow/route_clocks.py`` now restores the constraints before the route-only
run: it reads the placing run's log for the derived and LPF frequencies and
puts each on the net that carries it after packing (the global net behind a
``DCCA`` for ``clk_link``, ``clk_sys`` and ``rgmii_rxc``). Given a placing
log without the ``clk_link`` line, it stopped the run with ``clock nets
without a constraint: $glbnet$clk_link``. ``check_timing.py`` now fails a
clock timed against nextpnr's 12 MHz default, and fails all five clocks of
the earlier route-only logs for that reason.

The same four placements were routed with router1 and all 30 clock nets
constrained (``cad48ab`` flow, netlist of ``b0da7a2``). The router's timing
weights changed little: ``clk_link`` moved by 0.5 MHz or less on the seeds
routed both ways. ``check_hold.py`` passed on every seed (97,675 endpoints,
worst 0.359 ns) and ``check_timing.py`` fails on ``clk_link`` alone.

.. list-table:: router1 with the clock constraints (``b0da7a2``)
   :header-rows: 1

   * - Seed
     - ``clk_link`` (125 MHz)
     - ``clk_sys`` (62.5 MHz)
     - ``rgmii_rxc`` (125 MHz)
     - Failing ``clk_link`` endpoints
     - Router time
   * - 19
     - 104.71 (fail)
     - 82.37
     - 151.29
     - 155 of 66,113, worst -1.550 ns
     - 39 min
   * - 1
     - 99.26 (fail)
     - 79.31
     - 137.51
     - 271, worst -2.075 ns
     - 44 min
   * - 42
     - 107.16 (fail)
     - 79.73
     - 178.09
     - 116, worst -1.332 ns
     - 40 min
   * - 7
     - 109.63 (fail)
     - 84.11
     - 135.46
     - 100, worst -1.122 ns
     - 53 min

nextpnr names one critical path per clock, so ``flow/setup_endpoints.py``
times every endpoint of the routed SDF and groups the failing ones by unit.
Its worst slack equals nextpnr's on all four seeds. On ``clk_sys`` no
endpoint fails (worst slack 3.39 ns). The failing ``clk_link`` endpoints are
all in control logic, never in the data paths of the ports or the merge:

* the time base: the epoch acceptance from the settings crossing into the
  ``result_epoch`` resets and ``ahead_epoch`` enables (seed 19, -1.55 ns),
  the slot end into the 40-bit epoch counters' enables (``ahead_epoch``,
  ``lead_epoch``, ``result_epoch``, up to -1.13 ns), and the align period
  compare into the divider's enables (-0.83 ns);
* the upstream receiver: its divisor into the ``change_start`` and
  ``probe_start`` resets and ``change_up`` enable (seed 1, -2.08 ns);
* the upstream crate side: the frame number into ``start_bits`` (-0.98 ns),
  and ``result_due`` into the transmitter's frame resets (-0.61 ns);
* the parent clock block: ``position`` and ``stable_count`` into the
  ``step_count`` and ``reference_taken`` resets (-1.07 ns), and its timers;
* crate 4's reset copy, used as data in its status reporter (-1.12 ns).

Crossing check
--------------

``check_crossings.py`` ran on the routed SDF of seeds 19 and 1 and fails. First
it stopped on two clock nets of the parent-clock activity check that
``constraints/clock_names.csv`` did not name; with those named, it reports:

* the ``link_to_sys`` stages (1,544 endpoints) and ``sys_to_link`` captures
  (817) meet their 12 ns windows with at least 9.27 and 7.54 ns of slack,
  and the tick parity detector meets its 4 ns bound from both sides;
* the ``CLKDIVF`` phase check's probes miss their 2 ns window from the
  early side by 0.20 ns (late probe, seed 19), and by 0.25 and 0.42 ns
  (both probes, seed 1), because the detector flops are not held together;
* 18 paths are unclassified: the stage of nine monitor crossings and of the
  sequencer's fetch crossing is captured by a ``clk_sys`` flop outside the
  crossing module (Yosys merged the crossing's output register with its
  load), the upstream crate side's two request bits cross into
  ``clk_link`` under names the classes do not know, and four ``clk_link``
  controls of the parent's ``DELAYF`` and gearbox land on ``clk_parent``
  I/O logic;
* the gearbox reset class catches ``gear_reset`` reaching the parent's
  ``hold_sync`` synchronizer, and the upstream FIFO class finds no path,
  because its words are captured under other names.

The window classes hold on these two routed seeds, but the check as a whole
does not pass, and the classes of the upstream port have still to be
written from the routed names.

Not checked
-----------

Seed 7 had not finished routing with router1. On seed 42 the crossing
check fails on the same unclassified paths, the gearbox reset and the
upstream FIFO class; its windows hold (worst slack 8.78 and 7.79 ns) and
there both phase check probes meet their 2 ns window. No routed run met
``clk_link``. ``make full`` itself does not yet run the route-only step, so
these figures come from the commands above, not from one make target.
