#!/usr/bin/env python3
"""Print resources and Fmax of the out-of-context core build; fail if the build did not finish or misses FREQ."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: timing_summary.py utilization.txt nextpnr.log target_mhz")
    utilization, target = sys.argv[1], float(sys.argv[3])
    with open(sys.argv[1]) as handle:
        stat = handle.read()
    with open(sys.argv[2]) as handle:
        route = handle.read()

    cells = {}
    for name in ("LUT4", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "CCU2C"):
        found = re.findall(r"^\s*(\d+)\s+%s\s*$" % name, stat, re.M)
        cells[name] = int(found[-1]) if found else 0
    if cells["LUT4"] == 0:
        sys.exit("no LUT4 count in %s" % utilization)

    fmax = re.findall(r"Max frequency for clock\s+'clk_link': ([\d.]+) MHz", route)
    if not fmax:
        sys.exit("no Fmax for clk_link in %s" % sys.argv[2])
    if "Program finished normally" not in route:
        sys.exit("nextpnr did not finish")
    achieved = float(fmax[-1])

    # CCU2C cells hold two LUT4 each in the slice count
    print("LUT4 %d, CCU2C %d, TRELLIS_FF %d, DPR16X4 %d, DP16KD %d" % (
        cells["LUT4"], cells["CCU2C"], cells["TRELLIS_FF"], cells["TRELLIS_DPR16X4"], cells["DP16KD"]))
    print("clk_link Fmax %.2f MHz, target %.0f MHz" % (achieved, target))
    if achieved < target:
        sys.exit("FAIL timing")
    print("PASS timing")


if __name__ == "__main__":
    main()
