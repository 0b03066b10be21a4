#!/usr/bin/env python3
"""List the clock crossings of the routed hub and check the clk_link/clk_sys windows."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

SEPARATOR = re.compile(r"(?<!\\)/")
TRIPLE = r"\((-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?)\)"
CLOCK_TREE_CELLS = {"DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "ECLKBRIDGECS", "DCSC"}


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    parts = SEPARATOR.split(text)
    if len(parts) < 2:
        raise ValueError(text)
    return unescape("/".join(parts[:-1])), unescape(parts[-1])


def delays(text):
    values = [float(v) for group in re.findall(TRIPLE, text) for v in group]
    if not values:
        raise ValueError(text)
    return min(values) / 1000.0, max(values) / 1000.0


# Routed SDF

class Timing:
    def __init__(self):
        self.wires = collections.defaultdict(list)
        self.driver = {}
        self.paths = collections.defaultdict(list)
        self.into = collections.defaultdict(list)
        self.checks = {}
        self.types = {}


def parse_sdf(path):
    timing = Timing()
    try:
        handle = open(path)
    except OSError as err:
        raise InputError(f"cannot read {path}: {err}") from err
    instance = None
    cell_type = None
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            try:
                if text.startswith("(INTERCONNECT "):
                    _, source, sink, rest = text.split(" ", 3)
                    source, sink = split_pin(source), split_pin(sink)
                    low, high = delays(rest)
                    timing.wires[source].append((sink, low, high))
                    timing.driver[sink] = (source, low, high)
                elif text.startswith("(CELLTYPE "):
                    cell_type = re.fullmatch(r'\(CELLTYPE "([^"]*)"\)', text).group(1)
                elif text.startswith("(INSTANCE"):
                    instance = unescape(re.fullmatch(r"\(INSTANCE ?(.*)\)", text).group(1))
                    timing.types[instance] = cell_type
                elif text.startswith("(IOPATH "):
                    _, source, sink, rest = text.split(" ", 3)
                    low, high = delays(rest)
                    timing.paths[(instance, source)].append(((instance, sink), low, high))
                    timing.into[(instance, sink)].append(((instance, source), low, high))
                elif text.startswith("(SETUPHOLD "):
                    match = re.fullmatch(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) "
                                         r"\((posedge|negedge) (\S+)\) " + TRIPLE + " "
                                         + TRIPLE + r"\)", text)
                    data, edge, clock = match.group(1), match.group(2), match.group(3)
                    setup, hold = float(match.group(6)) / 1000.0, float(match.group(9)) / 1000.0
                    key = (instance, data)
                    old = timing.checks.get(key)
                    if old and old[0] != clock:
                        raise InputError(f"{path}:{number}: {data} of {instance} is checked "
                                         f"against two clock pins")
                    setup = max(setup, old[1]) if old else setup
                    hold = max(hold, old[2]) if old else hold
                    timing.checks[key] = (clock, setup, hold, edge)
                elif text in ("", ")", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK", "(CELL",
                              "(DELAYFILE") or re.fullmatch(
                                  r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE)'
                                  r' .*\)', text):
                    if text.startswith("(TIMESCALE") and text != "(TIMESCALE 1ps)":
                        raise InputError(f"{path}:{number}: unexpected {text}")
                else:
                    raise InputError(f"{path}:{number}: cannot parse '{text}'")
            except (AttributeError, ValueError) as err:
                raise InputError(f"{path}:{number}: cannot parse '{text}'") from err
    if not timing.wires:
        raise InputError(f"{path}: no routed interconnect found")
    return timing


# Clock domains

def load_clocks(path):
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, ValueError) as err:
        raise InputError(f"cannot read clock map {path}: {err}") from err
    pins = {}
    for cell, info in data.items():
        for pin, net in info["pins"].items():
            pins[(cell, pin)] = net.replace("$glbnet$", "")
    if not pins:
        raise InputError(f"{path}: no clocked cells")
    return pins


def insertion(timing, pin):
    """Modelled delay from the clock tree root to a clock pin (min, max)."""
    low = high = 0.0
    seen = set()
    while pin in timing.driver and pin not in seen:
        seen.add(pin)
        source, wire_low, wire_high = timing.driver[pin]
        low, high = low + wire_low, high + wire_high
        cell, _ = source
        arcs = timing.into.get(source, [])
        if timing.types.get(cell) not in CLOCK_TREE_CELLS or len(arcs) != 1:
            break
        pin, arc_low, arc_high = arcs[0]
        low, high = low + arc_low, high + arc_high
    return low, high


def propagate(timing, starts):
    """Min and max arrival at every pin reachable from the launch pins."""
    arrival = dict(starts)
    origin = {pin: pin for pin in starts}
    reach = set()
    stack = list(starts)
    while stack:
        pin = stack.pop()
        if pin in reach:
            continue
        reach.add(pin)
        for sink, _, _ in timing.wires.get(pin, []):
            stack.append(sink)
        if pin not in starts:
            for sink, _, _ in timing.paths.get(pin, []):
                stack.append(sink)

    def successors(pin):
        for sink, low, high in timing.wires.get(pin, []):
            yield sink, low, high
        if pin not in starts:
            yield from timing.paths.get(pin, [])

    pending = collections.Counter()
    for pin in reach:
        for sink, _, _ in successors(pin):
            pending[sink] += 1
    queue = [pin for pin in reach if pending[pin] == 0]
    done = 0
    while queue:
        pin = queue.pop()
        done += 1
        for sink, low, high in successors(pin):
            if pin in arrival:
                low, high = arrival[pin][0] + low, arrival[pin][1] + high
                if sink not in arrival:
                    arrival[sink] = (low, high)
                    origin[sink] = origin[pin]
                else:
                    old_low, old_high = arrival[sink]
                    if high > old_high:
                        origin[sink] = origin[pin]
                    arrival[sink] = (min(old_low, low), max(old_high, high))
            pending[sink] -= 1
            if pending[sink] == 0:
                queue.append(sink)
    if done != len(reach):
        stuck = sorted(pin for pin in reach if pending[pin] > 0)[:5]
        raise InputError(f"combinational loop near {stuck}")
    return arrival, origin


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
            rows.append((setup_slack, hold_slack, source, target, origin[pin], pin, high, low))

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
