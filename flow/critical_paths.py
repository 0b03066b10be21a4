#!/usr/bin/env python3
"""Summarise the critical paths of a routed nextpnr report for a run record.

For every critical path in nextpnr's JSON report (``--report``), print the
clock pair, the total delay split into logic and routing, the source and sink
cells with their tile coordinates, the Manhattan span between them, and the
longest routing hops. Exits non-zero if the report has no critical paths,
because a routed report always has at least one.
"""

import argparse
import json
import re
import sys
from pathlib import Path


def location(point):
    loc = point.get("loc")
    if isinstance(loc, list) and len(loc) >= 2:
        return int(loc[0]), int(loc[1])
    return None


def short(name, width):
    name = re.sub(r"_TRELLIS_\w+|_LUT4_\w+|_CCU2C_\w+|_PFUMX_\w+|_L6MUX21_\w+", "", name)
    return name if len(name) <= width else "..." + name[-(width - 3):]


def describe(path, hops, width):
    steps = path["path"]
    if not steps:
        raise ValueError("a critical path with no steps")
    logic = sum(s["delay"] for s in steps if s["type"] != "routing")
    routing = sum(s["delay"] for s in steps if s["type"] == "routing")
    first, last = steps[0]["from"], steps[-1]["to"]
    a, b = location(first), location(last)
    span = abs(a[0] - b[0]) + abs(a[1] - b[1]) if a and b else None
    lines = [
        f"{path['from']} -> {path['to']}: {logic + routing:.2f} ns "
        f"({logic:.2f} logic, {routing:.2f} routing, {len(steps)} steps)",
        f"  from {short(first['cell'], width)} at {a}",
        f"  to   {short(last['cell'], width)} at {b}, span {span} tiles",
    ]
    longest = sorted((s for s in steps if s["type"] == "routing"),
                     key=lambda s: -s["delay"])[:hops]
    for step in longest:
        fa, ta = location(step["from"]), location(step["to"])
        lines.append(f"  hop {step['delay']:.2f} ns {fa} -> {ta} "
                     f"{short(step['from']['cell'], width // 2)} -> "
                     f"{short(step['to']['cell'], width // 2)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="nextpnr --report JSON")
    parser.add_argument("--hops", type=int, default=3, help="longest routing hops shown per path")
    parser.add_argument("--width", type=int, default=100, help="cell name width")
    args = parser.parse_args()
    try:
        report = json.loads(args.report.read_text())
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError) as err:
        print(f"critical_paths: cannot read {args.report}: {err}")
        return 1
    if not paths:
        print(f"critical_paths: {args.report} has no critical paths (not a routed report?)")
        return 1
    for name, values in sorted(report.get("fmax", {}).items()):
        print(f"{name}: {values['achieved']:.2f} MHz against {values['constraint']:.2f} MHz")
    for path in paths:
        try:
            print("\n".join(describe(path, args.hops, args.width)))
        except (KeyError, TypeError, ValueError) as err:
            print(f"critical_paths: cannot parse a path from {path.get('from')}: {err}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
