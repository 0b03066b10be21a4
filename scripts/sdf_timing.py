"""Routed SDF from nextpnr-ecp5, read into a timing graph."""

import collections
import json
import re
from pathlib import Path

SEPARATOR = re.compile(r"(?<!\\)/")
NUMBER = r"-?\d+(?:\.\d+)?"
TRIPLE = rf"\(({NUMBER}):({NUMBER}):({NUMBER})\)"
PIN = r"\S+"
CLOCK_TREE_CELLS = {"DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "ECLKBRIDGECS", "DCSC"}

INTERCONNECT = re.compile(rf"\(INTERCONNECT ({PIN}) ({PIN}) ((?:{TRIPLE} ?){{1,2}})\)")
IOPATH = re.compile(rf"\(IOPATH ({PIN}) ({PIN}) ((?:{TRIPLE} ?){{1,2}})\)")
EDGES = rf"\((?:posedge|negedge) ({PIN})\) \((posedge|negedge) ({PIN})\)"
SETUPHOLD = re.compile(rf"\(SETUPHOLD {EDGES} {TRIPLE} {TRIPLE}\)")
HOLD = re.compile(rf"\(HOLD {EDGES} {TRIPLE}\)")
IGNORED_CHECK = re.compile(r"\((SETUP|WIDTH|PERIOD) .*\)")
SECTIONS = ("(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK")
HEADER = re.compile(r"\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE) .*\)")


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    parts = SEPARATOR.split(text)
    if len(parts) < 2:
        raise ValueError(text)
    return unescape("/".join(parts[:-1])), unescape(parts[-1])


def triples(text):
    return [tuple(float(v) for v in group) for group in re.findall(TRIPLE, text)]


def span(groups):
    values = [v for group in groups for v in group]
    if not values:
        raise ValueError(groups)
    return min(values) / 1000.0, max(values) / 1000.0


class Timing:
    def __init__(self):
        self.wires = collections.defaultdict(list)
        self.driver = {}
        self.paths = collections.defaultdict(list)
        self.into = collections.defaultdict(list)
        self.checks = {}
        self.holds = collections.defaultdict(dict)
        self.types = {}
        self.ignored = collections.Counter()
        self.spread = collections.defaultdict(collections.Counter)

    def tally(self, kind, groups):
        """Count how the min:typ:max values of one line spread."""
        counts = self.spread[kind]
        for low, typical, high in groups:
            counts["values"] += 1
            counts["equal"] += low == typical == high
            counts["zero"] += low == typical == high == 0
            counts["inverted"] += low > high
            counts["midpoint"] += abs(typical - (low + high) / 2) <= 0.5
            counts["sum_min"] += low
            counts["sum_max"] += high
        if len(groups) == 2:
            counts["pairs"] += 1
            counts["rise_is_fall"] += groups[0] == groups[1]


def add_hold(timing, key, clock, edge, hold):
    old = timing.holds[key].get(clock)
    timing.holds[key][clock] = (max(hold, old[0]) if old else hold, edge)


def parse_sdf(path, all_checks=False):
    """Read the routed SDF. With all_checks, HOLD lines are read as well, SETUP, WIDTH
    and PERIOD lines are counted and skipped, and one data pin may have two clock pins."""
    timing = Timing()
    try:
        handle = open(path)
    except OSError as err:
        raise InputError(f"cannot read {path}: {err}") from err
    instance = None
    cell_type = None
    depth = 0
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            try:
                if text.startswith("(INTERCONNECT "):
                    match = INTERCONNECT.fullmatch(text)
                    source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                    groups = triples(match.group(3))
                    low, high = span(groups)
                    timing.tally("INTERCONNECT", groups)
                    timing.wires[source].append((sink, low, high))
                    timing.driver[sink] = (source, low, high)
                elif text.startswith("(CELLTYPE "):
                    cell_type = re.fullmatch(r'\(CELLTYPE "([^"]*)"\)', text).group(1)
                elif text.startswith("(INSTANCE"):
                    instance = unescape(re.fullmatch(r"\(INSTANCE ?(.*)\)", text).group(1))
                    timing.types[instance] = cell_type
                elif text.startswith("(IOPATH "):
                    match = IOPATH.fullmatch(text)
                    source, sink = match.group(1), match.group(2)
                    groups = triples(match.group(3))
                    low, high = span(groups)
                    timing.tally("IOPATH", groups)
                    timing.paths[(instance, source)].append(((instance, sink), low, high))
                    timing.into[(instance, sink)].append(((instance, source), low, high))
                elif text.startswith("(SETUPHOLD "):
                    match = SETUPHOLD.fullmatch(text)
                    data, edge, clock = match.group(1), match.group(2), match.group(3)
                    setup, hold = float(match.group(6)) / 1000.0, float(match.group(9)) / 1000.0
                    timing.tally("setup", [tuple(float(v) for v in match.group(4, 5, 6))])
                    timing.tally("hold", [tuple(float(v) for v in match.group(7, 8, 9))])
                    key = (instance, data)
                    add_hold(timing, key, clock, edge, hold)
                    old = timing.checks.get(key)
                    if old and old[0] != clock:
                        if not all_checks:
                            raise InputError(f"{path}:{number}: {data} of {instance} is checked "
                                             f"against two clock pins")
                        continue
                    setup = max(setup, old[1]) if old else setup
                    hold = max(hold, old[2]) if old else hold
                    timing.checks[key] = (clock, setup, hold, edge)
                elif all_checks and text.startswith("(HOLD "):
                    match = HOLD.fullmatch(text)
                    data, edge, clock = match.group(1), match.group(2), match.group(3)
                    timing.tally("hold", [tuple(float(v) for v in match.group(4, 5, 6))])
                    add_hold(timing, (instance, data), clock, edge, float(match.group(6)) / 1000.0)
                elif all_checks and IGNORED_CHECK.fullmatch(text):
                    timing.ignored[IGNORED_CHECK.fullmatch(text).group(1)] += 1
                elif text in SECTIONS:
                    depth += 1
                elif text == ")":
                    depth -= 1
                    if depth < 0:
                        raise InputError(f"{path}:{number}: unbalanced ')'")
                elif text == "" or HEADER.fullmatch(text):
                    if text.startswith(("(TIMESCALE", "(DIVIDER")) and \
                            text not in ("(TIMESCALE 1ps)", "(DIVIDER /)"):
                        raise InputError(f"{path}:{number}: unexpected {text}")
                else:
                    raise InputError(f"{path}:{number}: cannot parse '{text}'")
            except (AttributeError, ValueError) as err:
                raise InputError(f"{path}:{number}: cannot parse '{text}'") from err
    # A file cut short still parses line by line, so the sections must close.
    if depth != 0:
        raise InputError(f"{path}: ends with {depth} sections open, so it is incomplete")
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


def clock_path(timing, pin):
    """Clock tree root of a clock pin and the (sink, min, max) steps from it, pin first."""
    steps = []
    seen = set()
    while pin in timing.driver and pin not in seen:
        seen.add(pin)
        source, wire_low, wire_high = timing.driver[pin]
        steps.append((pin, wire_low, wire_high))
        cell, _ = source
        arcs = timing.into.get(source, [])
        if timing.types.get(cell) not in CLOCK_TREE_CELLS or len(arcs) != 1:
            return source, steps
        pin, arc_low, arc_high = arcs[0]
        steps.append((source, arc_low, arc_high))
    return pin, steps


def insertion(timing, pin):
    """Modelled delay from the clock tree root to a clock pin (min, max)."""
    low = high = 0.0
    for _, step_low, step_high in clock_path(timing, pin)[1]:
        low, high = low + step_low, high + step_high
    return low, high


def propagate(timing, starts, previous=None):
    """Min and max arrival at every pin reachable from the launch pins.

    A dict passed as previous gets, for every pin, the pin before it on the
    path of latest arrival."""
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
                    if previous is not None:
                        previous[sink] = pin
                else:
                    old_low, old_high = arrival[sink]
                    if high > old_high:
                        origin[sink] = origin[pin]
                        if previous is not None:
                            previous[sink] = pin
                    arrival[sink] = (min(old_low, low), max(old_high, high))
            pending[sink] -= 1
            if pending[sink] == 0:
                queue.append(sink)
    if done != len(reach):
        stuck = sorted(pin for pin in reach if pending[pin] > 0)[:5]
        raise InputError(f"combinational loop near {stuck}")
    return arrival, origin
