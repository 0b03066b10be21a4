Full-size run with the crate port's own release flops (84a01a3)
===============================================================

The ``aaa2d7c`` run left two ``clk_link`` classes: the per-port reset copy,
which drove the whole port from beside its source, and the parent clock
block's state machine. ``84a01a3`` gives each crate port six release flops
of its own (state, receiver, tracker, transmitter, boundary and report),
fed from a two-flop chain in ``clock_reset`` and set by the same
``link_set``, takes the reset out of the logic cones where it was written
as ``!rst && ...``, encodes the port core's state in binary so that the
reset reaches ``LSR``, and registers the parent block's clock-seen flag a
tick early. ``make -k full`` ran from an empty build folder on the four
seeds, on a machine shared with eight simulation jobs (load 15 to 34), and
took 66 minutes from synthesis to the last routed seed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_link`` (125 MHz), ``aaa2d7c`` then ``84a01a3``
     - ``clk_sys`` (62.5 MHz)
     - ``rgmii_rxc`` (125 MHz)
     - Hold, worst slack less 0.3 ns of assumed skew
     - Crossing check
   * - 1
     - 109.55, 124.12 (-0.057 ns, 1 endpoint)
     - 75.66
     - 175.69
     - Met, 0.059 ns
     - Pass
   * - 7
     - 120.58, 127.05
     - 73.05
     - 158.28
     - Met, 0.059 ns
     - Pass
   * - 19
     - 115.33, 123.46 (-0.100 ns, 2 endpoints)
     - 76.68
     - 133.96
     - Met, 0.059 ns
     - Pass
   * - 42
     - 117.50, 126.89
     - 79.07
     - 180.60
     - Met, 0.059 ns
     - Pass

The design uses 59,235 ``TRELLIS_COMB`` (70 %), 47,610 flops and 70 block
RAMs. The crossing check found five RAMs on two clocks on every seed (the
host queues' block and distributed RAMs and the upstream FIFO), each named
by a class. ``make io-budget`` failed on every seed as undecided, because
this commit has no input delay on the RGMII receive pins (changed in
``9bb1174``). ``ecppack`` packed seed 1.

Setup on ``clk_link``
---------------------

Both classes of the ``aaa2d7c`` run are gone. The release flops meet the
8 ns ``rst_link`` release class with 0.62 ns or more, and the parent
block's paths keep 0.39 ns or more. What is left is the upstream crate
side's frame transmitter, three endpoints on two seeds::

    seed 1   -0.057  upstream.crate_side.transmitter.crc_count -> frame_crc_value (LSR)
                     carry chain, then 5 LUT levels; 2.23 ns logic, 4.78 ns routing
    seed 19  -0.100  upstream.crate_side.tx_number -> transmitter.frame[9] (DI)
             -0.010  upstream.crate_side.transmitter.crc_count -> frame_crc_value (LSR)

This is the unit that fell short alone (139.45 MHz out of context).
``e461c20`` pipelines the transmitter's candidate frame and moves the
crate side's decisions ahead, which the next run takes in.

Placement
---------

``runs/full-size-84a01a3-placement.png`` shows seed 1, one colour per unit,
with the crate ports at their sides and the merge engine, history and
monitor in the middle.

Not checked
-----------

The hold figure subtracts an assumed 0.3 ns of clock skew (Clock and reset
plan, Hold), and the crossing windows rest on the assumed figures the
check prints. Nothing here was run on a device.
