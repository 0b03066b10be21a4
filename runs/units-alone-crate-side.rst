Upstream crate side alone, closed
=================================

``upstream_crate_side`` runs on ``clk_link`` and must reach 166.7 MHz
alone, hold included, on the committed seed and at least one other. On
``3d78da5`` it missed on seeds 1 and 7. These runs are on the working tree
on top of ``3d78da5``::

   make ooc UNIT=upstream_crate_side
   make ooc UNIT=upstream_crate_side SEED=7 BUILD=<folder>

and the same with ``SEED=19`` and ``SEED=42``. The first column was made
by the same commands on the unchanged tree.

Causes and fixes
----------------

On seed 7 the worst path ran from ``numbered`` into the set and reset of
``epoch_started``, and on seed 1 the same endpoint was 0.020 ns short::

   posedge clk_link -> posedge clk_link: 6.66 ns (1.58 logic, 5.07 routing, 13 steps)
     from numbered at (65, 53)
     to   epoch_started at (70, 57), span 9 tiles

The epoch fields (position, next epoch number and ``epoch_started``) sat
in the divider's block, so their enables held the restart, which is built
from ``numbered``, and the divider's busy flag. They are only read while
``epoch_ready`` is set, and a restart clears ``epoch_ready`` before the
next load writes all of them. They now load and step in a block of their
own without the restart.

On seed 1 the return-delay compare was next::

   clk_link at 6.000 ns: 3122 endpoints, 3 with negative slack, worst -0.133 ns
           1    -0.133  arrival_number -> delay_match (DI)

It picked between the command's own frame number and the held one before
its register, so the load condition (eight terms) came after the 16-bit
``sum_equals``. Both compares are now registered and the pick follows the
registers.

The CRC's last step is now flagged by a register set at a count of 2,
which takes the count compare off the enable of the CRC result. That was
one of the two failing paths on the full device at ``84a01a3``. The
other, ``tx_number`` into the transmitter's frame register, has no path
left in one tick, because on ``3d78da5`` the decided frame is already
registered before it is loaded.

With these three changes seeds 1, 7 and 19 passed, and seed 42 missed by
0.143 ns in the encoder. Two further changes were tried and not kept.
The arrival grid's due compare (a 24-bit subtraction and a compare in one
tick) was fed from a registered grid age, loaded from the next time less
the next grid position. Seeds 7 and 19 then failed in the encoder on a
path with a carry chain in it::

   posedge clk_link -> posedge clk_link: 6.14 ns (1.94 logic, 4.20 routing, 17 steps)
     from transmitter.coded_negative at (73, 25)
     to   transmitter.coded_positive at (69, 26), span 5 tiles

Yosys builds ``$countones`` in the balance tests of ``link_code_pkg`` from
adders. With both balances looked up in tables, the crate side met all
four seeds, but ``link_port_core``, which shares the package, fell from
167.11 to 159.87 MHz on seed 1 in the encoder's first stage. With only
the four-bit balance looked up, the crate side missed on all four seeds.
The package and the grid age are therefore as they were on ``3d78da5``.

Results
-------

.. list-table:: ``clk_link`` Fmax in MHz (target 166.7) and worst setup slack in ns
   :header-rows: 1

   * - Seed
     - ``3d78da5``
     - Epoch fields
     - Return-delay compare
     - CRC flag (kept)
     - Grid age
     - Grid age, both tables
     - Grid age, four-bit table
   * - 1
     - 163.05 (-0.134)
     - 165.86 (-0.030)
     - 173.67 (0.241)
     - 173.13 (0.223)
     - 170.42 (0.131)
     - 175.96 (0.316)
     - 165.62 (-0.039)
   * - 7
     - 150.22 (-0.658)
     - 170.27 (0.126)
     - 170.07 (0.119)
     - 178.28 (0.390)
     - 162.84 (-0.142)
     - 169.29 (0.092)
     - 166.00 (-0.025)
   * - 19
     - 175.90 (0.314)
     - 171.29 (0.161)
     - 155.57 (-0.429)
     - 178.57 (0.399)
     - 166.20 (-0.018)
     - 170.71 (0.141)
     - 156.23 (-0.402)
   * - 42
     - not run
     - not run
     - not run
     - 162.81 (-0.143)
     - 169.41 (0.096)
     - 177.15 (0.354)
     - 158.63 (-0.305)

The kept tree meets 166.7 MHz on seeds 1, 7 and 19 and misses on seed 42
by 0.143 ns in the encoder. ``check_hold.py`` passed on every routed SDF
above, with a worst hold slack of 0.059 ns after 0.300 ns of assumed
clock skew. On the kept tree Yosys counts 2,063 LUT4 and 2,173
flip-flops against 2,107 and 2,170 before, with the same 459 carry
cells. The figures move by up to 18 MHz from seed to seed on the same
netlist, so the margins of 0.22 to 0.40 ns are not large.

Checks
------

Every register that the decision takes a tick early is now checked in the
crate bench (``sim/unit/upstream_tx``). At every decision the ring entry,
echo lag and echo rule, status rule, align pair and result rule must equal
the values worked out from the state of that tick, and at every epoch step
the end-of-epoch compare must match the current position. The run with
``+stale_decision`` takes the decision's registers from four ticks
earlier and fails on one decision, and the run with
``+every_epoch_tick`` checks the compare in every tick and fails after
each end of epoch. The split compare and the CRC flag are exact in every
tick and need no hold-off.

``sim/unit/equivalence/run.sh`` compares the crate side tick by tick with
``3d78da5`` (``BASE=3d78da5``) and with ``a84859d``. It now also compares
the encoder of ``link_code_pkg`` with the base commit's for all 1,024
inputs, because the lockstep pairs share one package. A copy that flips
the lowest data bit differs on 512 of them.

On the kept tree ``sim/unit/upstream_tx/run.sh``,
``sim/unit/upstream/run.sh``, ``sim/unit/equivalence/run.sh`` (both
bases) and ``make lint`` passed, and so did the upstream top-level CI
cases (``parent_link``, ``parent_drift``, ``parent_loss``,
``upstream_resets``, ``two_hubs``, ``two_hubs_drift`` and ``basic``).

Not run
-------

The complete design was not placed and routed with these changes, so the
full-device figures of ``84a01a3`` still stand. The rest of the CI suite,
the four-state run and ``make synth packcheck`` were not run. The epoch
fields and the split compare are equal to the old ones by the argument
above and by the lockstep runs, not by a formal proof.
