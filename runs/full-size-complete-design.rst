Full-size run of the complete design
=====================================

This run took the complete hub through ``make -k full`` for the first
time: every unit of the customer's table, the crate ports retimed for
166.7 MHz alone, the 12 ns crossing scheme and the floorplan. It was made
on commit ``08faacf`` with seeds 1, 7, 19 and 42 side by side, three router
threads each. It placed on all four seeds, but the router did not converge
on any of them, and the run was stopped after the tenth to twelfth router
iteration. No routed figure, hold result, crossing check or bitstream comes
from it.

An earlier attempt on ``de1f196`` (crate ports retimed, frame history and
trigger sequencer in, link monitor and upstream port not yet), placed
without the floorplan on seed 1, behaved the same way and was stopped after
47 minutes.

Commands
--------

::

    make -k full        # commit 08faacf, floorplan on (PLACE_OPTIONS default)

The seeds were stopped by hand after about 50 minutes of routing. The
placed-only picture below comes from a separate run of seed 1 with
``--no-route --write``.

Size
----

Synthesis passed its log check. After packing, the logic cells are 83 % of
the device, against 63 % on ``b8d4f81``, the last design that routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``b8d4f81`` (routed)
     - ``de1f196`` (attempt)
     - ``08faacf`` (this run)
   * - LUT4 equivalents after synthesis
     -
     -
     - 64,516 (77.1 %)
   * - Logic cells after packing (``TRELLIS_COMB``)
     - 52,958 (63 %)
     - 57,356 (68 %)
     - 69,679 (83 %)
   * - Flops
     - 42,486
     - 43,092
     - 51,619 (62 %)
   * - Block RAMs
     - 11
     - 67
     - 70

The per-unit sizes from ``make sizes`` (hierarchy kept, commit
``df7045b``, which differs from ``08faacf`` only in the merge engine's
comparison change and the floorplan) show where the growth is:

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT equivalents each
     - Estimate
   * - Crate link port (8)
     - 3,755
     - 2,600
   * - Upstream port
     - 6,311
     - 2,400
   * - Time base and trigger sequencer
     - 2,711
     - 3,500
   * - Alignment and merge engine
     - 14,873
     - 12,000
   * - Frame history capture
     - 2,569
     - 2,500
   * - Ethernet host port and registers
     - 2,753
     - 4,500
   * - Link monitor and calibration
     - 5,746
     - 3,000
   * - Clocks, resets, loss detection
     - 172
     - 1,500
   * - Top level (crossings, register copies)
     - 1,736
     -
   * - Whole hub, hierarchy kept
     - 66,908
     - 50,200

Placement
---------

The static placer with the floorplan placed every seed in about 35 minutes.
Its estimates, before any routing:

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_link`` (125 MHz)
     - ``clk_sys`` (62.5 MHz)
     - ``rgmii_rxc`` (125 MHz)
   * - 1 (committed)
     - 94.67
     - 62.63
     - 138.83
   * - 7
     - 98.92
     - 62.15
     - 141.38
   * - 19
     - 80.63
     - 55.52
     - 93.19
   * - 42
     - 68.61
     - 59.82
     - 127.11

.. image:: full-size-complete-design-placement.png

The picture is seed 1 placed again on its own with ``--no-route``, which
gave the same estimates (94.67 and 62.63 MHz). The ports (colours) sit on
their sides. In the middle the merge engine (grey), link monitor (navy),
frame history (dark red), time base and sequencer (black) and host port
(brown) share the columns, and the upstream port (olive), which the
floorplan does not hold, spreads over the lower right.

Routing
-------

router2 brought the overused wires down from about 96,000 after the first
iteration to about 17,000 by the ninth on every seed, and from there the
count rose again::

    seed 1   iter=1 overused=97167   iter=5 overused=22624   iter=9 overused=17269   iter=10 overused=17865
    seed 7   iter=1 overused=97481   iter=5 overused=23726   iter=8 overused=18536   iter=11 overused=20305
    seed 19  iter=1 overused=95686   iter=5 overused=22294   iter=9 overused=16799   iter=10 overused=17119
    seed 42  iter=1 overused=95312   iter=5 overused=23322   iter=9 overused=17410   iter=12 overused=19142

On ``b8d4f81`` the same router fell steadily, to 263 overused wires by the
sixteenth iteration and to none by the end. On ``de1f196`` it bottomed at
2,351 (iteration 17) and then rose to 8,895 (iteration 34). With all four
seeds turning upward, we stopped the run rather than let it hold the
machine for hours.

Cause and next step
-------------------

The design is a third larger than the customer's estimate, and the logic
cells fill 83 % of the device, where the plan assumed about 60 %. The
crate ports alone take 30,000 LUTs against 20,800, and the upstream port
and the link monitor are each about twice their estimates. With the
floorplan the middle columns hold the merge engine, the registers, the time
base, the sequencer, the frame history and the link monitor, so the middle
is the likely hotspot, but no congestion map was taken, so that is not
shown.

The next attempt has to shrink the design before it places it: the crate
ports' own 48-bit time arithmetic (each port repeats the sync, trigger and
round-trip arithmetic on the broadcast time), the link monitor's read
multiplexers across nine links, and the upstream crate side (3,000 LUTs,
mostly its own transmit scheduling). A ``--router2-heatmap`` of one seed
would show where the router gives up.

Not checked
-----------

Because no seed routed, this run gives no routed timing, no hold result, no
crossing check with the 12 ns windows and no bitstream. The synthesized
netlist of ``08faacf`` did pass the netlist smoke test: ``basic`` with
1,152 merged frames, forwarding latency 521.721 ns at the pins, no spread. The crossing
classes for the upstream FIFO were written from the RTL's names and have
not yet met a routed design.
