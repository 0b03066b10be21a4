#!/usr/bin/env python3
"""Summarise a nextpnr-ecp5 report of the host port and fail on a missed clock."""
import json
import sys

CLOCKS = {"clk_rgmii_rx": 166.7, "clk_link": 166.7, "clk_sys": 83.3}
CELLS = {"TRELLIS_COMB": "LUT4", "TRELLIS_FF": "FF", "DP16KD": "Block RAM",
         "TRELLIS_RAMW": "Distributed RAM write port"}


def main(path):
    with open(path) as handle:
        report = json.load(handle)
    utilization = report["utilization"]
    fmax = report["fmax"]
    failed = False

    for cell, name in CELLS.items():
        if cell not in utilization:
            print(f"missing utilisation entry {cell}")
            return 1
        print(f"{name:28s} {utilization[cell]['used']:6d} of {utilization[cell]['available']}")

    for clock, target in CLOCKS.items():
        matches = [key for key in fmax if clock in key]
        if len(matches) != 1:
            print(f"{clock}: expected one Fmax entry, found {matches}")
            failed = True
            continue
        achieved = fmax[matches[0]]["achieved"]
        verdict = "meets" if achieved >= target else "MISSES"
        failed |= achieved < target
        print(f"{clock:14s} Fmax {achieved:7.2f} MHz, target {target:6.1f} MHz, {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: report_timing.py REPORT_JSON")
    sys.exit(main(sys.argv[1]))
