#!/usr/bin/env python3
"""Summarize the out-of-context build of merge_engine and fail below the target clock."""

import argparse
import json
import re
import sys


def yosys_cells(path):
    text = open(path).read()
    sections = text.split("=== merge_engine ===")
    if len(sections) < 2:
        raise SystemExit(f"{path}: no statistics for merge_engine")
    cells = {}
    for line in sections[-1].splitlines():
        match = re.match(r"\s+(\d+)\s+([A-Z][A-Z0-9_]+)\s*$", line)
        if match:
            cells[match.group(2)] = int(match.group(1))
    for name in ("LUT4", "TRELLIS_FF", "DP16KD"):
        if name not in cells:
            raise SystemExit(f"{path}: no {name} count")
    return cells


def critical_path(log_path):
    lines = open(log_path).read().splitlines()
    starts = [i for i, line in enumerate(lines)
              if line.startswith("Info: Critical path report for clock")]
    if not starts:
        raise SystemExit(f"{log_path}: no critical path report")
    steps = []
    for line in lines[starts[-1] + 2:]:
        match = re.match(r"Info:\s+(clk-to-q|routing|logic|setup)\s+([\d.]+)\s+([\d.]+)\s+(\S+)\s+(\S+)", line)
        if match:
            steps.append(match.groups())
            if match.group(1) == "setup":
                break
    if not steps or steps[-1][0] != "setup":
        raise SystemExit(f"{log_path}: critical path report has no setup step")
    routing = sum(float(step[1]) for step in steps if step[0] == "routing")
    logic = [step for step in steps if step[0] == "logic"]
    return (f"{steps[0][4]} to {steps[-1][4]}, {float(steps[-1][2]):.2f} ns, "
            f"{len(logic)} logic steps, {routing:.2f} ns routing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--freq", type=float, required=True, help="target in MHz")
    parser.add_argument("utilization")
    parser.add_argument("report")
    parser.add_argument("log")
    args = parser.parse_args()

    cells = yosys_cells(args.utilization)
    report = json.load(open(args.report))
    used = {name: entry["used"] for name, entry in report["utilization"].items()}
    fmax = report.get("fmax", {})
    if not fmax:
        raise SystemExit(f"{args.report}: no clock was timed")

    print("Synthesis cells: " + ", ".join(f"{name} {count}" for name, count in sorted(cells.items())))
    print(f"Placed: TRELLIS_COMB {used['TRELLIS_COMB']}, TRELLIS_FF {used['TRELLIS_FF']}, "
          f"TRELLIS_RAMW {used.get('TRELLIS_RAMW', 0)}, DP16KD {used['DP16KD']}")

    failed = False
    for clock, entry in sorted(fmax.items()):
        achieved = entry["achieved"]
        verdict = "meets" if achieved >= args.freq else "FAILS"
        print(f"Clock {clock}: Fmax {achieved:.2f} MHz, target {args.freq:.2f} MHz, {verdict}")
        failed |= achieved < args.freq

    print("Critical path: " + critical_path(args.log))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
