Full size of 693eb45
====================

``693eb45`` is ``main`` with the structural ``clk_link`` fixes of
``runs/clk-link-classes.rst``: the crate port's state code and frame kind
as OR terms, the time base's flags from the compares of the tick before,
``tick`` from a counter a tick ahead, registered queue head times, and the
link monitor's own release flops. It was run as ``make -k full`` on a clean
clone with an empty build folder, beside the release-length set and other
work (load 20 to 31).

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
     - 134.14 (0.545 ns)
     - 76.06
     - 165.98
     - 639.80
     - 0.059 ns
     - 84 min
   * - 7
     - 133.53 (0.511 ns)
     - 72.76
     - 169.66
     - 607.90
     - 0.059 ns
     - 101 min
   * - 19
     - 131.72 (0.408 ns)
     - 75.94
     - 167.70
     - 606.43
     - 0.017 ns
     - 122 min
   * - 42
     - 132.68 (0.463 ns)
     - 71.45
     - 160.41
     - 606.43
     - 0.059 ns
     - 93 min

Every clock and hold is met on all four seeds. The crossing check passes
on all four, with 8.66 ns or more of late slack in ``link_to_sys``,
3.29 ns in the ``rst_link`` release class and 1.68 ns in the tick parity
detector. The RGMII receive pins keep 0.58 ns of setup and hold margin on
every seed, and ``ecppack`` packed seed 1. The design uses 62,281
``TRELLIS_COMB`` (74 %), 49,587 flops and 70 block RAMs. Hold on seed 19
keeps only 0.017 ns after the assumed skew, against 0.059 ns on the other
seeds; that path was not traced.

.. image:: full-size-693eb45-placement.png
   :alt: Placement of seed 1, one colour per unit

The units alone on the same clone (``make ooc``, seeds 1 and 7, hold met
in each): ``link_port_core`` 186.39 and 182.25 MHz, ``upstream_receiver``
177.46 and 182.22, ``upstream_crate_side`` 171.61 and 167.95,
``time_base`` 189.97 and 185.01, all against 166.7, and ``merge_engine``
88.61 and 86.92 against 83.3.

On the same clone ``make smoke`` and ``make faults`` (3 of 3) pass and
``make sizes-compare BASE=db99e94`` passes, with the time base and
sequencer at 3,717 LUT equivalents against 3,274 (1.1353, the registered
head times and the tick counter) and the merge engine at 12,547 against
12,566. ``make fourstate`` failed: Icarus 13 refused the ``inside``
expressions of the new state code (``sorry: "inside" expressions not
supported yet``). ``33b409f`` writes them as compares, which changes the
netlist, so this run is not that commit's full-size result.
