Floorplan attempts
==================

On ``b8d4f81`` (Fourth full-size run) ``clk_link`` reached only 87.50 to
104.06 MHz of 125, and the worst paths ran inside single crate ports whose
cells lay far from their pins. These runs looked for the cause on the
placed netlist of that run and then tried to remove it with placement
constraints alone. Runs A to H used the same netlist, so that they compare
with the fourth run. Runs J and K and the full-size run also carry the
merge engine change described at the end.

Cause
-----

The figures below come from ``flow/port_spread.py`` on the routed JSON of
the fourth run's seed 1. Each crate port holds about 3,850 LUTs (2,590
logic, 1,100 carry chain halves, 160 distributed RAM), 3,240 flops, 40
distributed-RAM write cells and no block RAM, which is 1.48 times the
2,600 LUTs of the estimate. Its nets to the middle of the die all end at its
own register copies: 342 in (time 127, merged frame 97, trigger 97,
settings and counter clear 21) and 126 out (result 97, report 29), plus
one reset copy.

Every port's pins lie on the left or right edge between rows 26 and 65.
The bands beside the banks were only about 60 % full on both sides, but on
the left the merge engine held more of them than the ports did:

.. list-table:: LUTs placed in the 30 columns beside each bank, fourth run, seed 1
   :header-rows: 1

   * - Band
     - Used of the sites
     - Crate ports
     - Merge engine
     - Other
   * - Bank 7 (crates 0, 1), rows 2 to 45
     - 59 %
     - 2,989
     - 2,605
     - 249
   * - Bank 6 (crates 2, 3), rows 47 to 93
     - 61 %
     - 1,919
     - 4,171
     - 312
   * - Bank 2 (crates 4, 5), rows 2 to 45
     - 60 %
     - 5,568
     - 0
     - 381
   * - Bank 3 (crates 6, 7), rows 47 to 93
     - 58 %
     - 5,901
     - 9
     - 208

The left ports were pushed towards the corners and the middle, with medians
46 to 83 tiles from their pins (port 3 at (63, 87) for pins at (0, 63)),
and ports 0, 1, 3 and 4 each spanned 70 to 100 columns.

Attempts
--------

All attempts used seed 1 unless stated, router2 with one thread and a
``--pre-place`` script. The estimate is
nextpnr's figure after placement, before routing. The HeAP runs all had
``--placer-heap-cell-placement-timeout 0``: nextpnr 0.11 computes HeAP's
limit of attempts per cell as the cell count squared over 8 in a 32-bit
integer, which overflows above 46,341 cells and leaves 10,000 attempts. That
is where the carry chain of the first series stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - Hypothesis
     - Constraint
     - Result, ``clk_link`` / ``clk_sys`` MHz
   * - A
     - HeAP places this design better than the static placer
     - None, HeAP
     - Estimate 81.76 / 52.68 against 104.93 / 63.72 for the static placer
       in the fourth run. Stopped in routing
   * - B
     - With the attempt limit lifted, HeAP can legalise each port into a
       region beside its bank that is wide enough for its carry chains
     - Each port's cells in 40 columns by 44 rows, overlapping its
       neighbours by 10 rows, HeAP
     - No progress for about 9 minutes in the first legalisation, which
       took 32 s without regions. Stopped
   * - C
     - As B, without overlap
     - 30 columns by 24 rows per port, HeAP
     - As B. Stopped
   * - D
     - The ports are pushed off their banks by the merge engine, so holding
       it in the middle is enough
     - Merge engine in columns 30 to 96, HeAP
     - Estimate 77.81 / 57.93. Routing stopped at iteration 103 with 87
       overused wires
   * - E
     - As D, for every unit of the middle
     - Merge engine, registers and time base in columns 34 to 92, HeAP
     - Estimate 84.53 / 61.30. Stopped in routing
   * - F
     - As E, with the static placer, whose legalisation finishes when the
       held cells already lie mostly inside their region
     - As E, static placer
     - Legalised 65,094 cells (HPWL delta 80,761). Estimate 99.51 / 71.09,
       routed 105.21 / 65.97 (fourth run: 87.50 / 70.16)
   * - G
     - As F, with the phase check's three flops fixed to slices of
       neighbouring tiles by the ``BEL`` attribute, seeds 7, 19 and 42
     - As F, plus ``BEL`` on three flops
     - All three seeds stopped in the annealing refinement:
       ``Assertion failure: slot == nullptr (ecp5/arch.h:585)``
   * - H
     - F leaves ports 3 and 7 in the bottom corners, 62 and 64 tiles from
       their pins, because nothing keeps a port on its own side. Whole-height
       side bands are loose enough for the static legaliser
     - As F, plus crates 0 to 3 in columns 2 to 45 and crates 4 to 7 in
       columns 81 to 124
     - Legalised 65,094 cells (HPWL delta 88,906). Estimate 120.03 / 65.11,
       routed 106.43 / 60.37
   * - J
     - H's regions on the new merge engine, with the phase check's three
       flops held to a region of two tiles (X60/Y48 and X61/Y48) instead
       of fixed slices, all four seeds
     - As H, plus the two-tile region
     - All four seeds were still in the strict legalisation of 64,942 cells
       after 8 minutes. Stopped. The same run without the two-tile region
       got through (the full-size run below)
   * - K
     - The full-size run below is limited by the ports' reset copies, which
       sit in the middle. Holding each copy on its port's side shortens
       those nets
     - As the full-size run, plus ``clocks.g_link_reset[0..7]`` on their
       ports' sides and ``[8..11]`` in the middle, new merge engine, seed 1
       only
     - Estimate 104.93 / 85.98, routed 109.53 / 64.70, ``rgmii_rxc``
       127.40 (the full-size run's seed 1: 100.34 / 49.74). Not in the flow,
       because it has not been run on the other seeds

B and C show why regions on the ports cannot work in HeAP (nextpnr
source, ``placer_heap.cc`` and ``placer_static.cc``). Its solver
clamps each cell into its region, but the spreader that follows moves cells
out again, and the strict legaliser then searches around the spread
position with a radius clamped to half the region. A cell spread further
from its region than that is never placed, and without the attempt limit
the loop does not end. The static placer ignores regions until its final
legalisation, which searches outward from the solved position with no
clamp, so it finishes only when few held cells lie far outside (the failure
of the first series).

Full-size run with the floorplan
--------------------------------

``make -k full ROUTER="--router router2 --threads 1"`` on the merge engine
change below and the floorplan of H, with ``constraints/detectors.txt``
empty. One router thread per seed kept the run inside the cores it was
given. The Makefile's own setting is three. On seed 1 router2 needed about
430 iterations to converge, and a second run of seed 1 with three threads
still had 25 overused wires at iteration 246 when it was stopped.

.. list-table:: Routed maximum frequency, MHz
   :header-rows: 1

   * - Clock (target)
     - Seed 1
     - Seed 7
     - Seed 19
     - Seed 42
     - Fourth run, same seeds
   * - ``clk_link`` (125)
     - 100.34
     - 100.23
     - 95.10
     - 97.00
     - 87.50, 104.06, 94.49, 92.89
   * - ``clk_sys`` (62.5)
     - 49.74
     - 80.56
     - 62.42
     - 71.67
     - 70.16, 64.23, 58.90, 67.11
   * - ``rgmii_rxc`` (125)
     - 153.44
     - 140.55
     - 129.70
     - 127.65
     - 162.87, 162.13, 153.56, 162.05

Every port now lies within 48 columns of its own edge, with its median 28
to 45 tiles from its pins (seed 7), and the bands beside the banks hold no
merge engine. The ``clk_link`` figures now lie closer together (95.10 to
100.34 MHz against 87.50 to 104.06), but none comes near 125 MHz, because
the limit has moved from inside the ports to nets that the floorplan does
not hold: the ports' reset copies and the crossings' tick parity copies,
which stay in the middle and reach the ports and crossings 24 to 57 tiles
away. From the reports:

::

   seed 42 clk_link: 10.31 ns (1.66 logic, 8.65 routing)
     from clocks.g_link_reset[4].link_reset_copy.q at (80, 42)
     to   g_crate[4].port.core.delay_in_range at (111, 16)
     hop 5.33 ns (80, 42) -> (110, 16)
   seed 19 clk_link: 10.52 ns (0.58 logic, 9.94 routing)
     from clocks.g_link_reset[10].link_reset_copy.q at (78, 51)
     to   registers.g_status[6].crossing.stage_data at (78, 53)
     hop 5.89 ns (60, 55) -> (78, 53) ...g_status[0].crossing.tick_parity
   seed 19 clk_sys: 16.02 ns (1.84 logic, 14.19 routing)
     from host.executor.reg_addr at (52, 59)
     to   registers.reg_rdata at (59, 63)
     hop 6.90 ns (68, 61) -> (69, 62) registers.trigger_request

``clk_sys`` is no longer limited by the merge engine but by the register
read path in ``hub_regs``, through hops far longer than their span, so the
middle columns are now congested. On seed 1 that path took 20.10 ns (18.45
routing, one hop of 8.89 ns over 8 tiles), which leaves ``clk_sys`` at
49.74 MHz, well below the fourth run. The floorplan therefore costs
``clk_sys`` on the committed seed, and the middle needs more room or fewer
unheld cells before the floorplan can close anything. ``rgmii_rxc`` lost
margin on seeds 7, 19 and 42 because ``clocks.rst_rgmii_rx`` sat in the
lower half there, 68 to 88 tiles from the host port at the top edge.

Hold passes on all four seeds (84,507 endpoints, worst slack 0.317 ns on
seed 1), and ``ecppack`` packs seed 1. The crossing check, with the present
4 ns window, fails on both seeds on which it was run. On seed 1 it fails a
status word's stage to its capture (-0.504 ns) and ``clocks.link_hold`` to
``clocks.link_release`` (-0.125 ns). On seed 7, run by hand, it passes all
1,182 ``clk_link`` to ``clk_sys`` endpoints (worst setup slack 1.103 ns)
and fails three of 718 the other way: ``clocks.link_hold`` to
``clocks.link_release`` (-1.167 ns), a crossbar payload bit to its
``sys_to_link`` stage (-0.517 ns) and a trigger time bit (-0.407 ns). They
depend on where the placer puts each crossing's two flops, which the
floorplan does not hold. The placement of seed 7 is shown in
``floorplan-attempts-placement.png`` (colours as in First full-size place
and route).

Detector flops
--------------

The phase check's flops (``clocks.link_toggle`` and the two probe flops)
could not be held together. Fixed to slices by the ``BEL`` attribute (G),
placement stopped on an assertion. Held to a two-tile region (J), the
legaliser did not finish, most likely because the three flops use three
clocks and the slices of those tiles were taken by other control sets.
Unheld, their routed delay from the toggle flop's clock to the probe
flops' inputs moved with the placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Tiles (toggle, early, late)
     - Early probe, ns
     - Late probe, ns
   * - Fourth run, seed 1
     - (4, 83), (4, 84), (5, 83)
     - 0.763 to 0.908
     - 0.770 to 0.922
   * - F
     - (3, 78), (3, 79), (3, 77)
     - 0.769 to 0.914
     - 0.786 to 0.941
   * - Floorplan, seed 7
     - (34, 91), (25, 89), (47, 90)
     - 1.199 to 1.430
     - 1.345 to 1.569

The figures are the SDF's minimum and maximum of clock-to-out and route,
without clock insertion.

``flow/floorplan.py`` stopped place and route with an error on two bad
lists, one naming a register that does not exist and one naming a tile in
a block RAM row.

The ``clk_sys`` merge path
--------------------------

The worst ``clk_sys`` path of the fourth run (14.25 ns on seed 1, and the
58.90 MHz of seed 19) ran from the merge engine's input register through
the 40-bit subtraction of the next epoch, the early and late tests and the
accept decision to a reorder bank's valid bits. Runs F and H, on the same
netlist, ended on the same path from ``next_epoch`` (16.56 ns on H).
``rtl/merge_reorder.sv`` now takes both subtractions a cycle earlier, on the
engine's input and on the bounds that the next cycle will hold, and
registers only their flags (Hub design, Merge engine). Nothing changes at
the engine's ports or in its latency.

.. list-table:: Merge engine alone (``make ooc UNIT=merge_engine``, seed 1, target 83.3 MHz)
   :header-rows: 1

   * - Design
     - Fmax, MHz
     - Worst path
   * - Before (``1c88158``)
     - 99.39
     - ``release_next_a`` through a bank's subtraction to its entries, 10.06 ns
   * - After
     - 112.13
     - A bank's ``held_epoch`` compare to its absent counter, 8.92 ns

Hold passes on the unit (10,382 endpoints, worst slack 0.359 ns). The
merge engine's unit test passes on seeds 1 to 8, its Icarus run shows no
unknown output, and all 11 planted bugs are caught. Two of them were
written against the lines that moved, and they follow those lines: the
window taken from the released epoch in a release cycle, and epochs
compared without wrap-around.

Not run or not checked
----------------------

- The full-size run used one router thread per seed, not the Makefile's
  three. Its seed 1 was placed and routed again by the ``pnr`` step,
  because the floorplan's files changed during the run, and that second run
  was stopped, so seed 1's figures come from the files of the first.
- The crossing check ran on seeds 1 and 7 only, and only against the
  present 4 ns window.
- A bounded equivalence check of the old and new merge engine (Yosys
  ``miter`` and ``sat``, 24 cycles from the all-zero state) did not finish
  and proves nothing. The change rests on the unit test, its planted bugs,
  the top-level CI suite (``make test``, 11 passed), ``make unit`` and
  ``make fourstate`` (no unknown output after reset).
- The netlist smoke test and release-length runs were not run on this
  change.
