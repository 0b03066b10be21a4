Full-size run with register copies between the ports and the middle
=====================================================================

``make -k full`` on commit ``3e9c067``, the second four-seed run. Against
``1e8b911`` (Full-size run on four seeds) it adds a register copy on every
path between a port and the middle of the die, crosses the merged header
once, restructures the reorder banks' late test and puts the parent clock's
divider on a global buffer. Every seed routed.

.. list-table:: Routed maximum frequency, MHz
   :header-rows: 1

   * - Clock (target)
     - Seed 1
     - Seed 7
     - Seed 19
     - Seed 42
     - ``1e8b911``, same seeds
   * - ``clk_link`` (125)
     - 84.66
     - 96.35
     - 91.16
     - 84.32
     - 81.12, 89.05, 85.82, 85.35
   * - ``clk_sys`` (62.5)
     - 62.16
     - 67.01
     - 65.54
     - 65.33
     - 59.17, 61.57, 65.10, 58.70
   * - ``rgmii_rxc`` (125)
     - 144.53
     - 168.86
     - 144.26
     - 153.44
     - 153.52, 177.71, 163.29, 159.82

``clk_link`` rose by 3 to 8 % and ``clk_sys`` now meets its target on three
seeds of four. Utilization after packing: 52,694 LUT sites (63 %), 44,367
flops (53 %), the copies accounting for the 3,800 extra flops. The hold
check passed on seed 1. ``ecppack`` packed seed 1.

The design that this run placed is not the one the RTL describes.
``merged_valid_link`` was declared after its first use inside the port
generate block, so slang made an implicit net there, which nothing drove.
Yosys warned (``Wire hub_top.\g_crate[0].merged_valid_link is used but has
no driver``) and the netlist carried x into every port's merged-frame
enable. Verilator resolved the name to the later declaration, so every RTL
test passed, and the netlist smoke test found it: ``basic`` on the netlist
sent no merged frame (``merged_frames=0``, 1,153 errors). The fix declares
the signal before the loop, every RTL file now starts with
``default_nettype none`` (under which slang refuses such a name), and
``flow/check_synth_log.py`` fails synthesis on an undriven wire, which it
did on this run's log. The figures above are therefore those of a design
with one dead enable per port.

Crossing check: all 1,182 ``clk_link`` to ``clk_sys`` endpoints pass (worst
setup slack 1.597 ns). Of the ``clk_sys`` to ``clk_link`` endpoints, 41
fail. Thirteen are the set inputs of the second ``rst_link`` flop and its
copies, which the check now lets end by the next ``clk_link`` edge because
their data input is still 1 at the first (Clock and reset plan, Crossings).
The rest are the status snapshot request, which enables the holding
registers of all eight links and missed the 4 ns window by up to 1.7 ns in
the parity the two-register time convention gives. The status words now
cross through ``link_to_sys`` again, one every two ticks, which has no
``clk_sys`` to ``clk_link`` path.

The ``clk_link`` limit is still the eye trackers. On seed 1, 222 to 1,395
cells per port lie more than 30 tiles from the port's median position,
mostly the tracker's two 128-bit maps. Seed 42's worst path runs from
port 6's tracker at (120, 61) out to (45, 68) and back. The maps are now a
single 128-by-1 distributed RAM (``fe7cf76`` and the commit after it).
