Release 2.4
===========

Release 2.4 is release 2.3 with one mend in the upstream receive side's
tap scan. The parent's port toward us restarts its training about every
40 slots while we send nothing, and in that time it also sends
return-delay, configuration and, with results on, merged frames. The
scan's check marked a tap as failing whenever the words of its dwell did
not alternate, so three such frames in a row spoiled about 8 taps side by
side. The widest clean run then lay beside them, the centre came out up
to 25 taps from the eye centre, ``L_up = 31 + S + floor(C / taps_per_bit)``
named a grid edge one bit from the nearest, and the arrival grid seeded
from it put our frames toward the parent a bit (2,000 ps) late until the
next training.

The tracker now has a parameter ``ALIGN_FRAMES_ONLY``, which the upstream
receiver sets. A dwell is then ticks 6 to 21 of one frame whose comma and
type symbol match a hub align frame's at a shift of -2 to +2 bits. A
frame with a comma and another type is passed over, a frame with no comma
fails the tap, and a tap that passes over 20 frames in a row fails. The
crate ports keep the old check: ``formal_port_core.sh`` with
``BASE=b7ff6ef SAME= RENAMES="tracker.scan_words:tracker.any_frames.scan_words
tracker.scan_failed:tracker.any_frames.scan_failed"`` proves
``link_port_core`` equal to its previous RTL (6,317 cells), and its plant
leaves 2 cells unproven. ``formal_receiver.sh`` (base ``db99e94``, the
base receiver given the tree's tracker with the new scan) proves 3,137
cells, and its plant fails.

A first version waited up to 20 frames for an align header at every tap,
also inside a transition, and a scan took more than 30,000 ticks, so
the upstream unit runs of 30,000 ticks never came up. Failing a tap on a
frame without a comma brought the scan to two frames a tap, about 83 us.

Its RTL is that of ``f6a21b1``. The full-size run and the units alone
ran on a clone of ``f6a21b1`` with an empty build folder, and the release
checks on that clone or on a clone of ``1716853``, which has the same RTL,
constraints and flow and the new benches, run as separate commands side
by side on one machine at a load of 12 to 25::

   make -k full; make synth-twice; make sizes-compare BASE=b7ff6ef   (f6a21b1)
   make ooc UNIT=<unit> SEED=<seed> BUILD=<folder>                    (f6a21b1)
   make sim SIM_OPTIONS="--release --jobs 7 --known-failures tests/known_failures.txt"   (f6a21b1)
   python3 sim/run_tests.py --release --no-build --build-dir build/release_length \
       --log-name second --jobs 6 --known-failures tests/known_failures.txt <cases>      (f6a21b1)
   python3 sim/run_tests.py --release --no-build --build-dir build/release_length \
       --log-name third --jobs 6 --known-failures tests/known_failures.txt <cases>       (f6a21b1)
   python3 sim/run_tests.py --release --jobs 5 --build-dir build/release_length \
       --known-failures tests/known_failures.txt two_hubs_restart                        (1716853)
   make coverage TEST_OPTIONS="--jobs 5 --known-failures tests/known_failures.txt"       (1716853)
   make fourstate; make faults                                                           (1716853)
   make smoke                                                                            (f6a21b1)

The fault, before and after
---------------------------

``two_hubs_restart`` (new, in CI) puts both hubs under a parent model
that restarts its port's training every 40 slots while a hub sends
nothing, with the parent's data 655 ps after its clock at our pins, and
trains each hub five times. The offset is where our frames start at
``up_ptxd`` after the parent's at ``up_prxd``, less ``T_TA + R``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Hub
     - Eye width
     - Centre
     - ``UP_RX_LATENCY``
     - Offset
     - Verdict
   * - ``b7ff6ef``
     - 0
     - 35 to 39
     - 63, then 69
     - 63
     - +1,159 ps in all five
     - FAIL (over 1,150 ps)
   * - ``b7ff6ef``
     - 1
     - 35 to 39
     - 76, then 69
     - 63
     - +1,240 ps in all five
     - FAIL
   * - ``b7ff6ef``, no restarts
     - 0 and 1
     - 68
     - 89
     - 64
     - -841 and -760 ps
     - PASS
   * - ``f6a21b1``
     - 0 and 1
     - 68
     - 89
     - 64
     - -841 and -760 ps in all five
     - PASS

With results on at the parent, so that merged frames also reach the port
in training, ``b7ff6ef`` never trained the receive side at all (eye width
0 in 14 scans over 600 us). The upstream unit runs ``parent_restarts_1``
to ``_4`` and ``parent_restarts_merged_1`` and ``_2`` (new, in CI) fail
on ``b7ff6ef`` with ``T_pin`` 0.60 to 0.72 bit off the arrival or on
alternating grid edges, and pass on ``f6a21b1`` with centre 89, eye 68
and latency 64 in all 30 trainings. The tracker bench scans the same map
ten times with a parent in training in the stream, and on ``b7ff6ef``
found eyes of 31 taps (centre 52 against 36) or no eye at all.

At release length ``two_hubs_restart`` trains each hub ten times at four
skews and once more with results on. Every training of a hub gave the
same offset, eye width 68 and ``UP_RX_LATENCY`` 64:

.. list-table::
   :header-rows: 1

   * - Parent data after its clock
     - Hub 0
     - Hub 1
   * - 463 ps
     - -649 ps
     - -568 ps
   * - 560 ps
     - -746 ps
     - -665 ps
   * - 655 ps
     - -841 ps
     - -760 ps
   * - 671 ps
     - -857 ps
     - -776 ps
   * - 655 ps, results on
     - -841 ps
     - -760 ps

Full size
---------

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_link`` (125 MHz)
     - ``clk_sys`` (62.5)
     - ``rgmii_rxc`` (125)
     - ``clk_parent``
     - Hold, worst slack less 0.3 ns of assumed skew
     - Routing
   * - 1 (committed)
     - 132.36 (0.445 ns)
     - 73.22
     - 164.45
     - 608.27
     - 0.017 ns
     - 86 min
   * - 7
     - 135.50 (0.620 ns)
     - 75.02
     - 171.70
     - 645.16
     - 0.017 ns
     - 94 min
   * - 19
     - 129.40 (0.272 ns)
     - 70.79
     - 177.87
     - 597.37
     - 0.059 ns
     - 77 min
   * - 42
     - 135.69 (0.630 ns)
     - 69.18
     - 162.92
     - 594.53
     - 0.059 ns
     - 83 min

Every clock and hold is met on all four seeds, and ``ecppack`` packed
seed 1. The design uses 62,974 ``TRELLIS_COMB`` (75 %), 49,833 flops and
70 block RAMs (release 2.3 62,857 and 49,798).

The worst ``clk_link`` path differs by seed. On seed 1 it is still the
epoch-position path of release 2.3, with 0.445 ns. On seed 19, the
thinnest, it is a window decision of the upstream receiver with 6.43 ns
of routing::

   posedge clk_link -> posedge clk_link: 7.56 ns (2.82 logic, 4.74 routing, 31 steps)   seed 1
     from settings_crossing.data_link at (82, 52)
     to   timing.apply_candidate[0] at (89, 43), span 16 tiles
   posedge clk_link -> posedge clk_link: 7.38 ns (4.23 logic, 3.15 routing, 99 steps)   seed 7
     from upstream.receiver.receiver.search_delay at (120, 29)
     to   upstream.crate_side.rx_time_q at (114, 50), span 27 tiles
   posedge clk_link -> posedge clk_link: 7.73 ns (1.30 logic, 6.43 routing, 13 steps)   seed 19
     from upstream.receiver.schedule_current at (116, 54)
     to   upstream.receiver.window_second at (101, 54), span 15 tiles
     hop 2.26 ns (115, 32) -> (98, 57) upstream.receiver.window_gate.q -> upstream.receiver.take_window
   posedge clk_link -> posedge clk_link: 7.37 ns (1.30 logic, 6.07 routing, 13 steps)   seed 42
     from clocks.g_link_reset[3].link_reset_copy.q at (77, 9)
     to   upstream.receiver.window_ready at (123, 66), span 103 tiles

.. image:: release-2.4-placement.png
   :alt: Placement of seed 1, one colour per unit

Crossings and I/O
-----------------

The crossing check passes on all four seeds, and it finds and names the
same five RAMs on two clocks. The upstream FIFO's detector and
write-enable routes differ by 0.068, 0.008, 0.164 and 0.023 ns on seeds
1, 7, 19 and 42 (bound 0.5 ns). The other classes keep their margins:
``link_to_sys`` 8.671 ns of late slack or more, ``sys_to_link`` 6.308 ns,
the ``rst_link`` release 2.596 ns, the tick parity detector 1.508 ns, the
divider phase probes 0.549 ns early and 1.212 ns late, the upstream FIFO
write enable 1.911 ns and the generic synchronizers 5.069 ns. The RGMII
receive pins keep 0.58 ns of setup and hold margin on every seed.

Units alone
-----------

``make ooc`` on seeds 1 and 7 from the clone, hold met in each:

.. list-table::
   :header-rows: 1

   * - Unit
     - Target (MHz)
     - Seed 1
     - Seed 7
     - Release 2.3, seeds 1 and 7
   * - ``link_port_core``
     - 166.7
     - 172.09
     - 172.03
     - 191.17, 182.75
   * - ``upstream_receiver``
     - 166.7
     - 171.20
     - 188.18
     - 168.61, 180.38
   * - ``upstream_crate_side``
     - 166.7
     - 171.61
     - 167.95
     - 171.61, 167.95
   * - ``time_base``
     - 166.7
     - 189.86
     - 169.46
     - 189.86, 169.46
   * - ``merge_engine``
     - 83.3
     - 90.98
     - 93.40
     - 90.98, 93.40

``link_port_core`` is proven equal in function to release 2.3's, but the
generate block changed its netlist by 7 LUTs (4,573 cells against
4,580), and its worst path, in the port's state decode toward the
tracker's goto request, lost 19 MHz on seed 1. The units whose RTL did
not change repeat release 2.3's figures exactly.

Release checks
--------------

- ``make fourstate`` passes (no unknown output pin after reset) and
  ``make faults`` catches 3 of 3.
- ``make smoke``: ``basic`` passes on the synthesized netlist in 226 s.
- ``make synth-twice``: identical apart from source directories (515
  modules, 106,850 cells).
- ``make coverage``: 95.5 % of ``rtl/`` (4,690 of 4,912 lines) over the 47
  CI runs, all of which pass; ``link_eye_tracker.sv`` 97.7 % and
  ``upstream_receiver.sv`` 97.8 %. A first attempt at ``--jobs 3`` beside
  the release-length set was stopped, because eight of its runs had timed
  out on the wall clock with about half a core each
  (``upstream_resets``, ``two_hubs``, both ``two_hubs_relock`` runs,
  ``two_hubs_restart``, ``two_hubs_slip_drift``, ``parent_drift`` and
  ``parent_loss``).
- ``make sizes-compare BASE=b7ff6ef`` passes. Against release 2.3, in LUT
  equivalents: upstream port 6,315 (6,238, the header match of the scan),
  crate port 3,141 (3,144), and every other unit as before, the merge
  engine 12,534 with 9 block RAMs. The whole hub is 59,790 against 59,737,
  with 50,702 flops against 50,663.
- ``.ci/run`` passed on a clean clone of ``68696a7`` (the RTL of
  ``f6a21b1``) with an empty ``HOME`` and ``CI_JOBS=8`` in 2,036 s, beside
  the coverage run at a load of about 11: 47 of 47 top-level runs, faults
  3 of 3.
- ``formal_port_core.sh`` and ``formal_receiver.sh`` as above, run from
  the working tree at ``d80e088``, whose RTL is the clone's.
- ``make unit-upstream`` (all runs and plants, 7 min 47 s) and ``make
  unit-crate`` pass on the working tree at ``92e4c54``, and ``make
  unit-models`` at ``1716853``. The upstream unit bench's ``retrain`` run had
  never retrained, because the bench changed the request on the clock
  edge. It now changes 1 ns after the edge, and a run that asks for a
  retrain must come up once more. It passes on ``b7ff6ef`` and on
  ``f6a21b1``.

Release-length set
------------------

``make sim`` ran the longest runs first on seven slots. To finish within
the session, two more invocations of the runner took the rest of the set
from the same build (``--no-build``) in case groups of their own, the
second for the cases below ``full_rate`` in the runner's order and the
third for the shortest of those. Every copy of a run that an earlier
invocation started after a later one held it was killed at its start
(139 copies, each reported as ``exit code -15 without a verdict``), and
no run was counted twice. The five ``two_hubs_restart`` runs ran from
the clone of ``1716853``. All 138 runs ran: 136 passed, and the two
listed trigger spreads failed with the figures of releases 2.0 to 2.3::

   triggers/s43 FAIL ... ERROR trigger for bit 47352 fired across 2034 ps, over one bit
   triggers/s44 FAIL ... ERROR trigger for bit 47352 fired across 2126 ps, over one bit

The ``clock_phase`` comparison passed (11 lines equal over 2 runs), and
``parity_fault`` failed on its own check as it must. Figures read from the
run logs:

- Forwarding latency 520 ns at the sampling plane in all 134 measurements
  (99 of group 1, 35 of group 2), and 521.04 to 522.79 ns at the pins.
- ``full_rate``: one latency, 522.134 ns at the pins, over 17,448 frames.
  ``group2_full_rate``: one latency per group, 521.843 ns, over 33,112
  group-2 frames.
- ``triggers``: the worst crate 970 to 1,160 ps from the hub's instant.
- Among the cases that train the upstream receive side under a parent
  model, ``two_hubs`` (4 seeds at 20 power cycles), ``upstream_resets``
  (4), ``two_hubs_relock`` (2), ``two_hubs_long_cable`` (2),
  ``two_hubs_slip_drift`` (2), ``two_hubs_group2`` (2), ``two_hubs_drift``
  (2), ``parent_loss`` (2) and ``parent_drift`` (2) pass with the new
  scan.

Not checked
-----------

The routed figures rest on nextpnr's delays and on the assumed I/O
figures listed in the README's known issues. ``make model`` was not run
again, because the release protocol and the merge engine did not change.
The lockstep comparisons of ``sim/unit/equivalence/run.sh`` were not run;
the upstream receive side's now differs from release 2.2's by design,
because a scan takes twice as long. The turnaround checks use a parent model that copies what a crate
port of our hub sends at a restart, not a second hub of this design, and
no bench fires triggers while the parent's port trains. No run was made on
hardware.
