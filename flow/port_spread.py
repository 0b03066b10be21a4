#!/usr/bin/env python3
"""Size and spread of each crate port, and what fills the bands beside the banks, from a placed nextpnr JSON."""

import argparse
import collections
import json
import re
import statistics
import sys

PORT = re.compile(r"g_crate\[(\d)\]\.port\.")
LOGIC_ROWS = range(2, 94)
BLOCK_RAM_ROWS = {10, 22, 34, 46, 58, 70, 82}
# Columns beside the banks and rows split midway between the two banks of a side
BANDS = [
    ("bank 7 (crates 0, 1)", 2, 31, 2, 45),
    ("bank 6 (crates 2, 3)", 2, 31, 47, 93),
    ("bank 2 (crates 4, 5)", 95, 124, 2, 45),
    ("bank 3 (crates 6, 7)", 95, 124, 47, 93),
]


def unit_of(name):
    match = PORT.match(name)
    if match:
        return "port%s" % match.group(1)
    return name.split(".")[0].split("[")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="JSON written by nextpnr --write")
    args = parser.parse_args()

    with open(args.design) as handle:
        module = next(iter(json.load(handle)["modules"].values()))
    cells = module["cells"]

    # Cell kinds and places
    place, kind = {}, {}
    for name, cell in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            place[name] = (int(match.group(1)), int(match.group(2)))
        kind[name] = cell["type"]
        if cell["type"] == "TRELLIS_COMB":
            kind[name] = "COMB_" + cell.get("parameters", {}).get("MODE", "LOGIC")
    if not place:
        sys.exit("port_spread: no placed cells in %s" % args.design)

    # Connectivity
    driver, users = {}, collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(pin) == "output":
                    driver[bit] = name
                else:
                    users[bit].append(name)
    net_name = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                net_name.setdefault(bit, name)

    # Units, with cells that nextpnr named given to their neighbours' unit
    unit = {name: unit_of(name) for name in cells}
    for name, cell in cells.items():
        if not name.startswith("$nextpnr"):
            continue
        tally = collections.Counter()
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    for other in [driver.get(bit)] + users.get(bit, [])[:16]:
                        if other and not other.startswith("$"):
                            tally[unit[other]] += 1
        if tally:
            unit[name] = tally.most_common(1)[0][0]

    # Ports
    for crate in range(8):
        port = "port%d" % crate
        members = [name for name in cells if unit[name] == port]
        count = collections.Counter(kind[name] for name in members)
        pins = [place[name] for name in cells
                if kind[name] == "TRELLIS_IO" and re.search(r"crate_\w+\[%d\]" % crate, name)]
        if not members or not pins:
            sys.exit("port_spread: crate %d has no cells or no pins" % crate)
        pin_x = statistics.mean(x for x, _ in pins)
        pin_y = statistics.mean(y for _, y in pins)
        xs = [place[name][0] for name in members if name in place]
        ys = [place[name][1] for name in members if name in place]
        distance = sorted(abs(place[name][0] - pin_x) + abs(place[name][1] - pin_y)
                          for name in members if name in place)
        luts = count["COMB_LOGIC"] + count["COMB_CCU2"] + count["COMB_DPRAM"]
        print("crate %d: %d LUTs (%d logic, %d carry, %d RAM), %d flops, %d RAM write, %d block RAM" % (
            crate, luts, count["COMB_LOGIC"], count["COMB_CCU2"], count["COMB_DPRAM"],
            count["TRELLIS_FF"], count["TRELLIS_RAMW"], count["DP16KD"]))
        print("  x %d..%d y %d..%d, median (%d, %d), pins at (%d, %d), distance from pins median %d, 90%% %d" % (
            min(xs), max(xs), min(ys), max(ys), statistics.median(xs), statistics.median(ys),
            pin_x, pin_y, distance[len(distance) // 2], distance[int(0.9 * len(distance))]))

        # Nets that leave the port, by name
        leaving = collections.Counter()
        for bit, source in driver.items():
            inside = [unit[user] == port for user in users.get(bit, [])]
            if unit[source] == port and not all(inside):
                direction = "out"
            elif unit[source] != port and any(inside) and not net_name.get(bit, "").startswith("$glbnet"):
                direction = "in"
            else:
                continue
            name = net_name.get(bit, "?").replace("g_crate[%d]." % crate, "")
            if not name.startswith("$"):
                leaving[(direction, re.sub(r"\[\d+\]$", "", name))] += 1
        print("  nets " + ", ".join("%s %s %d" % (direction, name, number)
                                   for (direction, name), number in sorted(leaving.items())))

    # Bands beside the banks
    for label, x0, x1, y0, y1 in BANDS:
        tally = collections.Counter()
        for name, (x, y) in place.items():
            if kind[name] in ("COMB_LOGIC", "COMB_CCU2", "COMB_DPRAM") and x0 <= x <= x1 and y0 <= y <= y1:
                group = "ports" if unit[name].startswith("port") else ("merge" if unit[name] == "merge" else "other")
                tally[group] += 1
        rows = sum(1 for y in range(y0, y1 + 1) if y in LOGIC_ROWS and y not in BLOCK_RAM_ROWS)
        sites = 8 * (x1 - x0 + 1) * rows
        used = sum(tally.values())
        print("%s: %d of %d LUT sites (%.0f %%), ports %d, merge %d, other %d" % (
            label, used, sites, 100.0 * used / sites, tally["ports"], tally["merge"], tally["other"]))


if __name__ == "__main__":
    main()
