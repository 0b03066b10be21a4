Full-size run after the probe and worst-class changes (aaa2d7c)
================================================================

The run of ``68d1202`` failed ``clk_link`` on three path classes and the
crossing check on the divider phase check's probes. ``d2febc1`` moved the
probe clocks to 3.5 and 7.5 ns after ``clk_sys``, and ``aaa2d7c`` put a
third flop into the ``rst_link`` release chain and each of its copies,
loaded the newest result epoch's zero from a flag registered a tick ahead
and registered the parent null compare. ``make -k full`` then ran again
from an empty build folder on the same four seeds, on a machine shared
with the CI run and two simulation batches, so routing took 58 to 79
minutes instead of 41 to 53.

::

    make -k full        # aaa2d7c, seeds 1 (committed), 7, 19, 42

Results
-------

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_link`` (125 MHz), ``68d1202`` then ``aaa2d7c``
     - ``clk_sys`` (62.5 MHz)
     - ``rgmii_rxc`` (125 MHz)
     - Hold (worst slack)
     - Crossing check
   * - 1
     - 115.18, 109.55
     - 72.48
     - 154.08
     - Met, 0.359 ns
     - Pass
   * - 7
     - 108.90, 120.58
     - 80.98
     - 176.24
     - Met, 0.359 ns
     - Pass
   * - 19
     - 119.03, 115.33
     - 76.50
     - 156.69
     - Met, 0.359 ns
     - Pass
   * - 42
     - 120.71, 117.50
     - 80.36
     - 136.33
     - Met, 0.359 ns
     - Pass

``clk_parent`` reached 459.56 MHz or more. Hold was read from the routed
SDF (97,799 endpoints per seed), and ``ecppack`` packed seed 1. The design
uses 59,065 ``TRELLIS_COMB`` (70 %), 47,394 flops and 70 block RAMs
(54,312 LUT4 equivalents after synthesis).

The crossing check now passes on every seed. The toggle's route to the
probe flops leaves 0.76 ns or more of late slack and 0.40 ns or more of
early slack against the 3.5 ns window, and the 12 ns windows keep 8.77 ns
(``link_to_sys``) and 7.45 ns (``sys_to_link``) or more.

Setup on ``clk_link``
---------------------

The time base's result epoch and the parent null compare no longer appear.
Two classes are left, 6 to 16 endpoints per seed::

    seed 1   8 below 0   -1.128  clocks.g_link_reset[*] -> g_crate[*].port (DI)
                         -0.655  parent.silence_short -> parent.state (CE)
    seed 7  10 below 0   -0.293  parent.state -> parent.state (CE)
                         -0.281  parent.state -> parent.step_count (LSR)
                         -0.162  clocks.g_link_reset[*] -> g_crate[*].port (DI)
    seed 19 16 below 0   -0.671  parent.silence_short -> parent.state (CE)
                         -0.617  parent.state -> parent.step_count (LSR)
                         -0.461  clocks.g_link_reset[*] -> g_crate[*].port (DI)
    seed 42  6 below 0   -0.511  clocks.g_link_reset[*] -> g_crate[*].port (DI)
                         -0.508  parent.silence_short -> parent.state (CE)

The third flop did not move the reset copy towards its port. On seed 1
the copy of port 4 sits at (58, 61), further out than before, and its
route to the port's state logic at (105, 9) takes 4.59 ns, followed by five
LUT levels into the link report's status register::

    clk-to-q  0.40  clocks.g_link_reset[4].link_reset_copy.q
    routing   4.59  rst_link_copy[4] (58,61) -> (105,9)
    logic     5 x 0.18, routing 3.06   core.state -> tracker.scan_ok -> ... -> reporter.status
    1.48 ns logic, 7.65 ns routing

This confirms the reading of the first run: the copy drives the whole
port, so no position inside the port's bounding box shortens its net, and
the placer keeps the whole chain beside its source. Adding flops in series
does not change that. The next attempt will stop the reset from entering
the port's deep logic (the core's state and the report use it only as a
plain synchronous reset on ``LSR``), and split each port's reset into
copies per sub-block, fed from the middle flop, so that each copy has a
small net of its own. The parent clock block's state machine (the silence
flag and the state into its own enable and the step counter's reset) is
the second class, and its enables will be worked out a tick early as was
done for the null compare.

Placement
---------

``runs/full-size-aaa2d7c-placement.png`` shows seed 1, one colour per
unit. The ports again hold to their sides next to their banks, with the
merge engine, history and monitor in the middle.

Not checked
-----------

The probe figures rest on the assumed 250 ps static ``FPHASE`` step and on
the SDF, which carries no PLL, divider or global buffer delay. The release
chain's change of tick (the same even tick or two ticks later) was checked
in the unit and top-level simulations, not on the routed netlist.
