#!/usr/bin/env python3
"""List the clock crossings of the routed hub and check the clk_link/clk_sys windows."""

import argparse
import collections
import re
import sys
from pathlib import Path

from sdf_timing import InputError, insertion, load_clocks, parse_sdf, propagate


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdf", required=True, type=Path)
    parser.add_argument("--clocks", required=True, type=Path)
    parser.add_argument("--link-clock", default=r"(^|[.$/])clk_link$")
    parser.add_argument("--sys-clock", default=r"(^|[.$/])clk_sys$")
    parser.add_argument("--window", type=float, default=4.0,
                        help="ns from a launching edge to the capturing edge of the other clock")
    parser.add_argument("--link-period", type=float, default=8.0)
    parser.add_argument("--sys-period", type=float, default=16.0)
    parser.add_argument("--out", type=Path, help="full list of crossing paths")
    parser.add_argument("--stopped-launch", default=r"^clocks\.gear_reset",
                        help="clk_sys flop that changes only while the edge clocks are stopped")
    parser.add_argument("--stopped-bound", type=float, default=120.0,
                        help="ns from such a change to the edge clock restart, less margin")
    parser.add_argument("--release-launch", default=r"^clocks\.link_hold",
                        help="clk_sys flop that sets both rst_link flops")
    parser.add_argument("--second-stage", default=r"^clocks\.(rst_link|g_link_reset\[\d+\])",
                        help="second rst_link flop and its copies")
    args = parser.parse_args()

    try:
        timing = parse_sdf(args.sdf)
        clock_of = load_clocks(args.clocks)
    except InputError as err:
        print(f"check_crossings: ERROR: {err}", file=sys.stderr)
        return 2

    def domain(net):
        if re.search(args.link_clock, net):
            return "clk_link"
        if re.search(args.sys_clock, net):
            return "clk_sys"
        return f"net {net}"

    # Launch and capture pins per clock
    launches = collections.defaultdict(dict)
    for (cell, pin), arcs in timing.paths.items():
        net = clock_of.get((cell, pin))
        if net is None:
            continue
        low, high = insertion(timing, (cell, pin))
        for sink, arc_low, arc_high in arcs:
            launches[domain(net)][sink] = (low + arc_low, high + arc_high)
    captures = {}
    for (cell, data), (clock_pin, setup, hold, _) in timing.checks.items():
        net = clock_of.get((cell, clock_pin))
        if net is None:
            print(f"check_crossings: ERROR: no clock net for {cell}/{clock_pin}", file=sys.stderr)
            return 2
        captures[(cell, data)] = (domain(net), insertion(timing, (cell, clock_pin)), setup, hold)

    missing = [name for name in ("clk_link", "clk_sys") if name not in launches]
    if missing:
        found = sorted(set(launches))
        print(f"check_crossings: ERROR: no cells clocked by {missing}; clocks found: {found}",
              file=sys.stderr)
        return 2

    # nextpnr prints cross-domain delays but checks none of them, so we walk
    # every domain's fan-out in the routed SDF to the capture pins of others.
    periods = {"clk_link": args.link_period, "clk_sys": args.sys_period}
    rows = []
    stopped = []
    second = []
    listing = collections.defaultdict(lambda: [0, 0.0])
    for source, starts in sorted(launches.items()):
        try:
            arrival, origin = propagate(timing, starts)
        except InputError as err:
            print(f"check_crossings: ERROR: {err}", file=sys.stderr)
            return 2
        for pin, (target, (cap_low, cap_high), setup, hold) in captures.items():
            if target == source or pin not in arrival:
                continue
            low, high = arrival[pin]
            entry = listing[(source, target)]
            entry[0] += 1
            entry[1] = max(entry[1], high)
            if {source, target} != {"clk_link", "clk_sys"}:
                continue
            # The capturing edge follows the launching edge by the window. The
            # capture edge before the launch is one capture period earlier.
            setup_slack = args.window + cap_low - setup - high
            hold_slack = low - (cap_high + hold + args.window - periods[target])
            row = (setup_slack, hold_slack, source, target, origin[pin], pin, high, low)
            # The gearbox reset is released 8 clk_sys cycles before the edge
            # clocks restart (Clock and reset plan), so it has that long to
            # arrive, and only at gearbox resets.
            if source == "clk_sys" and re.search(args.stopped_launch, origin[pin][0]):
                stopped.append(row)
            elif (source == "clk_sys" and re.search(args.release_launch, origin[pin][0])
                  and re.search(args.second_stage, pin[0]) and pin[1] == "LSR"):
                # The second flop still loads 1 at the first clk_link edge
                # after the release, so its set may end one period later.
                second.append((row[0] + args.link_period,) + row[1:])
            else:
                rows.append(row)

    print("Clock crossings found in the routed design:")
    print(f"  {'launch':<28} {'capture':<28} {'endpoints':>9} {'max ns':>8}")
    for (source, target), (count, worst) in sorted(listing.items()):
        print(f"  {source:<28} {target:<28} {count:>9} {worst:>8.3f}")

    failures = 0
    print(f"clk_link/clk_sys windows ({args.window:.1f} ns less setup, insertion delays "
          f"included):")
    for source, target in (("clk_link", "clk_sys"), ("clk_sys", "clk_link")):
        selected = [r for r in rows if r[2] == source and r[3] == target]
        if not selected:
            print(f"  {source} -> {target}: FAIL, no crossing paths found")
            failures += 1
            continue
        worst_setup = min(selected)
        worst_hold = min(selected, key=lambda r: r[1])
        bad = [r for r in selected if r[0] < 0 or r[1] < 0]
        verdict = "FAIL" if bad else "PASS"
        failures += len(bad)
        print(f"  {source} -> {target}: {verdict}, {len(selected)} endpoints, "
              f"worst setup slack {worst_setup[0]:.3f} ns "
              f"({worst_setup[4][0]} -> {worst_setup[5][0]}/{worst_setup[5][1]}), "
              f"worst hold slack {worst_hold[1]:.3f} ns")
        for row in sorted(bad)[:20]:
            print(f"    violation: {row[4][0]}/{row[4][1]} -> {row[5][0]}/{row[5][1]} "
                  f"setup slack {row[0]:.3f} ns, hold slack {row[1]:.3f} ns")

    if second:
        worst = min(second)
        bad = [r for r in second if r[0] < 0]
        failures += len(bad)
        print(f"  second rst_link flops, set released by the next clk_link edge: "
              f"{'FAIL' if bad else 'PASS'}, {len(second)} endpoints, worst setup slack "
              f"{worst[0]:.3f} ns ({worst[5][0]})")
        for row in sorted(bad)[:20]:
            print(f"    violation: {row[4][0]}/{row[4][1]} -> {row[5][0]}/{row[5][1]} "
                  f"setup slack {row[0]:.3f} ns")
    else:
        print("  second rst_link flops: FAIL, no set path from "
              f"'{args.release_launch}' found")
        failures += 1

    gearbox_types = {"IOLOGIC", "SIOLOGIC"}
    stray = [r for r in stopped if r[5][1] != "LSR" or timing.types.get(r[5][0]) not in gearbox_types]
    late = [r for r in stopped if r[6] > args.stopped_bound]
    if stopped:
        worst = max(r[6] for r in stopped)
        verdict = "FAIL" if stray or late else "PASS"
        print(f"  released while the edge clocks are stopped: {verdict}, {len(stopped)} endpoints, "
              f"worst arrival {worst:.3f} ns against {args.stopped_bound:.1f} ns")
    else:
        print(f"  released while the edge clocks are stopped: FAIL, no path from "
              f"'{args.stopped_launch}' found")
        failures += 1
    for row in stray + late:
        failures += 1
        print(f"    violation: {row[4][0]}/{row[4][1]} -> {row[5][0]}/{row[5][1]} "
              f"arrival {row[6]:.3f} ns, not a gearbox reset within the bound")

    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("setup_slack_ns hold_slack_ns launch_clock capture_clock "
                         "launch_pin capture_pin max_arrival_ns min_arrival_ns\n")
            for row in sorted(rows):
                handle.write(f"{row[0]:.3f} {row[1]:.3f} {row[2]} {row[3]} "
                             f"{row[4][0]}/{row[4][1]} {row[5][0]}/{row[5][1]} "
                             f"{row[6]:.3f} {row[7]:.3f}\n")

    if failures:
        print(f"check_crossings: FAIL ({failures} problem(s))")
        return 1
    print("check_crossings: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
