Release 2.3
===========

Release 2.3 is ``main`` with the structural ``clk_link`` fixes of
``runs/clk-link-classes.rst`` and the mends of seven faults found in the
RTL and the crossing check:

- The time base sends both releases of every epoch while results are off,
  as silent releases that move the merge windows without building a frame,
  so the first epoch after a results enable is merged in full.
- The decoder takes a .7 half only in the form its 6b half calls for, and a
  group whose halves pair at neither running disparity is a code error.
- The tap scan joins error runs fewer than 8 clean taps apart and ignores
  a lone failing tap, so a fuzzy transition is no longer taken as a bit.
- An unknown opcode is answered with bits 7 and 6 clear.
- The epoch position follows an accepted ``EPOCH_LENGTH`` from the accept.
- The sequencer's parent null request, the parent phase-stable level and
  the upstream enable strobe leave their launch domain from a flop.
- The crossing check fails a synchronizer or detector that samples logic,
  and bounds the upstream FIFO detector route against the write-enable
  route to 0.5 ns. ``make synchronizers`` checks the first stages in the
  RTL in CI.

Its RTL is that of ``a30fbd0``. Every result below comes from one clone of
``a30fbd0`` with an empty build folder, run as separate commands side by
side on one machine at a load of 13 to 26::

   make -k full; make smoke; make fourstate; make faults; make synth-twice
   make sizes-compare BASE=db99e94
   make sim SIM_OPTIONS="--release --jobs 7 --known-failures tests/known_failures.txt"
   python3 sim/run_tests.py --release --no-build --build-dir build/release_length \
       --log-name <name> --jobs <n> --known-failures tests/known_failures.txt <cases>
   make coverage TEST_OPTIONS="--jobs 4 --known-failures tests/known_failures.txt"
   make ooc UNIT=<unit> SEED=<seed> BUILD=<folder>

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
     - 135.78 (0.635 ns)
     - 69.81
     - 163.43
     - 625.39
     - 0.059 ns
     - 118 min
   * - 7
     - 131.87 (0.417 ns)
     - 71.56
     - 173.10
     - 678.89
     - 0.017 ns
     - 133 min
   * - 19
     - 127.16 (0.136 ns)
     - 71.97
     - 173.76
     - 617.28
     - 0.059 ns
     - 147 min
   * - 42
     - 135.03 (0.594 ns)
     - 74.05
     - 176.09
     - 641.44
     - 0.017 ns
     - 154 min

Every clock and hold is met on all four seeds, and ``ecppack`` packed
seed 1. The design uses 62,857 ``TRELLIS_COMB`` (75 %), 49,798 flops and
70 block RAMs.

On every seed the worst ``clk_link`` path is new. It runs from the crossed
``EPOCH_LENGTH`` (``settings_crossing.data_link``) through the carry chain
that forms ``k E - d`` (``timing.distance_step``) to
``timing.apply_candidate[0]``, the part of the time base that puts the epoch
position on the new numbering at the accept. It has 2.82 ns of logic and
4.55 to 5.05 ns of routing, and on seed 19 it leaves only 0.136 ns::

   posedge clk_link -> posedge clk_link: 7.86 ns (2.82 logic, 5.05 routing, 31 steps)
     from settings_crossing.data_link at (73, 57)
     to   timing.apply_candidate[0] at (76, 77), span 23 tiles
     hop 1.50 ns (73, 57) -> (73, 73) settings_crossing.data_link -> timing.distance_step

.. image:: release-2.3-placement.png
   :alt: Placement of seed 1, one colour per unit

Crossings and I/O
-----------------

The crossing check passes on all four seeds. The new rule, that a
synchronizer or detector samples a launch flop's output straight through
routing, holds on every one of them. The upstream FIFO's two routes, in
the classes of their own:

.. list-table::
   :header-rows: 1

   * - Seed
     - ``parent_toggle`` to ``detect_sync[0]``
     - ``write_active`` to ``enable_chain[0]``
     - Difference (bound 0.5 ns)
   * - 1
     - 0.786 to 0.941 ns
     - 0.786 to 0.941 ns
     - 0.000 ns
   * - 7
     - 0.769 to 0.918 ns
     - 0.643 to 0.778 ns
     - 0.140 ns
   * - 19
     - 0.802 to 0.974 ns
     - 0.687 to 0.853 ns
     - 0.121 ns
   * - 42
     - 0.766 to 0.911 ns
     - 0.802 to 0.974 ns
     - 0.063 ns

The other classes keep their margins: ``link_to_sys`` 9.136 ns of late
slack or more, ``sys_to_link`` 7.343 ns, the ``rst_link`` release 2.910 ns,
the tick parity detector 1.464 ns, the divider phase probes 0.406 ns early
and 0.938 ns late, the upstream FIFO write enable 1.876 ns and the generic
synchronizers 5.049 ns. The same five RAMs on two clocks are found and
named. The RGMII receive pins keep 0.58 ns of setup and hold margin on
every seed.

Units alone
-----------

``make ooc`` on seeds 1 and 7, hold met in each. ``link_port_core`` and
``upstream_receiver`` were run from ``a30fbd0`` in the working tree, whose
RTL is the clone's:

.. list-table::
   :header-rows: 1

   * - Unit
     - Target (MHz)
     - Seed 1
     - Seed 7
     - ``693eb45``, seeds 1 and 7
   * - ``link_port_core``
     - 166.7
     - 191.17
     - 182.75
     - 186.39, 182.25
   * - ``upstream_receiver``
     - 166.7
     - 168.61
     - 180.38
     - 177.46, 182.22
   * - ``upstream_crate_side``
     - 166.7
     - 171.61
     - 167.95
     - 171.61, 167.95
   * - ``time_base``
     - 166.7
     - 189.86
     - 169.46
     - 189.97, 185.01
   * - ``merge_engine``
     - 83.3
     - 90.98
     - 93.40
     - 88.61, 86.92

Every unit is a third above its clock on both seeds, but
``upstream_receiver`` on seed 1 (0.068 ns), ``upstream_crate_side`` on
seed 7 (0.045 ns) and ``time_base`` on seed 7 (0.098 ns) only just.

Release checks
--------------

- ``make fourstate`` passes (no unknown output pin after reset) and
  ``make faults`` catches 3 of 3.
- ``make smoke`` first timed out: run at ``nice 5`` beside the four seeds
  and the release-length set, ``basic`` on the netlist had 267 s of CPU in
  its 600 s of wall time. Run again alone on the same netlist
  (``run_tests.py --netlist build/smoke/hub_top.v --no-build``), it passed
  in 387 s.
- ``make synth-twice``: identical apart from source directories (515
  modules, 106,692 cells).
- ``make coverage``: 95.3 % of ``rtl/`` (4,654 of 4,885 lines) over the 46
  CI runs, all of which pass.
- ``make sizes-compare BASE=db99e94`` passes. Against release 2.2, in LUT
  equivalents: crate port 3,144 (3,140), upstream port 6,238 (6,169), time
  base and trigger sequencer 4,173 (3,274, 1.2746, of which 443 came with
  ``693eb45`` and the rest with the position on the new numbering), merge
  engine 12,534 (12,566, 0.9975, 9 block RAMs in both), history 2,233
  (2,236), host port 2,810 (2,763), link monitor 4,640 (4,629), clocks and
  resets 207 (194), top level 1,753 (1,739). The whole hub is 59,737
  against 58,690.
- ``make model`` on three threads, run from the working tree at
  ``71a4b33``, whose models are the clone's: ``epoch_messages`` 653,800
  states in 11 s, ``group_messages`` 3,878,968 in 96 s, ``group_pipeline``
  2,283,816 in 187 s and ``merge_pipeline`` 1,215,972 in 268 s of the
  300 s limit, no error.
- ``formal_port_core.sh`` (base ``69cb02a``) and ``formal_receiver.sh``
  (base ``db99e94``), with the decoder, ``link_receiver`` and the eye
  tracker read from this tree on both sides, prove 6,315 and 3,097 cells
  equal. Their plants fail with 2 unproven cells each, and with nothing
  read from this tree (``SAME=``) each fails with 69, the changed
  decoding and scan.
- ``.ci/run`` passed on a clean clone of ``5c9af9d`` (the same RTL) with an
  empty ``HOME`` and ``CI_JOBS=4`` in 4,619 s, beside this run at a load
  of about 17: 46 of 46 top-level runs, faults 3 of 3.

Release-length set
------------------

``make sim`` ran the longest runs first on seven slots. To finish within
the session, five more invocations of the runner took the rest of the set
from the same build (``--no-build``) in case groups of their own, and
the first invocation was stopped once it had finished every run that no
other invocation held. Copies of a run that a second invocation had
started were held and then killed, and no run was counted twice. All 133
runs ran: 131 passed, and the two listed trigger spreads failed with the
figures of releases 2.0 to 2.2::

   triggers/s43 FAIL ... ERROR trigger for bit 47352 fired across 2034 ps, over one bit
   triggers/s44 FAIL ... ERROR trigger for bit 47352 fired across 2126 ps, over one bit

The ``clock_phase`` comparison passed (11 lines equal over 2 runs).
Figures read from the run logs:

- Forwarding latency 520 ns at the sampling plane in all 134 measurements
  (99 of group 1, 35 of group 2), and 521.04 to 522.79 ns at the pins.
- ``full_rate``: one latency, 522.134 ns at the pins, over 17,448 frames.
  ``group2_full_rate``: one latency per group, 521.843 ns, over 33,112
  group-2 frames.
- ``triggers``: the worst crate 970 to 1,160 ps from the hub's instant.
- ``results_enable`` passes at release length in both orders (0x6 then
  0x2, and 0x2 then 0x6).
- ``resets`` (8 seeds), ``two_hubs`` (4), ``two_hubs_relock`` (2),
  ``two_hubs_long_cable`` (2), ``two_hubs_slip_drift`` (2),
  ``two_hubs_group2`` (2) and ``two_hubs_drift`` (2) pass.

Not checked
-----------

The routed figures rest on nextpnr's delays and on the assumed I/O
figures listed in the README's known issues. ``make -C sim/unit/crate_port
equivalence`` was not run, because it already failed before these changes.
No run was made on hardware.
