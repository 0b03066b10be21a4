#!/usr/bin/env python3
"""Summarize a Yosys stat report of an ECP5 netlist against the LFE5U-85F."""

import re
import sys
from pathlib import Path

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156,
          "EHXPLLL": 4, "TRELLIS_IO": 365}


def main():
    path = Path(sys.argv[1])
    try:
        text = path.read_text()
    except OSError as err:
        print(f"utilization: cannot read {path}: {err}", file=sys.stderr)
        return 1
    # With a hierarchy left, only its totals count
    if "=== design hierarchy ===" in text:
        text = text.split("=== design hierarchy ===")[-1]
    cells = {}
    for count, name in re.findall(r"^\s+(\d+)\s+(?:[\d.]+\s+)?([A-Z][A-Z0-9_]+)\s*$", text,
                                  flags=re.M):
        cells[name] = cells.get(name, 0) + int(count)
    if "LUT4" not in cells and "TRELLIS_FF" not in cells:
        print(f"utilization: no LUT4 or TRELLIS_FF count in {path}", file=sys.stderr)
        return 1

    # A CCU2C holds two LUT4s and a distributed RAM block four
    luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 4 * cells.get("TRELLIS_DPR16X4", 0)
    print(f"{'resource':<22} {'used':>8} {'device':>8} {'share':>7}")
    rows = [("LUT4 equivalents", luts, DEVICE["LUT4"])]
    for name in sorted(cells):
        rows.append((name, cells[name], DEVICE.get(name)))
    for name, used, total in rows:
        share = f"{100.0 * used / total:6.1f}%" if total else ""
        print(f"{name:<22} {used:>8} {total or '':>8} {share:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
