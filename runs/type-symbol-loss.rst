Type symbols lost in a window
=============================

Since release 2.1 the upstream port takes the parent's align request from
the type symbol, 36 ticks ahead of the frame, but a frame that our own
probe spoils was still known as lost only from its end. In the parent's
request pairs, which are also its hub align windows, such frames then had
the whole frame's deadline, met by about 3 bits at a 100 ns cable. The
margin probe of ``two_hubs_slip_drift`` beyond 100 ns lost the second
frame of request pairs from ``R`` = 177 down (``runs/two-hubs-long-cable.rst``).

The receive side now hands a type symbol that fails the code and disparity
checks in one of its window frames to the crate side as lost
(``rx_type_lost``), in the tick in which ``rx_type_valid`` would have come.
It knows the frame is a window frame from two registered compares of the
candidate's next value with ``window_first``, because the type symbol is
decoded at frame tick 8, four ticks after the frame before it is done,
and the crate side's slot hand-back can renumber the candidate in exactly
that tick (``doc/design.rst``). The crate side takes the loss through the
type byte's stages and writes the ring entry as known and lost, so the
decision sends an align frame unless rule 3 has a result, with the type
byte's deadline.

Unit benches
------------

``sim/unit/upstream/run.sh`` checks every ``rx_type_lost`` against the
frame's end (rejected with ``rx_align_window`` high 36 ticks later), its
lead against ``rx_type_valid``'s at the same slip, and that every window
frame rejected without ``rx_type_valid`` had one. Without drift our probes
never spoil a frame on the models, so the bench's parent spoils the type
symbol of every second window frame whose type symbol falls on the tap
walk, and ``+spoil_type`` spoils idle frames outside windows. Over the
seven drift runs 2,105 losses were reported, 1,141 of them spoiled by our
probes and eye changes, and every one matched. ``sim/unit/upstream_tx/run.sh``
sweeps ``R`` with a lost frame after each step, with the end-of-frame
report and without it (``+type_loss_only``), and the losses were answered
from ``R`` = 36, 40, 38 and 38 at the four arrival phases, the type
byte's own limits. Five planted copies of the RTL fail on their own checks
(a receiver that marks the frame after the window, one that reports every
spoiled type symbol, one that never reports, a crate side that ignores
the loss and one that takes it as a plain type byte).

Margin probe
------------

``two_hubs_slip_drift`` with ``+margin_probe_ps``, which lies outside the
specification, on one build of the new RTL. The earlier figures are those
of ``0c95cee`` in ``runs/two-hubs-long-cable.rst``, whose behaviour
release 2.2 keeps::

   python3 sim/run_tests.py --build-dir <build> --plusarg margin_probe_ps=110000 two_hubs_slip_drift
   python3 sim/run_tests.py --build-dir <build> --release --plusarg margin_probe_ps=110000 two_hubs_slip_drift

.. list-table::
   :header-rows: 1

   * - Run
     - ``R``
     - Requests sent, answered, missed, earlier RTL
     - The same, with the loss report
   * - CI, 102.8 to 104 ns
     - 177
     - 130, 98, 32 (fail)
     - 130, 130, 0 (pass)
   * - CI, 108.8 to 110 ns
     - 171
     - 130, 98, 32 (fail)
     - 130, 129, 1 (fail)
   * - Release, seed 436, 104 to 110 to 98 ns
     - 176
     - 600, 380, 220 and 1186, 736, 450 (fail)
     - 600, 599, 1 and 1186, 1182, 4 (fail)
   * - Release, seed 437, the same
     - 176
     - 600, 600, 0 and 1186, 1186, 0 (pass)
     - 600, 600, 0 and 1186, 1186, 0 (pass)

To find the one miss at ``R`` = 171, the run was repeated on a copy of the
RTL that prints every type symbol and window frame of the receive side.
It missed the same frame. Its type symbol had decoded as a valid code
group with the right running disparity, byte 0x07 (a configuration frame,
no request) where the parent sent 0x88::

   1015360733 DBG tb_two_hubs.hub_a.dut.upstream.receiver frame acc=0 kind=08 req=1
   1015392733 DBG tb_two_hubs.hub_a.dut.upstream.receiver type ok=1 byte=07 win=1 set=1 fm=0 sm=1 cand=3171 wf=3171
   1015680733 DBG tb_two_hubs.hub_a.dut.upstream.receiver frame acc=0 kind=07 req=0

Such a type symbol counts as intact, so the frame falls back to the whole
frame's deadline, which ``R`` = 171 does not meet. The specification
states this case. It stays at about 3 bits of margin at 100 ns; the
release-length misses at 176 were not traced one by one. Taking every
window frame as align-requested from its type symbol would remove it, at
the cost of align frames where the parent did not ask for one, and is not
built.

Full size
---------

``make -k full`` on a clean clone of ``696ac78`` (the RTL of ``cf963c2``)
with an empty build folder, beside the release 2.2 runs (load 9 to 19).
``clk_link`` is met on seeds 7 and 42 and missed on the committed seed 1 by
0.107 ns, and seed 19 holds it by 0.033 ns, so this RTL does not meet the
specification's bar and is not a release. Every other clock, hold (0.059
ns after the assumed skew), the crossing check, the RGMII budget (0.58 ns)
and packing pass on all four seeds. The design uses 61,791
``TRELLIS_COMB`` (59 more than release 2.2) and 49,306 flops.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_link``, release 2.2
     - ``clk_link``, with the loss report
     - ``clk_sys``
     - ``rgmii_rxc``
     - Routing
   * - 1 (committed)
     - 135.01 (0.593 ns)
     - 123.35, missed (-0.107 ns)
     - 77.20
     - 151.29
     - 81 min
   * - 7
     - 132.36 (0.445 ns)
     - 132.87, met (0.474 ns)
     - 72.26
     - 167.62
     - 55 min
   * - 19
     - 136.54 (0.676 ns)
     - 125.52, met (0.033 ns)
     - 73.09
     - 162.68
     - 59 min
   * - 42
     - 137.12 (0.707 ns)
     - 136.46, met (0.672 ns)
     - 71.94
     - 150.60
     - 67 min

.. image:: type-symbol-loss-placement.png
   :alt: Placement of seed 1, one colour per unit

Neither miss nor near miss is in the new logic::

   seed 1   -0.107  g_crate[1].port.core.state[3] -> g_crate[1].port.reporter.status[1]/DI
   seed 19   0.033  timing.origin_copy.q[18] -> timing.entering_result_ahead/DI

On seed 1 the crate port's training state passes through its next-state
terms (``time_over_2``, ``ping_request``, ``delay_in_range``,
``time_at_8_slots``), seven LUTs and 5.6 ns of routing in all, into a flop
that the netlist names after the reporter's ``status`` input. Which
synthesis step made that flop was not traced. The same
class had 0.897 ns on seed 19 of release 2.2. On seed 19 the time base's
origin compare reaches the registered result flag, the class that set
seed 7 of release 2.2. The crate port and time base are unchanged, and
the 59 added LUTs moved the placement. Neither class was fixed here.

``make ooc`` of the two changed units, seeds 1 and 7 (release 2.2 in
brackets): ``upstream_receiver`` 177.46 and 182.22 MHz (178.16, 187.20),
``upstream_crate_side`` 171.61 and 167.95 MHz (177.30, 170.65), both
above 166.7 MHz. The crate side's worst path on both seeds is in the
unchanged 8b/10b encoder of its transmitter.

The CI suite (``sim/run_tests.py``, 45 runs) passes on the same clone.
``sim/unit/equivalence/formal_receiver.sh --without-moved`` proves the
receiver equal to ``c5915ef`` with ``rx_type_lost`` out of the compared
outputs, and the lockstep equivalence runs give the 17 listed differences
and no other.
