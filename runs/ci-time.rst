CI time on 239d59f and 48d6aae
==============================

``.ci/run`` took 1,873 s on ``69cb02a`` with nothing else running, against
the twenty minutes aimed at. We measured where that time goes on
``239d59f``, which holds the design and checks of ``69cb02a`` and only adds
a CPU time to each line of the runner. We then changed how the CI targets
share the machine and ran ``.ci/run`` again on ``48d6aae``. No check was
removed and no CI case was shortened.

Every run here was held to four of the machine's 15 CPUs (``taskset``),
while other long runs kept its load between 8 and 35. None of the figures
below is therefore an idle one, and the CPU time is not load-free either
(see Load below).

Where the time goes
-------------------

Each ``ci`` target was run alone on ``239d59f`` on four CPUs, the suite
with ``--jobs 4``. CPU time is user and system time with every child.

=========================  ========  ========  =============
Target                     Wall (s)  CPU (s)   Load (1 min)
=========================  ========  ========  =============
``lint``                          8         8  1.6 to 1.7
``pins``                          1         1  1.7 to 1.9
``fourstate``                    26        26  1.9 to 3.6
``synth``                       431       466  3.6 to 7.3
``packcheck``                    17        17  7.3 to 7.0
``faults``                       94       143  7.0 to 5.1
``unit`` (12 sets, below)     1,137     1,893  5.1 to 8.1
``test``                      2,941     8,422  8.1 to 15.6
Sum                           4,655    10,976
=========================  ========  ========  =============

The unit sets, one after the other as ``make unit`` ran them:

==================================  ========  ========
Set (now a target of its own)       Wall (s)  CPU (s)
==================================  ========  ========
``unit-upstream``                        334       483
``unit-top``                             240       430
``unit-merge``                           187       345
``unit-upstream-tx``                     126       183
``unit-models``                           62       120
``unit-crate``                            47        47
``unit-monitor``                          41        64
``unit-history``                          37        66
``unit-host``                             31        97
``unit-sequencer``                        17        30
``unit-mdio``                             13        20
``unit-flow``                              8         8
==================================  ========  ========

Most of a unit set's time is Verilator builds rather than runs. In
``unit-upstream`` the receive bench and its eight planted copies take
about 224 s of the 334 s, and in ``unit-top`` the build of
``tb_hub_top_smoke`` takes 82 s.

The suite built each of its three tops once, one after the other
(``tb_hub`` 213 s and 397 s CPU, ``tb_parent_link`` 14 s and 46 s,
``tb_two_hubs`` 140 s and 305 s), so no model was built per case. Of
``tb_hub``'s 213 s, Verilator's conversion took 124 s and the C++ 85 s, and
a later conversion alone spent 34 of its 69 s in the gate optimization. The
44 runs took 7,675 s CPU:

=========================  ==============  ========  ========  ========  ========
Run                        Top             Sim (us)  Wall (s)  CPU (s)   CPU (s)
                                                     before    before    after
=========================  ==============  ========  ========  ========  ========
``two_hubs``               tb_two_hubs         1720       949       477       525
``two_hubs_relock/s191``   tb_two_hubs         1608       718       425       441
``two_hubs_relock/s192``   tb_two_hubs         1603       529       421       437
``group2_drift``           tb_hub              2115       650       395       596
``parent_drift``           tb_hub              1646       394       390       436
``parent_loss``            tb_hub              1575       390       387       450
``two_hubs_long_cable``    tb_two_hubs         1220       655       326       358
``two_hubs_group2``        tb_two_hubs         1208       645       322       344
``two_hubs_drift``         tb_two_hubs         1124       502       308       341
``group2_commit``          tb_hub              1600       534       292       443
``two_hubs_slip_drift``    tb_two_hubs         1172       298       289       326
``upstream_resets``        tb_hub              1694       283       283       500
``drift``                  tb_hub              1509       242       242       408
``group2_resets/v1``       tb_hub              1262       237       237       397
``group2_resets/v0``       tb_hub              1225       220       220       380
``group2_enable``          tb_hub              1023       182       182       270
``group2_full_rate``       tb_hub               972       182       182       262
``group2_restart``         tb_hub               898       162       162       303
``group2_history``         tb_hub               898       155       155       247
``resets``                 tb_hub               680       152       152       215
``group2_link_drop``       tb_hub               815       141       141       224
``group2_faults``          tb_hub               743       134       134       237
``retrain_alone``          tb_hub               513       125       123       163
``group2_basic``           tb_hub               685       121       121       192
``group2_unsubscribed``    tb_hub               685       120       120       191
``reset_state``            tb_hub               480       112       111       160
``restart_flush``          tb_hub               488       109       109       123
``subscription``           tb_hub               691       105       105       190
``origin_retrain``         tb_hub               437        97        96       100
``basic``                  tb_hub               525        79        79       149
``link_reset_state``       tb_hub               356        78        77        87
``slot_wrap``              tb_hub               481        76        75       122
``mdio``                   tb_hub               482        72        71       124
``sequencer_blocked``      tb_hub               306        68        66        74
``history``                tb_hub               341        64        64       107
``reserved_slots``         tb_hub               401        59        59       107
``faults``                 tb_hub               329        48        48        93
``sequencer_slots``        tb_hub               279        48        47        85
``full_rate``              tb_hub               286        42        42        84
``clock_phase/v1``         tb_hub               305        40        40        88
``parity_fault``           tb_hub               275        37        37        76
``clock_phase/v0``         tb_hub               285        37        37        60
``triggers``               tb_hub               188        22        22        39
``parent_link``            tb_parent_link      1617         3         3         4
=========================  ==============  ========  ========  ========  ========

The first four runs shared their CPUs with another worktree's pinned runs
for several minutes, which is why their wall times are far above their
CPU times. The last column is the same run inside the ``.ci/run`` of
``48d6aae`` below.

The long runs are long for reasons that a CI form cannot shorten without
weakening its check. A two-hub run spends about 790 us of simulated time
bringing both hubs and the parent link up (``two_hubs_drift`` starts its
drift at 818 us of 1,124 us), and an upstream case brings the upstream link
up only at about 740 us. A group-2 case writes both subscription tables,
which takes about 435 us (commit at 581 us). The drift cases already drift
only a little more than one bit, and their rates sit just below the 4.9
ps/us that the tracker follows, so a faster drift would fail by design.

In the 1,873 s run of ``69cb02a`` the suite ended last. Its three builds
took 326, 47 and 144 s one after the other, and its runs then went ten at
a time in the order of their wall-clock time-out (``timeout_s``), so
``upstream_resets``, one of the longest runs but with a time-out of 900 s,
started among the last and ended the run. ``make unit`` ran its sets in
series beside it (1,137 s on its own), and the planted faults were caught by
unit benches in about 94 s without reaching the suite. The suite, the unit
sets and synthesis also ran more jobs than the machine has CPUs, since
``make -j4`` counted only the targets and the runner added ten simulations
and Verilator fifteen compile jobs.

Changes
-------

- The runner builds the three tops side by side, and a top's runs start as
  soon as its own build is done (``0916173``). Runs start in the order of
  their simulated time-out (``timeout_us``), which follows their CPU time
  closely (``646aaad``), and a worker takes its job slot before it picks a
  run, so a freed slot always goes to the heaviest ready run (``48d6aae``).
- Under ``make -jN`` the runner takes its slots from make's jobserver, and
  Verilator's compile jobs do the same, so the whole of ``make -jN ci``
  keeps to ``N`` jobs (``0916173``). The runner polls the jobserver instead
  of waiting on it, so that make's own targets get a freed slot first
  (``c86ce52``).
- The twelve unit sets are targets of their own, and ``ci`` lists its
  targets longest first (``9ccf56f``). Synthesis's input stamp is made ahead
  of them, because make otherwise starts every other target before it comes
  back to synthesis (``25fc00c``).
- ``.ci/run`` runs ``make -k -jN --output-sync=target ci`` with ``N`` the
  number of CPUs, or ``CI_JOBS`` (``9ccf56f``).
- A fault in ``crate_port.sv`` runs the loopback bench that holds the file
  before the port core's bench, which does not (``a317c67``).

Two speed-ups were tried and left out. Building ``tb_two_hubs`` with the
C++ at ``-O2`` instead of ``-O1`` cost 674 s of build CPU against 305 s,
and a 300 us stretch of ``two_hubs_drift`` ran in 65.3 s against 69.5 s (77.1
against 94.3 s in a first try at a higher load). Most of a run's time is
Verilator's trigger scheduling for the testbench's timing controls
(``VlTriggerScheduler`` and the trigger evaluation, about 45 % of the
samples in a profile of ``group2_drift``), which the flags hardly touch.

After
-----

``.ci/run`` was run on ``48d6aae`` from a clean clone with an empty
``HOME``, on four CPUs, so with ``make -j4``::

   taskset -c 8-11 env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run

It passed, with 45 of 45 suite runs, faults 3 of 3, every unit set, lint,
pins, synthesis and packing. Synthesis ended at 451 s, the planted faults
as the last of the other targets at 888 s, and the suite at 3,560 s, with its last runs the short ones
(``parity_fault``, ``mdio``). An earlier run on ``c86ce52`` took 4,456 s at
a load of 18 to 35. Synthesis started 12 minutes late there and the runs
started in the order in which their workers won a slot, which ``25fc00c``
and ``48d6aae`` fixed.

===========================  ============  ============  ==============
Run                          Wall (s)      CPU (s)       Load (1 min)
===========================  ============  ============  ==============
``69cb02a``, whole           1,873         not measured  idle
``d917d9d``, whole           2,072         not measured  10 to 16
``239d59f``, targets alone   4,655 summed  10,976        1.6 to 15.6
``c86ce52``, whole, 4 CPUs   4,456         15,534        18 to 35
``48d6aae``, whole, 4 CPUs   3,560         13,969        13 to 35, median 20
===========================  ============  ============  ==============

On four CPUs both the old and the new arrangement are bound by CPU time,
so the four-CPU figure says little about the machine with its 15 CPUs. We
therefore estimated that case from the CPU times with a greedy schedule
(a free slot takes the heaviest ready item, builds first, a run after its
build, packing after synthesis, a unit set taking as many slots as its CPU
time over its wall time). Fed with the CPU times of the ``48d6aae`` run, it
gives 3,781 s on four slots against the 3,560 s measured. Fed with those of
``239d59f``, taken at a load of 8 to 17, close to what a full 15-job run
puts on the machine itself, it gives 775 s on 15 slots, against a bound of
729 s from the CPU time alone. The two longest chains, the ``tb_hub``
build with ``group2_drift`` and the ``tb_two_hubs`` build with
``two_hubs``, take about 610 s, so the estimate is set by the CPU time and
not by one long run. The same schedule of the old arrangement's suite,
serial builds and ten runs at a time in ``timeout_s`` order, ends at 1,430 s
with ``upstream_resets`` last, as the 1,873 s run did. That run ran more
jobs than CPUs, which is why it took longer still.

The estimate for the idle machine is therefore about 13 minutes. That
leaves about 1,900 s of CPU time for new cases within 15 minutes and about
6,400 s within 20.

Load
----

CPU time on this machine grows with its load. The 44 runs took 7,675 s CPU
at a load of 8 to 17 and 10,556 s at 13 to 35, between 1.04 and 2.21 times
as much run by run (median 1.59). The same 300 us of ``two_hubs_drift`` took
94.3 s at a load of about 12 and 69.5 s at about 9. CPU figures are
therefore only compared here when taken at a similar load, and each one
gives its load.

Not measured
------------

- No run used more than four CPUs, and none ran on an idle machine, so the
  13 minutes above are an estimate and not a measurement.
- The old arrangement's whole ``make -k -j4 ci`` was not run on four CPUs,
  because it is bound by CPU time there too. Its figures are the
  ``69cb02a`` and ``d917d9d`` runs above.
- That ``make -j15 ci`` keeps to 15 jobs was seen only at ``-j3`` and
  ``-j4``. Verilator's conversion threads and Yosys's ABC run inside one
  slot and were not counted.
- The unit sets were timed one by one only before the change, and inside
  the whole run after it.
