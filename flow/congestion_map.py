#!/usr/bin/env python3
"""Draw router2's congestion-by-coordinate heatmap as a small picture."""

import argparse
import subprocess
import sys

SCALE = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv", help="<prefix>_congestion_by_coordinate_<iter>.csv from --router2-heatmap")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--columns", type=int, default=8, help="columns per band in the printed profile")
    args = parser.parse_args()

    # One line per x, one value per y: the overused wires at that tile
    grid = []
    with open(args.csv) as handle:
        for number, line in enumerate(handle, 1):
            fields = [field for field in line.strip().split(",") if field != ""]
            try:
                grid.append([int(float(field)) for field in fields])
            except ValueError:
                sys.exit("congestion_map: %s:%d: not a number row" % (args.csv, number))
    if not grid or not any(any(row) for row in grid):
        sys.exit("congestion_map: %s has no congestion figures" % args.csv)

    width = len(grid)
    height = max(len(row) for row in grid)
    peak = max(max(row) for row in grid if row)
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            value = grid[x][y] if y < len(grid[x]) else 0
            level = min(255, int(255 * value / peak)) if value else 0
            pixel = (255, 255 - level, 255 - level) if value else (255, 255, 255)
            row.extend([pixel] * SCALE)
        for _ in range(SCALE):
            rows.append(row)

    ppm = args.png + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width * SCALE, height * SCALE))
        for row in rows:
            handle.write(bytes(value for pixel in row for value in pixel))
    subprocess.run(["magick", ppm, "-strip", args.png], check=True)

    # Column bands, for the run record
    total = sum(sum(row) for row in grid)
    print("overused wire-tiles %d, peak %d per tile" % (total, peak))
    for first in range(0, width, args.columns):
        band = sum(sum(row) for row in grid[first:first + args.columns])
        print("x %3d..%3d  %6d  %5.1f %%" % (first, min(first + args.columns, width) - 1, band,
                                             100.0 * band / total))


if __name__ == "__main__":
    main()
