Release 1.2 (bdbd388)
=====================

Release 1.2 is the RTL of ``bdbd388``. Every result below comes from one
clone of that commit with an empty build folder. The steps ran side by
side on one machine, with a load of 10 to 17::

    make -k full
    make sim SIM_OPTIONS="--release --jobs 6 --known-failures tests/known_failures.txt"
    make coverage TEST_OPTIONS="--jobs 3 --known-failures tests/known_failures.txt"
    make smoke; make fourstate; make faults; make sizes

Every seed routed, in 21 to 25 minutes. ``clk_link`` is met on the
committed seed (125.06 MHz) and missed on seeds 7, 19 and 42 (103.12,
119.53 and 100.92 MHz), all four on the same new class: the upstream
port's reset copy into the window decisions. The other clocks, the
crossing check and the RGMII budget pass on every seed, and hold passes
on three. The release-length set passes 88 of 90 runs, the two misses
being the listed trigger spread of seeds 43 and 44.

Changes since release 1.1
-------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - Each crate port's ``rst_link`` set comes from a ``clk_sys`` copy of
       ``link_hold`` of its own (``14ee97e``)
     - One set net for all ports missed the ``rst_link`` release class by
       0.002 ns on seed 1 of release 1.1
   * - The floorplan's middle band starts at column 26, not 34
       (``32ba2ca``)
     - Seeds 7 and 19 of release 1.1 did not route; the legaliser had
       piled the middle units onto the band's edge (Full-size run of
       32ba2ca)
   * - The upstream window decisions meet ``window_ready`` only in
       ``late_gate``, a kept-hierarchy AND (``bdbd388``)
     - ``window_ready`` into ``change_start`` missed by 0.833 ns on seed 1
       of ``32ba2ca``, five LUT levels behind a flop 40 rows away
   * - The time base's restart compare reads ``O + 3`` from a register
       and is not read in the two ticks after an accept
     - ``origin_copy`` into ``restart_match``, -0.191 ns on seed 1 of
       ``32ba2ca``. A probe of the guard found that a second epoch
       accepted just before the first restart fired it at the old origin,
       one tick of which the earlier direct compare also had
   * - The upstream status word takes ``phase_checking`` and
       ``fifo_starting`` a tick late
     - ``parent.state`` into the status word, -0.019 ns on a trial seed

``sim/unit/equivalence/formal_receiver.sh`` proves the receiver equal to
its RTL at ``32ba2ca`` (3,029 matched signals) and fails on a planted
change. ``tb_clock_reset`` compares every port's copy of ``link_hold``
with ``link_hold`` at every ``clk_sys`` edge through a lock loss, and
``tb_time_base`` compares the restart match with the direct compare at
every read and accepts a second epoch at each of the four ticks around the
first restart read; each check fails on its plant.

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
     - Crossing check
     - RGMII budget
     - Routing
   * - 1 (committed)
     - 125.06, met (0.004 ns)
     - 78.25
     - 184.23
     - 639.80
     - 0.059 ns
     - Pass
     - Pass
     - 25.4 min
   * - 7
     - 103.12, -1.697 ns
     - 79.63
     - 197.16
     - 521.38
     - 0.059 ns
     - Pass
     - Pass
     - 20.9 min
   * - 19
     - 119.53, -0.366 ns
     - 77.80
     - 153.49
     - 678.89
     - -0.042 ns, 4 endpoints
     - Pass
     - Pass
     - 25.3 min
   * - 42
     - 100.92, -1.909 ns
     - 78.20
     - 182.62
     - 597.37
     - 0.059 ns
     - Pass
     - Pass
     - 25.0 min

The design uses 59,727 ``TRELLIS_COMB`` (71 %) and 48,024 flops.
``ecppack`` packed seed 1. The ``rst_link`` release class passes with
2.47 to 2.98 ns of slack. The RGMII budget gives 0.58 ns of setup and hold
margin at the pins on seed 1.

.. image:: release-1.2-placement.png
   :alt: Placement of release 1.2, seed 1, one colour per unit

``clk_link``
~~~~~~~~~~~~

On every seed the worst path starts at the upstream port's reset copy
(``clocks.g_link_reset[4]``) and runs through the early terms of the
window decisions, where ``!rst_link`` had been put, into the gate and on
to the enables of the 32 window mark flops (seed 42)::

    0.545  clocks.g_link_reset[4].link_reset_copy.q_TRELLIS_FF_Q/Q
    2.801  upstream.receiver.receiver.frame_accepted_LUT4_A_Z_LUT4_Z/D
    4.365  upstream.receiver.take_terms_LUT4_Z_D_LUT4_Z_D_LUT4_Z/D
    5.261  upstream.receiver.take_terms_LUT4_Z/F
    6.032  upstream.receiver.window_gate.q_LUT4_Z_2/F
    7.352  upstream.receiver.take_window_LUT4_D/D
    8.840  upstream.receiver.take_window_LUT4_D_Z_LUT4_D/D
   10.059  upstream.receiver.window_first_TRELLIS_FF_Q/CE

In ``32ba2ca`` the reset reached these flops through the process's own
reset branch, and seeds 7 and 42 met. The change that follows
(``26525d7``) takes the reset after the gate, loads the window marks and
``change_up`` in processes of their own, and is again proven equal to the
receiver of ``32ba2ca``. It has not been placed and routed in this
record. The ``window_ready`` class itself no longer shows in the worst 30
endpoints of any seed.

Hold
~~~~

Seed 19 misses hold by 0.042 ns at four write-address pins of one
distributed RAM in the merge engine's reorder buffer, driven straight
from a ``clk_sys`` flop (``merge.result_epoch_a[0]`` into
``g_reorder[2].reorder.entries.0.18``, WAD0). The same kind of path
(a flop into a LUT RAM write address) missed on seed 42 of release 1.0 in
the link monitor. It is not fixed.

Simulation and checks
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Netlist smoke test (``make smoke``)
     - ``basic`` passes on the synthesized netlist
   * - Four-state run (``make fourstate``)
     - No unknown output pin after reset
   * - Planted faults (``make faults``)
     - 3 of 3 caught
   * - Line coverage (``make coverage``)
     - 95.0 % of ``rtl/`` (4,381 of 4,614 lines) over the CI cases (30
       runs), all of which passed
   * - Release-length set (``make sim``)
     - 90 runs: 88 pass, 2 listed misses (``triggers`` seeds 43 and 44)
   * - ``make sizes``
     - 56,655 LUT equivalents, 48,764 flops, 2,360 distributed RAM LUTs,
       70 block RAMs
   * - CI suite
     - 30 of 30 on ``bdbd388``, in a separate build folder
   * - Synthesis repeat
     - On ``32ba2ca``, a second ``make synth`` gave a netlist identical
       apart from source directories (``scripts/compare_netlists.py``);
       not repeated on this commit

Not run
-------

``.ci/run`` was not run on a clean clone of this commit. The unit sets
(``sim/unit/top``, ``sim/unit/upstream``) passed on the working tree of
this commit and its test additions, not on the release clone.
