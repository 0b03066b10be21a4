#!/usr/bin/env python3
"""Setup slack at every endpoint of one clock in a routed SDF, grouped by unit.

nextpnr reports one critical path per clock, so the run records use this to
see how many endpoints miss and in which units. Same-clock paths only; the
period is the clock's own. Exits non-zero when the clock has no endpoint.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from sdf_timing import CLOCK_TREE_CELLS, InputError, clock_path, load_clocks, parse_sdf, propagate  # noqa: E402

CLOCK_SOURCES = CLOCK_TREE_CELLS | {"EHXPLLL", "CLKDIVF"}


def unit(cell, depth):
    cell = re.sub(r"(_TRELLIS_|_LUT4_|_CCU2C_|_PFUMX_|_L6MUX21_|\$).*", "", cell)
    parts = re.split(r"\.(?![^\[]*\])", cell)
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdf", required=True, type=Path)
    parser.add_argument("--clocks", required=True, type=Path)
    parser.add_argument("--clock", required=True, help="clock net, for example clk_link")
    parser.add_argument("--period", required=True, type=float, help="ns")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels in a unit name")
    parser.add_argument("--worst", type=int, default=30)
    parser.add_argument("--trace", type=int, default=0, help="print the pins of this many worst paths")
    parser.add_argument("--within", help="keep only paths that start and end in this unit (a name prefix)")
    args = parser.parse_args()

    try:
        timing = parse_sdf(args.sdf, all_checks=True)
        clock_of = load_clocks(args.clocks)
    except InputError as err:
        sys.exit(f"setup_endpoints: {err}")

    pins = {pin for pin, net in clock_of.items() if net == args.clock
            and timing.types.get(pin[0]) not in CLOCK_SOURCES}
    insertion = {}
    for pin in pins:
        path = clock_path(timing, pin)[1]
        insertion[pin] = (sum(step[1] for step in path), sum(step[2] for step in path))

    starts = {}
    for (cell, source), arcs in timing.paths.items():
        pin = (cell, source)
        if pin not in pins:
            continue
        for sink, _, high in arcs:
            time = insertion[pin][1] + high
            if sink not in starts or time > starts[sink][1]:
                starts[sink] = (time, time)
    try:
        previous = {}
        arrival, origin = propagate(timing, starts, previous)
    except InputError as err:
        sys.exit(f"setup_endpoints: {err}")

    rows = []
    for (cell, data), (clock_pin, setup, _, edge) in timing.checks.items():
        capture = (cell, clock_pin)
        if capture not in pins or (cell, data) not in arrival or edge != "posedge":
            continue
        required = args.period + insertion[capture][0] - setup
        rows.append((required - arrival[(cell, data)][1], origin[(cell, data)], (cell, data)))
    if args.within:
        prefix = args.within.rstrip(".") + "."
        rows = [row for row in rows if row[1][0].startswith(prefix) and row[2][0].startswith(prefix)]
    if not rows:
        sys.exit(f"setup_endpoints: no {args.clock} endpoint with a same-clock path"
                 + (f" inside {args.within}" if args.within else ""))

    rows.sort()
    failing = [row for row in rows if row[0] < 0]
    print(f"{args.clock} at {args.period:.3f} ns: {len(rows)} endpoints, {len(failing)} with "
          f"negative slack, worst {rows[0][0]:.3f} ns")
    groups = collections.defaultdict(list)
    for row in failing:
        groups[(unit(row[1][0], args.depth), unit(row[2][0], args.depth), row[2][1])].append(row)
    print(f"  {'endpoints':>9} {'worst ns':>9}  source unit -> endpoint unit (pin)")
    for key, members in sorted(groups.items(), key=lambda item: item[1][0][0]):
        worst = members[0]
        print(f"  {len(members):>9} {worst[0]:>9.3f}  {key[0]} -> {key[1]} ({key[2]})")
        print(f"  {'':>19}  worst {worst[1][0]}/{worst[1][1]} -> {worst[2][0]}/{worst[2][1]}")
    print(f"Worst {args.worst} endpoints:")
    for slack, start, end in rows[:args.worst]:
        print(f"  {slack:7.3f}  {start[0]}/{start[1]} -> {end[0]}/{end[1]}")
    for slack, start, end in rows[:args.trace]:
        print(f"Path to {end[0]}/{end[1]}, slack {slack:.3f} ns (arrival, pin):")
        pins = [end]
        while pins[-1] in previous:
            pins.append(previous[pins[-1]])
        for pin in reversed(pins):
            print(f"  {arrival[pin][1]:7.3f}  {pin[0]}/{pin[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
