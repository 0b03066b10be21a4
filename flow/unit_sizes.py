#!/usr/bin/env python3
"""Per-unit sizes from a hierarchical synthesis of the hub, beside the specification's estimates."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# Unit, module names that make it up, count, estimated LUTs and block RAMs
# each (the customer's table in the specification)
UNITS = [
    ("Crate link port", ["crate_port"], 8, 2600, 3),
    ("Upstream port", ["upstream_port"], 1, 2400, 2),
    ("Time base and trigger sequencer", ["time_base", "trigger_sequencer"], 1, 3500, 8),
    ("Alignment and merge engine", ["merge_engine"], 1, 12000, 24),
    ("Frame history capture", ["history_capture"], 1, 2500, 48),
    ("Ethernet host port", ["host_port", "hub_regs"], 1, 4500, 8),
    ("Link monitor and calibration", ["link_monitor"], 1, 3000, 4),
    ("Clocks, resets, loss detection", ["clock_reset"], 1, 1500, 0),
]


def lut_equivalents(cells):
    # A CCU2C holds two LUT4s and a distributed RAM block four
    return cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 4 * cells.get("TRELLIS_DPR16X4", 0)


def synthesis_command(filelist, out, top):
    files = " ".join(filelist.read_text().split())
    primitives = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip() + "/ecp5/cells_bb.v"
    slice_cells = Path(__file__).resolve().parent / "ecp5_slice_cells.v"
    script = (f"read_slang --best-effort-hierarchy -v {primitives} -v {slice_cells} --top {top} {files}; "
              f"hierarchy -check -top {top}; "
              f"synth_ecp5 -noflatten -nowidelut -top {top}; "
              f"tee -q -o {out / 'stat.json'} stat -json")
    return ["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script]


def unit_table(stat, top):
    """Rows per unit and the text table, from a stat -json file."""
    modules = json.loads(stat.read_text())["modules"]
    modules = {name.lstrip("\\"): info.get("num_cells_by_type", {}) for name, info in modules.items()}

    # Totals of each module with everything below it
    totals = {}

    def total(name):
        if name in totals:
            return totals[name]
        if name not in modules:
            raise KeyError(name)
        sum_cells = {}
        for cell, count in modules[name].items():
            if cell in modules:
                for inner, n in total(cell).items():
                    sum_cells[inner] = sum_cells.get(inner, 0) + n * count
            else:
                sum_cells[cell] = sum_cells.get(cell, 0) + count
        totals[name] = sum_cells
        return sum_cells

    top_cells = total(top)
    instances = {}
    for name in modules:
        base = re.split(r"\$", name, maxsplit=1)[0]
        instances.setdefault(base, []).append(name)

    rows = []
    accounted = {}
    for unit, bases, count, estimate_luts, estimate_rams in UNITS:
        found = [m for b in bases for m in instances.get(b, [])]
        # Only the outermost instances, so that nested ones are not counted twice
        found = [m for m in found if not any(m != o and m.startswith(o + ".") for o in found)]
        if not found:
            rows.append((unit, count, None, None, None, None, estimate_luts, estimate_rams))
            continue
        cells = {}
        for m in found:
            for cell, n in total(m).items():
                cells[cell] = cells.get(cell, 0) + n
                accounted[cell] = accounted.get(cell, 0) + n
        each = len(found) if len(bases) == 1 else 1
        rows.append((unit, count, lut_equivalents(cells) / each, cells.get("TRELLIS_FF", 0) / each,
                     4 * cells.get("TRELLIS_DPR16X4", 0) / each, cells.get("DP16KD", 0) / each,
                     estimate_luts, estimate_rams))
    rest = {cell: top_cells.get(cell, 0) - accounted.get(cell, 0) for cell in top_cells}

    lines = [f"{'Unit':<34} {'count':>5} {'LUTs each':>10} {'flops each':>10} {'dist. RAM LUTs':>14} "
             f"{'block RAMs':>10} {'estimate LUTs':>13} {'estimate RAMs':>13}"]
    for unit, count, luts, flops, dram, rams, eluts, erams in rows:
        if luts is None:
            lines.append(f"{unit:<34} {count:>5} {'not built':>10}")
            continue
        lines.append(f"{unit:<34} {count:>5} {luts:>10.0f} {flops:>10.0f} {dram:>14.0f} {rams:>10.0f} "
                     f"{eluts:>13} {erams:>13}")
    lines.append(f"{'Top level (crossings, copies)':<34} {1:>5} {lut_equivalents(rest):>10} "
                 f"{rest.get('TRELLIS_FF', 0):>10} {4 * rest.get('TRELLIS_DPR16X4', 0):>14} "
                 f"{rest.get('DP16KD', 0):>10}")
    lines.append(f"{'Whole hub, hierarchy kept':<34} {'':>5} {lut_equivalents(top_cells):>10} "
                 f"{top_cells.get('TRELLIS_FF', 0):>10} {4 * top_cells.get('TRELLIS_DPR16X4', 0):>14} "
                 f"{top_cells.get('DP16KD', 0):>10} {50200:>13} {118:>13}")
    return rows, "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--filelist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path, help="folder for the log and the table")
    parser.add_argument("--top", default="hub_top")
    parser.add_argument("--stat", type=Path, help="use this stat -json file instead of running Yosys")
    parser.add_argument("--base-filelist", type=Path,
                        help="sources of a base design, synthesized in the same run and compared")
    parser.add_argument("--base-stat", type=Path, help="stat -json file of the base design")
    parser.add_argument("--budget", action="append", default=[], metavar="UNIT=RATIO",
                        help="fail if the unit's LUT equivalents exceed RATIO times the base's, "
                             "or its block RAMs the base's")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    comparing = args.base_filelist is not None or args.base_stat is not None
    if args.budget and not comparing:
        print("unit_sizes: --budget needs a base design", file=sys.stderr)
        return 1

    # The design and the base are synthesized side by side by the same tools
    designs = [("design", args.out, args.filelist, args.stat)]
    if comparing:
        designs.append(("base", args.out / "base", args.base_filelist, args.base_stat))
    runs = []
    for label, out, filelist, stat in designs:
        out.mkdir(parents=True, exist_ok=True)
        if stat is None:
            if filelist is None:
                print(f"unit_sizes: no file list for the {label}", file=sys.stderr)
                return 1
            runs.append((label, out, subprocess.Popen(synthesis_command(filelist, out, args.top))))
    failed = False
    for label, out, process in runs:
        if process.wait() != 0:
            print(f"unit_sizes: yosys failed on the {label}, see {out / 'yosys.log'}", file=sys.stderr)
            failed = True
    if failed:
        return 1

    tables = {}
    for label, out, _, stat in designs:
        stat = stat or out / "stat.json"
        try:
            tables[label] = unit_table(stat, args.top)
        except (OSError, ValueError, KeyError) as err:
            print(f"unit_sizes: cannot read {stat} of the {label}: {err}", file=sys.stderr)
            return 1

    rows, text = tables["design"]
    (args.out / "unit_sizes.txt").write_text(text)
    print(text, end="")
    missing = [row[0] for row in rows if row[2] is None]
    if missing:
        print(f"unit_sizes: units not found in the netlist: {', '.join(missing)}")
    if not comparing:
        return 0

    base_rows, base_text = tables["base"]
    (args.out / "base" / "unit_sizes.txt").write_text(base_text)
    print("\nBase\n" + base_text, end="")

    budgets = {}
    for item in args.budget:
        unit, _, ratio = item.partition("=")
        try:
            budgets[unit] = float(ratio)
        except ValueError:
            print(f"unit_sizes: cannot read the budget {item}", file=sys.stderr)
            return 1
    units = {row[0] for row in rows}
    for unit in budgets:
        if unit not in units:
            print(f"unit_sizes: no unit named {unit}", file=sys.stderr)
            return 1

    lines = [f"{'Unit':<34} {'base LUTs':>10} {'LUTs':>10} {'ratio':>7} {'base RAMs':>10} {'RAMs':>6} "
             f"{'budget':>7}"]
    status = 0
    for row, base in zip(rows, base_rows):
        unit = row[0]
        if row[2] is None or base[2] is None:
            lines.append(f"{unit:<34} {'not built':>10}")
            if unit in budgets:
                print(f"unit_sizes: {unit} is not built in both designs", file=sys.stderr)
                status = 1
            continue
        ratio = row[2] / base[2] if base[2] else float("inf")
        verdict = ""
        if unit in budgets:
            within = ratio <= budgets[unit] and row[5] <= base[5]
            verdict = f"{budgets[unit]:.2f} {'met' if within else 'MISSED'}"
            if not within:
                status = 1
        lines.append(f"{unit:<34} {base[2]:>10.0f} {row[2]:>10.0f} {ratio:>7.4f} {base[5]:>10.0f} "
                     f"{row[5]:>6.0f} {verdict:>7}")
    text = "\n".join(lines) + "\n"
    (args.out / "compare.txt").write_text(text)
    print("\nAgainst the base\n" + text, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
