Power cycles and parent-clock losses at release length
======================================================

At release length on ``3e5c473`` (the record of the release-length run of
``b0da7a2``) three upstream cases failed that pass at CI length.
``parent_loss`` reported "the cleaner model is not in holdover" at the end
of every 200 us loss. Every ``upstream_resets`` seed and every ``two_hubs``
seed failed after some power cycle, mostly with hub frames that did not
decode and a hub that never came up again::

   891162001 INFO power cycle 2 of 20
   970749112 ERROR crate 0: hub sent a frame that does not decode (flags 1b)
   1132149234 ERROR links ff not up after 150 us, STATUS 00000023

``STATUS`` 0x23 has no crate link bit, so the whole hub was down. We found
three causes, all in the testbench or its models.

Runt pulse at a power cycle
---------------------------

The testbenches made ``clk_ref`` as ``cleaner_out & reference_enable``. An
enable that rose while the cleaner output was high started ``clk_ref``
with a runt pulse, and the PLL model took its period from its first two
input edges. A debug build of ``upstream_resets`` seed 103 showed the
main PLL running from 5,319 ps after power cycle 2 instead of 8,000 ps::

   881000000 DBG seq 9 ... pll_lock 0 ... eighth 250 period 8000
   885000000 DBG seq 0 ... pll_lock 0 ... eighth 166 period 5319

Every hub clock then ran about 1.5 times too fast, the start-up sequence
passed at that rate and no crate could decode the hub. A power cycle
stands in for the board's supply going down, and a cut pulse is an
artefact of that stand-in, so ``tb_hub`` and ``tb_two_hubs`` now pass the
enable through a latch that is open only while the cleaner output is low,
as a clock gate does. Both testbenches also check the hub's clock rate.
Every 2,000 ``clk_link`` periods out of reset must take 16 us within a
tick. With the AND gate back and the PLL model of ``68d1202``, seed 103
at CI length fails on it::

   1303454335 ERROR 2000 clk_link periods out of reset took 10652237 ps, not 16 us

Slewing reference
-----------------

A cleaner slews its output toward its lock phase by up to 20 ps a cycle,
and a PLL that starts during the slew measures a short cycle. Hub 0 of
``two_hubs`` seed 133 started its main PLL at 7,980 ps (a VCO eighth of
249 ps) on the model before ``fb5cdc0``, ran ``clk_link`` at 7,968 ps and
never found a stable phase to the parent::

   15240 DBG tb_two_hubs.hub_a.dut.clocks.main_pll running period 7980 eighth 249

The model of ``68d1202`` follows its input's phase, but phase tracking
cannot correct a wrong period. Behind the slewing reference of the model
unit test it runs CLKOP at 3,984 to 4,004 ps, 3,994 ps on average, and
CLKOP slips against CLKI. A real PLL follows its reference, so the model
now checks its first-cycle period against the mean of the next 512 cycles
and, if the mean gives another VCO step, drops lock and starts again from
the mean. A start on a settled reference is left exactly as it was. The
restart takes the input period from the new VCO step rather than the
rounded mean (7,994 ps in the unit test), because the phase tracker works
modulo that period and a mismatch dragged the outputs by 3 ps a cycle.

This check also catches a runt, so the clock gate alone is not what makes
the power cycles pass. We kept both, because the gate is the faithful
stand-in for a power cycle and the model's check covers a slewing
reference, which the hub's board will give it.

``tb_ecp5_models`` starts two more PLLs, one behind a cut first pulse and
one behind a 150-cycle slew of 20 ps a cycle. The model of ``68d1202``
fails both::

   EHXPLLL: CLKOP period 2496 ps after a cut first pulse
   FAIL EHXPLLL period after a cut first pulse
   EHXPLLL: CLKOP period 3984 ps after a slewing start
   FAIL EHXPLLL period after a slewing start

and the new model runs both at 4,000 ps, in Verilator and in Icarus.

Cleaner state after a long loss
-------------------------------

While the parent clock is lost the hub drives ``cleaner_select`` low, so
the cleaner takes the local oscillator. The cleaner model then starts a
new lock delay (40 us in ``parent_loss``) and clears holdover when it
locks, which is what a cleaner does. The 2 us losses end inside the lock
delay, and the 200 us losses end locked to the local oscillator, where the
check still expected holdover. It now expects holdover after a loss
shorter than the lock delay, and lock with holdover clear after one
longer than the lock delay and 10 us of settling. It also checks that
``cleaner_select`` is low during the loss, and the relock time after the
parent returns counts only a new lock. ``+plant=holdover`` swaps the two
expectations and fails at CI length as it must::

   815037234 INFO end of the loss: cleaner lock 0, holdover 1
   815037234 ERROR the cleaner model is not locked to the local oscillator

Results
-------

The figures after the fix are on ``68d1202`` with these changes, run as::

   python3 sim/run_tests.py --release --jobs 3 --build-dir build/tb_release parent_loss upstream_resets
   python3 sim/run_tests.py --release --jobs 1 --build-dir build/tb_release two_hubs

.. list-table::
   :header-rows: 1

   * - Run
     - Before (``3e5c473``)
     - After
   * - ``parent_loss`` s111, s112 (6 losses each)
     - Fail, "not in holdover" after each 200 us loss
     - Pass, 5,768 and 5,784 us. Holdover at the end of every 2 us loss,
       locked at the end of every 200 us loss, relock 44.1 us after the
       parent returned, upstream back after 657 and 665 us, ``TIME_LO``
       off by 0 ticks, turnaround error -240 and -294 ps, crates within
       915 ps of the parent's instant
   * - ``upstream_resets`` s101, s102, s104 (10 power cycles and 10
       ``clk_parent`` resets each)
     - Fail, hub frames undecodable after a power cycle (s101), two-cycle
       checks after a full reset (s102), start-up turnaround (s104)
     - Pass, about 9,990 us each. Turnaround error -334 to -72 ps over 21
       starts each, crates within 1,224 ps of the parent's instant,
       forwarding latency 521.779 ns with no spread (s101)
   * - ``upstream_resets`` s103
     - Fail, hub frames undecodable from power cycle 2
     - Fail, one truncated frame at crate 7 after power cycle 8 (below).
       Every other start passed, turnaround error -246 to -31 ps, crates
       within 797 ps of the parent's instant
   * - ``two_hubs`` s131 to s134 (20 power cycles each)
     - Fail, one hub not up within 1,200 us after some power cycle
     - Not finished. Seeds 131 and 133 were stopped before the end (an
       estimated 3 hours each, from the CI length's 575 s per power cycle),
       and 132 and 134 never started
   * - CI suite, CI lengths
     - Not run for this record
     - 22 passed, none listed as known failures
   * - Model and top-level unit tests (``sim/unit/top/run.sh``)
     - The two new PLL checks fail
     - Pass

Still failing or not run
------------------------

``upstream_resets`` seed 103 still fails once. At power cycle 8 crate 7
received one truncated frame with a code error (flags 0x21), 340 ns after
the hub's new time origin::

   3664890001 INFO power cycle 8 of 20
   3751560000 ERROR crate 7: hub sent a frame that does not decode (flags 21)
   3849757234 INFO links ff up, STATUS 0000ff23

The hub then trained every link to its old delays, and every other check
of the run passed. It does not come from the PLL model's period check. The
same run with the PLL model of ``68d1202`` and the clock gate fails at the
same instant with the same frame, and a debug copy of the new model showed
the main PLL starting at 8,000 ps after power cycle 8 with no restart. The
cause was not traced.

Note that the period check drops ``LOCK`` about 4 us after a start on a
slewing reference, which a real PLL would not do, so such a start costs the
hub one more start-up. The model checks its period once per start and
follows only the phase afterwards.

Not run: ``two_hubs`` to the end (above), ``two_hubs_drift`` and the other
cases at release length on these changes, and ``two_hubs`` seed 133 at CI
length on the model of ``68d1202`` to see whether phase tracking alone
lets hub 0 come up.
