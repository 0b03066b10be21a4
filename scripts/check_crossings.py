#!/usr/bin/env python3
"""List the clock crossings of the routed hub and check each against its class."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

from routed_netlist import Netlist, ram_ports
from sdf_timing import InputError, insertion, load_clocks, parse_sdf, propagate

KINDS = ("window", "detector", "synchronizer", "fifo_data", "stopped", "reset_release",
         "delay_control", "ram")
RAM_SUFFIX = re.compile(r"(\.\d+\.\d+)?(\$DPRAM_COMB\d|\$RAMW_SLICE)?$")
GEARBOX_TYPES = {"IOLOGIC", "SIOLOGIC"}
FLOP_TYPES = {"TRELLIS_FF"} | GEARBOX_TYPES
DELAY_PINS = {"MOVE", "LOADN", "DIRECTION"}


def load_classes(path):
    try:
        with open(path, newline="") as handle:
            rows = [r for r in csv.DictReader(handle) if not r["class"].startswith("#")]
    except (OSError, KeyError, csv.Error) as err:
        raise InputError(f"cannot read crossing classes {path}: {err}")
    classes = []
    for number, row in enumerate(rows, start=2):
        try:
            kind = row["kind"].strip()
            if kind not in KINDS:
                raise ValueError(f"unknown kind {kind!r}")
            classes.append({
                "name": row["class"].strip(),
                "launch_clock": row["launch_clock"].strip(),
                "capture_clock": row["capture_clock"].strip(),
                "launch": pattern(row, "launch_cell"),
                "capture": pattern(row, "capture_cell"),
                "launch_source": pattern(row, "launch_source"),
                "capture_source": pattern(row, "capture_source"),
                "kind": kind,
                "edge_ns": float(row["edge_ns"]),
                "early_ns": float(row["early_ns"]),
                "match_class": (row.get("match_class") or "").strip(),
                "match_ns": float(row.get("match_ns") or "nan"),
            })
            if classes[-1]["match_class"] and not classes[-1]["match_ns"] >= 0:
                raise ValueError("a class matched to another needs match_ns")
            # A RAM class names the RAM cells on its launch side only
            if kind == "ram" and (classes[-1]["capture"] or classes[-1]["capture_source"]):
                raise ValueError("a RAM class takes no capture cell or source pattern")
            for side in ("launch",) if kind == "ram" else ("launch", "capture"):
                if classes[-1][side] is None and classes[-1][side + "_source"] is None:
                    raise ValueError(f"no {side} cell or source pattern")
        except (KeyError, ValueError, re.error, TypeError) as err:
            raise InputError(f"{path} line {number}: {err}")
    if not classes:
        raise InputError(f"{path} lists no crossing classes")
    names = {c["name"] for c in classes}
    for c in classes:
        if c["match_class"] and c["match_class"] not in names:
            raise InputError(f"{path}: class {c['name']!r} is matched to {c['match_class']!r}, "
                             f"which is not listed")
    return classes


def pattern(row, column):
    text = (row.get(column) or "").strip()
    return re.compile(text) if text else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdf", required=True, type=Path)
    parser.add_argument("--clocks", required=True, type=Path)
    parser.add_argument("--routed", required=True, type=Path,
                        help="routed netlist, for the clocks of every RAM's ports")
    parser.add_argument("--classes", required=True, type=Path,
                        help="crossing classes, constraints/crossings.csv")
    parser.add_argument("--clock-names", default="constraints/clock_names.csv", type=Path,
                        help="clock net pattern to clock name")
    # Assumed figures, from the crossing windows of the Clock and reset plan
    parser.add_argument("--setup", type=float, default=0.2, help="flop setup, assumed")
    parser.add_argument("--skew", type=float, default=0.5, help="clock skew left, assumed")
    parser.add_argument("--jitter", type=float, default=0.2, help="jitter between outputs, assumed")
    parser.add_argument("--ram-write", type=float, default=1.5,
                        help="distributed RAM write clock to read data, assumed")
    parser.add_argument("--out", type=Path, help="full list of crossing paths")
    args = parser.parse_args()

    try:
        classes = load_classes(args.classes)
        names = []
        with open(args.clock_names, newline="") as handle:
            for row in csv.DictReader(handle):
                names.append((re.compile(row["net_pattern"]), row["clock"]))
        if not names:
            raise InputError(f"{args.clock_names} names no clocks")
        timing = parse_sdf(args.sdf)
        clock_of = load_clocks(args.clocks)
        source_of = load_sources(args.clocks)
        netlist = Netlist(args.routed)
        rams = ram_ports(netlist)
    except (InputError, OSError, KeyError, re.error) as err:
        print(f"check_crossings: ERROR: {err}", file=sys.stderr)
        return 2
    if any(c["launch_source"] or c["capture_source"] for c in classes) and not source_of:
        print(f"check_crossings: ERROR: the classes match cells by source, but {args.clocks} "
              f"gives no source for any cell", file=sys.stderr)
        return 2

    unnamed = set()

    def domain(net):
        for pattern, name in names:
            if pattern.search(net):
                return name
        unnamed.add(net)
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

    # A distributed RAM has no arc from its write clock to its read data in
    # the SDF, so its outputs launch in the write clock after an assumed delay
    outputs = collections.defaultdict(list)
    for cell, pin in timing.into:
        outputs[cell].append(pin)
    for (cell, pin), net in clock_of.items():
        if pin != "WCK" or timing.types.get(cell) != "TRELLIS_COMB":
            continue
        low, high = insertion(timing, (cell, pin))
        for output in outputs[cell]:
            launches[domain(net)][(cell, output)] = (low + args.ram_write, high + args.ram_write)
    captures = {}
    for (cell, data), (clock_pin, setup, hold, _) in timing.checks.items():
        net = clock_of.get((cell, clock_pin))
        if net is None:
            print(f"check_crossings: ERROR: no clock net for {cell}/{clock_pin}", file=sys.stderr)
            return 2
        captures[(cell, data)] = (domain(net), insertion(timing, (cell, clock_pin)), setup, hold)

    if unnamed:
        print(f"check_crossings: ERROR: clock nets with no name in {args.clock_names}: "
              f"{sorted(unnamed)}", file=sys.stderr)
        return 2
    missing = [name for name in ("clk_link", "clk_sys") if name not in launches]
    if missing:
        print(f"check_crossings: ERROR: no cells clocked by {missing}", file=sys.stderr)
        return 2

    # nextpnr prints cross-domain delays but checks none of them, so we walk
    # every domain's fan-out in the routed SDF to the capture pins of others
    listing = collections.defaultdict(lambda: [0, 0.0])
    results = collections.defaultdict(list)
    unclassified = []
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
            launch = origin[pin]
            entry = listing[(source, target)]
            entry[0] += 1
            entry[1] = max(entry[1], high)
            match = None
            for c in classes:
                if c["kind"] == "ram":
                    continue
                if (c["launch_clock"] in (source, "*") and c["capture_clock"] in (target, "*")
                        and fits(c["launch"], c["launch_source"], launch[0], source_of)
                        and fits(c["capture"], c["capture_source"], pin[0], source_of)):
                    match = c
                    break
            path = (launch, pin, low, high, cap_low, cap_high, hold)
            if match is None:
                unclassified.append((source, target) + path)
                continue
            results[match["name"]].append(judge(match, path, args, timing))

    # The SDF has no arc through a RAM's contents, so a RAM whose ports sit
    # on two clocks is found in the routed netlist and must be named by a
    # RAM class of its own
    ram_rows = collections.defaultdict(lambda: [0, set(), set(), None])
    ram_hits = collections.Counter()
    for ram in rams:
        cell = ram["cell"]
        for pin in ("WCK", "CLKA", "CLKB", "CLKW", "CLKR"):
            net = netlist.clock_net(cell, pin)
            mapped = clock_of.get((cell, pin))
            if net is not None and mapped is not None and mapped != net.replace("$glbnet$", ""):
                print(f"check_crossings: ERROR: {cell}/{pin} is on {net} in {args.routed} but on "
                      f"{mapped} in {args.clocks}", file=sys.stderr)
                return 2
        writes = {domain(net.replace("$glbnet$", "")) for net in ram["writes"]}
        reads = {domain(net.replace("$glbnet$", "")) for net in ram["reads"]}
        if len(writes | reads) < 2:
            continue
        named = None
        for c in classes:
            if (c["kind"] == "ram" and (c["launch_clock"] in writes or c["launch_clock"] == "*")
                    and (c["capture_clock"] in reads or c["capture_clock"] == "*")
                    and fits(c["launch"], c["launch_source"], cell,
                             {cell: netlist.cells[cell].get("attributes", {}).get("src", "")})):
                named = c
                break
        row = ram_rows[(RAM_SUFFIX.sub("", cell), ram["type"])]
        row[0] += 1
        row[1] |= writes
        row[2] |= reads
        if named is None:
            row[3] = "unnamed"
        elif row[3] != "unnamed":
            row[3] = named["name"]
            ram_hits[named["name"]] += 1
    if unnamed:
        print(f"check_crossings: ERROR: clock nets with no name in {args.clock_names}: "
              f"{sorted(unnamed)}", file=sys.stderr)
        return 2

    print("Clock crossings found in the routed design:")
    print(f"  {'launch':<24} {'capture':<24} {'endpoints':>9} {'max ns':>8}")
    for (source, target), (count, worst) in sorted(listing.items()):
        print(f"  {source:<24} {target:<24} {count:>9} {worst:>8.3f}")

    failures = 0
    print(f"RAMs on two clocks in {args.routed}:")
    print(f"  {'RAM':<48} {'cells':>5} {'write':<14} {'read':<14} class")
    for (name, kind), (count, writes, reads, named) in sorted(ram_rows.items()):
        print(f"  {name + ' (' + kind + ')':<48} {count:>5} {','.join(sorted(writes)):<14} "
              f"{','.join(sorted(reads)):<14} {named}")
    if not ram_rows:
        print("  none")
    print(f"Crossing classes (setup {args.setup} ns, skew {args.skew} ns and jitter "
          f"{args.jitter} ns assumed; insertion delays from the SDF included):")
    for c in classes:
        rows = results.get(c["name"], [])
        if c["kind"] == "ram":
            hits = ram_hits[c["name"]]
            print(f"  {c['name']} (ram, words read {c['edge_ns']:.1f} ns or more after the "
                  f"write, not checked here): {'PASS' if hits else 'FAIL'}, "
                  f"{hits or 'no'} RAM cells ({c['launch_clock']} -> {c['capture_clock']})")
            failures += not hits
            continue
        if not rows:
            print(f"  {c['name']}: FAIL, no path found ({c['launch_clock']} -> {c['capture_clock']})")
            failures += 1
            continue
        bad = [r for r in rows if r["slack_max"] < 0 or r["slack_min"] < 0 or r["stray"]]
        worst_max = min(rows, key=lambda r: r["slack_max"])
        worst_min = min(rows, key=lambda r: r["slack_min"])
        failures += len(bad)
        print(f"  {c['name']} ({c['kind']}, {c['edge_ns']:.1f} ns): {'FAIL' if bad else 'PASS'}, "
              f"{len(rows)} endpoints, worst late slack {worst_max['slack_max']:.3f} ns "
              f"({worst_max['launch']} -> {worst_max['capture']}), worst early slack "
              f"{worst_min['slack_min']:.3f} ns")
        for r in sorted(bad, key=lambda r: min(r["slack_max"], r["slack_min"]))[:20]:
            print(f"    violation: {r['launch']} -> {r['capture']} late slack {r['slack_max']:.3f} ns, "
                  f"early slack {r['slack_min']:.3f} ns{', ' + r['stray'] if r['stray'] else ''}")

    # A matched pair compares each corner's arrival less the capture clock's
    for c in classes:
        if not c["match_class"]:
            continue
        rows, others = results.get(c["name"], []), results.get(c["match_class"], [])
        title = f"  {c['name']} against {c['match_class']} (within {c['match_ns']:.2f} ns)"
        if not rows or not others:
            print(f"{title}: FAIL, no path to compare")
            failures += 1
            continue
        late = max(abs(r["delay_max"] - o["delay_max"]) for r in rows for o in others)
        early = max(abs(r["delay_min"] - o["delay_min"]) for r in rows for o in others)
        bad = max(late, early) > c["match_ns"]
        failures += bad
        print(f"{title}: {'FAIL' if bad else 'PASS'}, differs by {late:.3f} ns late and "
              f"{early:.3f} ns early")
        for r in rows + others:
            print(f"    {r['launch']} -> {r['capture']} {r['delay_min']:.3f} to {r['delay_max']:.3f} ns")

    strays = [(name, kind) for (name, kind), row in ram_rows.items() if row[3] == "unnamed"]
    if strays:
        failures += len(strays)
        print(f"  RAMs on two clocks that no RAM class names: FAIL, {len(strays)} RAMs")
        for name, kind in sorted(strays):
            count, writes, reads, _ = ram_rows[(name, kind)]
            print(f"    {name} ({kind}, {count} cells): written on {','.join(sorted(writes))}, "
                  f"read on {','.join(sorted(reads))}")
    if unclassified:
        failures += len(unclassified)
        print(f"  unclassified crossing paths: FAIL, {len(unclassified)} endpoints")
        for source, target, launch, pin, low, high, *_ in unclassified[:30]:
            print(f"    {source} -> {target}: {launch[0]}/{launch[1]} -> {pin[0]}/{pin[1]} "
                  f"max {high:.3f} ns")

    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("class late_slack_ns early_slack_ns launch_pin capture_pin "
                         "max_arrival_ns min_arrival_ns\n")
            for name, rows in sorted(results.items()):
                for r in sorted(rows, key=lambda r: r["slack_max"]):
                    handle.write(f"{name} {r['slack_max']:.3f} {r['slack_min']:.3f} {r['launch']} "
                                 f"{r['capture']} {r['high']:.3f} {r['low']:.3f}\n")
            for source, target, launch, pin, low, high, *_ in unclassified:
                handle.write(f"unclassified nan nan {launch[0]}/{launch[1]} {pin[0]}/{pin[1]} "
                             f"{high:.3f} {low:.3f}\n")

    if failures:
        print(f"check_crossings: FAIL ({failures} problem(s))")
        return 1
    print("check_crossings: PASS")
    return 0


def load_sources(path):
    """Source attribute of every clocked cell that has one."""
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, ValueError) as err:
        raise InputError(f"cannot read clock map {path}: {err}") from err
    return {cell: info["src"] for cell, info in data.items() if "src" in info}


def fits(name, source, cell, source_of):
    """A cell fits by its name or by the source line that made it."""
    if name is not None and name.search(cell):
        return True
    return source is not None and source.search(source_of.get(cell, "")) is not None


def judge(c, path, args, timing):
    """Late and early slack of one path against its class."""
    launch, pin, low, high, cap_low, cap_high, hold = path
    edge = c["edge_ns"]
    kind = c["kind"]
    stray = ""
    margin = args.setup + args.skew + args.jitter
    if kind in ("window", "detector"):
        # The sample must land after the capturing edge that comes early_ns
        # before the launch (for a two-cycle path, the capture 4 ns before
        # the next launch) and before the one edge_ns after it. A detector
        # is one flop pair, bounded from both sides in the same way.
        slack_max = edge + cap_low - high - margin
        slack_min = low + c["early_ns"] - cap_high - hold - args.skew
    elif kind == "delay_control":
        # DELAYF has no clock. The SDF checks its controls against the
        # gearbox clock, so only the route bound and the pins count here.
        slack_max = edge - high
        slack_min = 0.0
        if pin[1] not in DELAY_PINS or timing.types.get(pin[0]) not in GEARBOX_TYPES:
            stray = "not a DELAYF control"
    elif kind in ("synchronizer", "fifo_data", "reset_release"):
        # Latency bound only: a synchronizer's first flop may go metastable,
        # and a set released with 1 at the input needs no window
        slack_max = edge - high
        slack_min = 0.0
    else:
        slack_max = edge - high
        slack_min = 0.0
        if pin[1] != "LSR" or timing.types.get(pin[0]) not in GEARBOX_TYPES:
            stray = "not a gearbox reset"
    # A sampled signal must come straight from a flop of the launch clock,
    # because a glitch of any logic on the way can be taken as a pulse
    if kind in ("synchronizer", "detector"):
        source = timing.driver.get(pin, (None,))[0]
        if source is None:
            stray = "no route into the pin"
        elif source != launch or timing.types.get(launch[0]) not in FLOP_TYPES:
            stray = (f"launched through {timing.types.get(source[0])} {source[0]}/{source[1]}, "
                     f"not straight from a flop")
    return {"launch": f"{launch[0]}/{launch[1]}", "capture": f"{pin[0]}/{pin[1]}",
            "slack_max": slack_max, "slack_min": slack_min, "high": high, "low": low,
            "delay_max": high - cap_high, "delay_min": low - cap_low, "stray": stray}


if __name__ == "__main__":
    sys.exit(main())
