#!/usr/bin/env python3
"""Check hold within each clock on the routed SDF, which nextpnr-ecp5 does not do itself."""

import argparse
import collections
import heapq
import json
import math
import os
import re
import sys
from pathlib import Path

from sdf_timing import CLOCK_TREE_CELLS, InputError, clock_path, load_clocks, parse_sdf

# Cells that make or pass on clocks. Their clock pins neither launch nor capture.
CLOCK_SOURCES = CLOCK_TREE_CELLS | {"EHXPLLL", "CLKDIVF"}
LOGIC_CELLS = {"TRELLIS_COMB", "TRELLIS_RAMW"}


def earliest(timing, starts, clock_pins):
    """Min arrival at every pin reached from the launch pins, and the launch pin behind it."""
    arrival = {pin: time for pin, (time, _) in starts.items()}
    origin = {pin: launch for pin, (_, launch) in starts.items()}
    heap = [(time, pin) for pin, time in arrival.items()]
    heapq.heapify(heap)
    while heap:
        time, pin = heapq.heappop(heap)
        if time > arrival[pin]:
            continue
        arcs = timing.wires.get(pin, [])
        if pin not in clock_pins:
            arcs = arcs + timing.paths.get(pin, [])
        for sink, low, _ in arcs:
            if low < 0:
                raise InputError(f"negative min delay {low:.3f} ns into {sink[0]}/{sink[1]}")
            if time + low < arrival.get(sink, math.inf):
                arrival[sink] = time + low
                origin[sink] = origin[pin]
                heapq.heappush(heap, (time + low, sink))
    return arrival, origin


def reach(timing, sources, clock_pins):
    seen = set()
    stack = list(sources)
    while stack:
        pin = stack.pop()
        if pin in seen:
            continue
        seen.add(pin)
        stack.extend(sink for sink, _, _ in timing.wires.get(pin, []))
        if pin not in clock_pins:
            stack.extend(sink for sink, _, _ in timing.paths.get(pin, []))
    return seen


def name(pin):
    return f"{pin[0]}/{pin[1]}"


def describe_values(timing):
    lines = [f"  {'kind':<13} {'values':>8} {'min < max':>10} {'one number':>11} {'zero':>8} "
             f"{'typ mid':>8} {'min/max':>8} {'rise = fall':>16}"]
    for kind in ("INTERCONNECT", "IOPATH", "setup", "hold"):
        counts = timing.spread.get(kind, collections.Counter())
        ratio = f"{counts['sum_min'] / counts['sum_max']:.3f}" if counts["sum_max"] else "-"
        pairs = f"{counts['rise_is_fall']} of {counts['pairs']}" if counts["pairs"] else "-"
        lines.append(f"  {kind:<13} {counts['values']:>8} "
                     f"{counts['values'] - counts['equal'] - counts['inverted']:>10} "
                     f"{counts['equal'] - counts['zero']:>11} {counts['zero']:>8} "
                     f"{counts['midpoint']:>8} {ratio:>8} {pairs:>16}")
        if counts["inverted"]:
            lines.append(f"  {kind}: min above max in {counts['inverted']} values")
    lines.append("  One number is the same non-zero value written three times, typ mid counts "
                 "typ halfway between min and max, and min/max is the sum of min over the sum "
                 "of max.")
    delays = [timing.spread.get(kind, collections.Counter()) for kind in ("INTERCONNECT", "IOPATH")]
    distinct = sum(c["values"] - c["equal"] - c["inverted"] for c in delays)
    nonzero = sum(c["values"] - c["zero"] for c in delays)
    if distinct:
        lines.append(f"  Route and cell delays carry distinct min and max: {distinct} of {nonzero} "
                     f"non-zero values.")
    else:
        lines.append("  Every route and cell delay is one number three times, so min equals max.")
    return lines


def describe_clock_tree(timing, clock_of):
    lines = []
    arcs = collections.defaultdict(list)
    for (cell, _), sinks in timing.paths.items():
        for _, low, high in sinks:
            arcs[cell].append(high)
    cells = collections.Counter(timing.types.values())
    if not CLOCK_SOURCES & set(cells):
        lines.append("  no clock buffer, PLL or divider")
    for cell_type in sorted(CLOCK_SOURCES & set(cells)):
        members = [cell for cell, kind in timing.types.items() if kind == cell_type]
        delays = [value for cell in members for value in arcs.get(cell, [])]
        if delays:
            lines.append(f"  {cell_type}: {len(members)} cells, {len(delays)} arcs, "
                         f"max {max(delays):.3f} ns")
        else:
            lines.append(f"  {cell_type}: {len(members)} cells, no input-to-output arc")
    global_wires = [high for source, sinks in timing.wires.items()
                    if timing.types.get(source[0]) == "DCCA"
                    for sink, _, high in sinks if sink in clock_of]
    if global_wires:
        lines.append(f"  global network, DCCA output to clock pins: {len(global_wires)} routes, "
                     f"max {max(global_wires):.3f} ns")
    flat = bool(global_wires) and max(global_wires) == 0.0 and all(
        max(arcs.get(cell, [0.0])) == 0.0 for cell, kind in timing.types.items() if kind == "DCCA")
    silent = [kind for kind in sorted(CLOCK_SOURCES & set(cells))
              if not any(arcs.get(cell) for cell, t in timing.types.items() if t == kind)]
    loose = sum(1 for pin in clock_of if pin not in timing.driver)
    if loose:
        lines.append(f"  {loose} clock pins have no route in the SDF (clock from a port), so their "
                     f"insertion delay is taken as 0")
    if flat:
        lines.append("  NOTE: the global buffers and the global network carry 0 ps, so skew "
                     "across the global network comes only from the assumed clock skew")
    if silent:
        lines.append(f"  NOTE: {', '.join(silent)} outputs carry no insertion delay, so "
                     f"PLL, divider and edge clock phase are missing from this check")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdf", required=True, type=Path)
    parser.add_argument("--clocks", required=True, type=Path)
    parser.add_argument("--out", type=Path, help="every checked endpoint, worst first")
    parser.add_argument("--result", type=Path, help="verdict for check_timing.py, as JSON")
    parser.add_argument("--worst", type=int, default=5, help="endpoints listed per clock")
    parser.add_argument("--crossing-only", action="append", default=[], metavar="REGEX",
                        help="clock whose flops take data only from other clocks")
    # Assumed, from the hold section of the Clock and reset plan
    parser.add_argument("--clock-skew", type=float, default=0.3,
                        help="skew within one clock that the SDF does not show, assumed (ns)")
    args = parser.parse_args()
    if args.clock_skew < 0:
        parser.error("--clock-skew must not be negative")

    # A failed or broken run must never leave an older PASS behind.
    for stale in (args.result, args.out):
        if stale:
            stale.unlink(missing_ok=True)

    def finish(verdict, code, **fields):
        if args.result:
            stat = args.sdf.stat() if args.sdf.exists() else None
            record = {"verdict": verdict, "sdf": os.path.abspath(args.sdf),
                      "sdf_size": stat.st_size if stat else None,
                      "sdf_mtime_ns": stat.st_mtime_ns if stat else None, **fields}
            args.result.parent.mkdir(parents=True, exist_ok=True)
            args.result.write_text(json.dumps(record, indent=1) + "\n")
        print(f"check_hold: {verdict}")
        return code

    def error(message):
        print(f"check_hold: ERROR: {message}", file=sys.stderr)
        return finish("ERROR", 2, message=message)

    try:
        timing = parse_sdf(args.sdf, all_checks=True)
        clock_of = load_clocks(args.clocks)
    except InputError as err:
        return error(str(err))
    clock_pins = set(clock_of)

    # Clocks by their root in the clock tree
    root_of, insertion, steps = {}, {}, {}
    for pin in clock_of:
        root, path = clock_path(timing, pin)
        root_of[pin] = root if path else ("net", clock_of[pin])
        insertion[pin] = (sum(step[1] for step in path), sum(step[2] for step in path))
        steps[pin] = {step[0]: step[2] - step[1] for step in path}
    names = collections.defaultdict(collections.Counter)
    for pin, root in root_of.items():
        names[root][clock_of[pin]] += 1
    label = {root: counts.most_common(1)[0][0] for root, counts in names.items()}

    # Launch and capture both see the part of the tree that every pin of the
    # clock shares, so its min/max spread is credited back once.
    shared, sample = {}, {}
    for pin, root in root_of.items():
        if timing.types.get(pin[0]) in CLOCK_SOURCES:
            continue
        shared[root] = shared.get(root, steps[pin].keys()) & steps[pin].keys()
        sample[root] = steps[pin]
    credit = {root: sum(sample[root][sink] for sink in common) for root, common in shared.items()}

    # Launch pins, with launch insertion min plus clock-to-out min
    starts = collections.defaultdict(dict)
    launch_pins = collections.defaultdict(set)
    for (cell, source), arcs in timing.paths.items():
        pin = (cell, source)
        if pin not in clock_of or timing.types.get(cell) in CLOCK_SOURCES:
            continue
        root = root_of[pin]
        launch_pins[root].add(pin)
        for sink, low, _ in arcs:
            time = insertion[pin][0] + low
            if sink not in starts[root] or time < starts[root][sink][0]:
                starts[root][sink] = (time, pin)

    # Capture pins, with capture insertion max plus hold
    captures = collections.defaultdict(list)
    unmapped = set()
    for (cell, data), checks in timing.holds.items():
        for clock_pin, (hold, edge) in checks.items():
            pin = (cell, clock_pin)
            if pin not in clock_of:
                unmapped.add(name(pin))
                continue
            captures[root_of[pin]].append(((cell, data), pin, hold, edge))
    if unmapped:
        return error(f"{len(unmapped)} checked clock pins are not in the clock map, "
                     f"for example {sorted(unmapped)[0]}")

    print(f"SDF {args.sdf}:")
    print(f"  {len(timing.types)} cells, {sum(len(s) for s in timing.wires.values())} routes, "
          f"{sum(len(s) for s in timing.paths.values())} cell arcs, "
          f"{sum(len(c) for c in timing.holds.values())} hold checks")
    for kind, count in sorted(timing.ignored.items()):
        print(f"  {kind} checks skipped: {count}")
    print("Delay values in the SDF (min:typ:max, ps):")
    for line in describe_values(timing):
        print(line)
    print("Clock tree in the SDF:")
    for line in describe_clock_tree(timing, clock_of):
        print(line)

    rows = []
    summary = {}
    faults = []
    notes = []
    for root in sorted(set(starts) | set(captures), key=lambda r: label.get(r, str(r))):
        clock = label.get(root, str(root))
        try:
            arrival, origin = earliest(timing, starts[root], clock_pins)
        except InputError as err:
            return error(str(err))
        checked = []
        for pin, clock_pin, hold, edge in captures[root]:
            if pin not in arrival:
                continue
            required = insertion[clock_pin][1] + hold - credit.get(root, 0.0) + args.clock_skew
            checked.append((arrival[pin] - required, clock, origin[pin], pin, arrival[pin],
                            required, edge))
        rows.extend(checked)
        bad = [row for row in checked if row[0] < 0]
        delays = [insertion[pin] for pin in launch_pins[root]] + \
                 [insertion[clock_pin] for _, clock_pin, _, _ in captures[root]]
        skew = max(high for _, high in delays) - min(low for low, _ in delays) if delays else 0.0
        skew -= credit.get(root, 0.0)
        summary[clock] = {"launch_pins": len(launch_pins[root]), "endpoints": len(captures[root]),
                          "checked": len(checked), "violations": len(bad),
                          "worst_slack_ns": min(row[0] for row in checked) if checked else None,
                          "skew_ns": skew, "common_credit_ns": credit.get(root, 0.0),
                          "negedge": sum(1 for row in checked if row[6] == "negedge"),
                          "root": name(root) if root[0] != "net" else f"net {root[1]}"}
        declared = any(re.search(pattern, clock) for pattern in args.crossing_only)
        if declared and checked:
            faults.append(f"{clock}: declared crossing-only, but {len(checked)} endpoints have "
                          f"a same-clock path")
        elif declared and launch_pins[root]:
            notes.append(f"{clock}: declared crossing-only, {len(launch_pins[root])} launch pins "
                         f"and {len(captures[root])} endpoints, none with a same-clock path")
        elif not checked:
            faults.append(f"{clock}: {len(captures[root])} hold endpoints and "
                          f"{len(launch_pins[root])} launch pins, but no same-clock path checked")

    print("Clocks:")
    print(f"  {'clock':<32} {'launch':>7} {'endpoints':>9} {'checked':>8} {'violations':>10} "
          f"{'worst ns':>9} {'common ns':>9} {'skew ns':>8}")
    for clock, info in summary.items():
        worst = info["worst_slack_ns"]
        worst = f"{worst:9.3f}" if worst is not None else f"{'-':>9}"
        print(f"  {clock:<32} {info['launch_pins']:>7} {info['endpoints']:>9} "
              f"{info['checked']:>8} {info['violations']:>10} {worst} "
              f"{info['common_credit_ns']:>9.3f} {info['skew_ns']:>8.3f}")
    print("  Endpoints not checked are fed only from other clocks, pins or constants.")
    print("  Common is the min/max spread of the clock path that every pin shares, credited "
          "back once.")
    print("  Skew is the spread of modelled insertion delay over the clock's pins after that "
          "credit.")
    idle = collections.Counter(f"{label[root_of[pin]]} ({pin[1]})" for pin in clock_of
                               if root_of[pin] not in starts and root_of[pin] not in captures
                               and timing.types.get(pin[0]) not in CLOCK_SOURCES)
    for clock, count in sorted(idle.items()):
        print(f"  {clock}: {count} clock pins, none of which launches or captures in the SDF")
    for pattern in args.crossing_only:
        if not any(re.search(pattern, clock) for clock in summary):
            faults.append(f"--crossing-only '{pattern}' matches no clock")
    for note in notes:
        print(f"  {note}")
    negedge = sum(info["negedge"] for info in summary.values())
    if negedge:
        print(f"  {negedge} endpoints capture on the falling edge and are checked against the "
              f"launching edge itself, which is pessimistic by half a period.")

    print(f"  Every slack has {args.clock_skew:.3f} ns of assumed clock skew taken off, for the "
          f"global network that the SDF gives no delay.")
    print(f"Worst {args.worst} endpoints per clock "
          f"(slack = min arrival - (insertion max + hold - common + assumed skew)):")
    by_clock = collections.defaultdict(list)
    for row in rows:
        by_clock[row[1]].append(row)
    for clock in summary:
        for row in sorted(by_clock[clock])[:args.worst]:
            print(f"  {clock}: {row[0]:7.3f} ns  {name(row[2])} -> {name(row[3])}  "
                  f"arrival {row[4]:.3f}, required {row[5]:.3f}")

    # Outputs with no arc into them start paths that this check cannot time.
    # A logic cell is broken only if some connected input also leads nowhere,
    # because unused write data of a distributed RAM leaves outputs with no arc.
    fed = {cell for cell, _ in timing.driver}
    checked_pins = set(timing.holds) | clock_pins
    dead_inputs = {pin[0] for pin in timing.driver
                   if pin not in timing.paths and pin not in checked_pins}
    untimed = collections.defaultdict(list)
    gaps = []
    for pin, sinks in timing.wires.items():
        if pin in timing.into or all(sink in clock_pins for sink, _, _ in sinks):
            continue
        cell_type = timing.types.get(pin[0], "?")
        kind = f"{cell_type}/{pin[1].rstrip('0123456789')}"
        if cell_type == "TRELLIS_IO":
            kind += " (input pin)"
        elif cell_type in LOGIC_CELLS and pin[0] not in fed:
            kind += " (constant)"
        untimed[kind].append(pin)
        if cell_type in LOGIC_CELLS and pin[0] in dead_inputs:
            gaps.append(name(pin))
    endpoints = set(timing.holds)
    print("Outputs with no timing arc into them, whose paths are not checked here:")
    for kind, pins in sorted(untimed.items()):
        reached = len(reach(timing, pins, clock_pins) & endpoints)
        print(f"  {kind}: {len(pins)} outputs, reaching {reached} hold endpoints")
    lutram = sum(1 for (cell, pin) in clock_of if pin == "WCK" and timing.types.get(cell) ==
                 "TRELLIS_COMB")
    if lutram:
        print(f"  {lutram} distributed RAM cells have no arc from WCK to their read data, so "
              f"paths through their contents are not checked.")
    if gaps:
        faults.append(f"{len(gaps)} logic outputs with connected inputs but no timing arc, "
                      f"for example {gaps[0]}")

    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("slack_ns clock launch_pin capture_pin min_arrival_ns required_ns\n")
            for row in sorted(rows):
                handle.write(f"{row[0]:.3f} {row[1]} {name(row[2])} {name(row[3])} "
                             f"{row[4]:.3f} {row[5]:.3f}\n")

    violations = sum(1 for row in rows if row[0] < 0)
    for fault in faults:
        print(f"FAIL: {fault}")
    if violations:
        print(f"FAIL: {violations} hold violations")
    verdict = "FAIL" if violations or faults else "PASS"
    worst = min(row[0] for row in rows) if rows else None
    return finish(verdict, 1 if verdict == "FAIL" else 0, violations=violations,
                  worst_slack_ns=worst, clock_skew_ns=args.clock_skew, checked=len(rows),
                  clocks=summary, faults=faults)


if __name__ == "__main__":
    sys.exit(main())
