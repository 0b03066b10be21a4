Merge engine budget check
=========================

``make sizes-compare`` synthesizes this tree and a base commit side by
side with the hierarchy kept, and ``flow/unit_sizes.py --budget`` fails
when the merge engine is over ``ENGINE_BUDGET`` (1.10) times the base's
LUT equivalents or has more block RAMs. Until now the check had only been
seen to pass. We ran the full target once, then made the check fail on the
figures of that run and on typed-in ones.

Full run against release 2.2
----------------------------

``make sizes-compare BASE=db99e94`` on ``ee9cf88`` took 5 min 44 s (two
Yosys runs side by side) and passed. Per unit, in LUT equivalents (logic,
carry and distributed RAM, each unit's own count):

.. list-table::
   :header-rows: 1

   * - Unit
     - ``ee9cf88``
     - ``db99e94``
     - Ratio
     - Flops
     - Distributed RAM LUTs
     - Block RAMs
   * - Crate link port (each of 8)
     - 3,140
     - 3,140
     - 1.0000
     - 2,642
     - 128
     - 0
   * - Upstream port
     - 6,224
     - 6,169
     - 1.0089
     - 4,134 (4,129)
     - 68
     - 0
   * - Time base and trigger sequencer
     - 3,274
     - 3,274
     - 1.0000
     - 2,513
     - 192
     - 8
   * - Alignment and merge engine
     - 12,566
     - 12,566
     - 1.0000
     - 5,528
     - 704
     - 9
   * - Frame history capture
     - 2,236
     - 2,236
     - 1.0000
     - 2,544
     - 0
     - 48
   * - Ethernet host port and registers
     - 2,763
     - 2,763
     - 1.0000
     - 1,349
     - 88
     - 2
   * - Link monitor and calibration
     - 4,629
     - 4,629
     - 1.0000
     - 3,742
     - 284
     - 3
   * - Clocks, resets, loss detection
     - 194
     - 194
     - 1.0000
     - 141
     - 0
     - 0
   * - Top level (crossings, copies)
     - 1,739
     - 1,739
     -
     - 9,082
     - 0
     - 0
   * - Whole hub
     - 58,745
     - 58,690
     -
     - 50,169 (50,164)
     - 2,360
     - 70

Flops in parentheses are the base's where they differ. The only growth is
the upstream port's 55 LUT equivalents and 5 flops, the type symbol's loss
report in its receive and crate sides. The base figures match release
2.2's own record exactly. The merge engine is unchanged since release 2.2
and gives the same 12,566 here, so its ratio to release 1.3 stays 1.0942
from that record. The comparison with release 1.3 was not run again.

::

   Unit                                base LUTs       LUTs   ratio  base RAMs   RAMs  budget
   Upstream port                            6169       6224  1.0089          0      0
   Alignment and merge engine              12566      12566  1.0000          9      9 1.10 met

The check on the same figures
-----------------------------

A second full run only to see a failure would cost another synthesis, so
we kept the two ``stat.json`` files of the run and gave them to the
script directly (``--stat``, ``--base-stat``) with two limits. The make
variable does the same through a full run
(``make sizes-compare BASE=db99e94 ENGINE_BUDGET=0.99``), which was not run.

.. list-table::
   :header-rows: 1

   * - Limit
     - Exit
     - Merge engine row
   * - 1.10
     - 0
     - ``12566  12566  1.0000  9  9 1.10 met``
   * - 0.99
     - 1
     - ``12566  12566  1.0000  9  9 0.99 MISSED``

Typed-in figures in CI
----------------------

``tests/test_unit_sizes.py`` runs the check in ``make unit`` on a small
synthesis statistics file (``tests/cases/checks/sizes_base_stat.json``)
whose engine is release 1.3's 11,484 LUT equivalents with 9 block RAMs,
and on copies with the engine's LUT4 and block RAMs changed. Every case
passes:

.. list-table::
   :header-rows: 1

   * - Case
     - Engine, base
     - Expected
   * - Release 2.2's engine
     - 12,566, 11,484 (1.0942)
     - Exit 0, met
   * - Limit 1.09
     - 12,566, 11,484
     - Exit 1, missed
   * - Just inside
     - 12,632, 11,484 (1.09996)
     - Exit 0, met
   * - Just over
     - 12,633, 11,484 (1.10005)
     - Exit 1, missed
   * - Block RAM added
     - 12,566 and 10 RAMs, 11,484 and 9
     - Exit 1, missed
   * - Base figure cut
     - 12,566, 11,000 (1.1424)
     - Exit 1, missed
   * - Unknown unit, unreadable limit, engine missing, budget without a base, base file missing
     - 
     - Exit 1 with the script's message

The test in turn was run on two copies of ``unit_sizes.py`` with one half
of the verdict removed. Without the ratio it failed 3 cases (limit 1.09,
just over, base figure cut), and without the block RAM compare it failed
the block RAM case, each printing the row that came out met.

Not checked: the full run with a limit below the ratio (the same script
on the same figures failed instead), the comparison with release 1.3 on
this tree, and whether the synthesis counts repeat to the LUT, which
``make sizes`` is known not to do.
