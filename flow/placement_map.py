#!/usr/bin/env python3
"""Draw a small placement map of the hub from a placed or routed nextpnr JSON."""

import argparse
import collections
import json
import re
import subprocess
import sys

# Unit colours, RGB
COLOURS = [
    (r"^g_crate\[0\]", (230, 25, 75)),
    (r"^g_crate\[1\]", (245, 130, 48)),
    (r"^g_crate\[2\]", (255, 225, 25)),
    (r"^g_crate\[3\]", (210, 245, 60)),
    (r"^g_crate\[4\]", (60, 180, 75)),
    (r"^g_crate\[5\]", (70, 240, 240)),
    (r"^g_crate\[6\]", (0, 130, 200)),
    (r"^g_crate\[7\]", (145, 30, 180)),
    (r"^merge", (128, 128, 128)),
    (r"^host", (170, 110, 40)),
    (r"^registers", (240, 50, 230)),
    (r"^timing", (0, 0, 0)),
    (r"^sequencer", (0, 0, 0)),
    (r"^history", (128, 0, 0)),
    (r"^monitor", (0, 0, 128)),
    (r"^(upstream|parent)", (128, 128, 0)),
]
OTHER = (200, 200, 200)
EMPTY = (255, 255, 255)
SCALE = 4


def unit_colour(name):
    for pattern, colour in COLOURS:
        if re.match(pattern, name):
            return colour
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="JSON written by nextpnr --write")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--summary", help="text file for the per-unit extents")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))

    tiles = collections.defaultdict(collections.Counter)
    extents = {}
    placed = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        colour = unit_colour(name)
        tiles[(x, y)][colour] += 1
        unit = next((p for p, c in COLOURS if re.match(p, name)), "other")
        box = extents.setdefault(unit, [x, y, x, y, 0])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x), max(box[3], y)
        box[4] += 1
        placed += 1
    if placed == 0:
        sys.exit("placement_map: no placed cells in %s" % args.design)

    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            counts = tiles.get((x, y))
            colour = counts.most_common(1)[0][0] if counts else EMPTY
            row.extend([colour] * SCALE)
        for _ in range(SCALE):
            rows.append(row)

    ppm = args.png + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width * SCALE, height * SCALE))
        for row in rows:
            handle.write(bytes(value for pixel in row for value in pixel))
    subprocess.run(["magick", ppm, "-strip", args.png], check=True)

    if args.summary:
        with open(args.summary, "w") as handle:
            for unit, (x0, y0, x1, y1, count) in sorted(extents.items(), key=lambda item: -item[1][4]):
                label = unit.strip("^").replace("\\", "")
                handle.write("%-12s %6d cells  x %3d..%3d  y %3d..%3d\n" % (label, count, x0, x1, y0, y1))


if __name__ == "__main__":
    main()
