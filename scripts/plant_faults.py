#!/usr/bin/env python3
"""Plant faults in copies of the design and check that the project's checks catch them."""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "cases", "planted_faults.csv")
FIELDS = ["id", "file", "line", "original", "operator", "mutated", "check"]

# Fault operators: name, pattern, replacement, file kinds
OPERATORS = [
    ("eq_to_ne", r"==", "!=", "rtl"),
    ("ne_to_eq", r"!=", "==", "rtl"),
    ("lt_to_le", r"(?<![<=])<(?![<=])", "<=", "rtl"),
    ("ge_to_gt", r">=", ">", "rtl"),
    ("and_to_or", r"&&", "||", "rtl"),
    ("or_to_and", r"\|\|", "&&", "rtl"),
    ("plus_one_to_two", r"\+ 1\b", "+ 2", "rtl"),
    ("minus_one_to_zero", r"- 1\b", "- 0", "rtl"),
    ("true_to_false", r"1'b1", "1'b0", "rtl"),
    ("false_to_true", r"1'b0", "1'b1", "rtl"),
    ("drop_not", r"!(?!=)", "", "rtl"),
    ("lvds_to_cmos", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25", "lpf"),
    ("frequency_down", r"FREQUENCY (PORT|NET) (\"[^\"]+\") 125(\.0)? MHZ", r"FREQUENCY \1 \2 100 MHZ", "lpf"),
    ("site_shift", r"SITE \"([A-Z]+)(\d+)\"", None, "lpf"),
]

# The unit test of the faulted file's unit runs first, then the top-level CI
# suite. For crate_port.sv the loopback bench that holds it comes ahead of
# the core's own bench, which does not. Runs listed as known failures on the
# clean design do not count, so a fault is caught only by a check that
# passes without it.
UNIT_TESTS = [
    ("rtl/merge_", "make -C sim/unit/merge_engine test"),
    ("rtl/host_", "make -C sim/unit/host_port test"),
    ("rtl/link_port_core", "make -C sim/unit/crate_port test"),
    ("rtl/link_", "make -C sim/unit/crate_port test"),
    ("rtl/crate_port", "make -C sim/unit/crate_port models test && bash sim/unit/top/run.sh"),
    ("rtl/", "bash sim/unit/top/run.sh"),
]
SUITE = "python3 sim/run_tests.py --jobs 10 --known-failures tests/known_failures.txt"

CHECKS = {
    "lpf_pins": "python3 scripts/check_pins.py",
    "lpf_timing": "python3 scripts/check_pins.py",
}


def check_command(row):
    if row["check"] != "rtl":
        return CHECKS[row["check"]]
    unit = next(command for prefix, command in UNIT_TESTS if row["file"].startswith(prefix))
    return "%s && %s" % (unit, SUITE)


def skip_line(text):
    stripped = text.strip()
    return (not stripped or stripped.startswith("//") or stripped.startswith("#")
            or stripped.startswith("localparam") or stripped.startswith("parameter")
            or "assert" in stripped or "$display" in stripped or "$error" in stripped)


def candidates(path, kind):
    with open(path) as handle:
        lines = handle.readlines()
    found = []
    for number, text in enumerate(lines, start=1):
        if skip_line(text) and kind == "rtl":
            continue
        for name, pattern, replacement, op_kind in OPERATORS:
            if op_kind != kind:
                continue
            if re.search(pattern, text.split("//")[0] if kind == "rtl" else text):
                found.append((number, text.rstrip("\n"), name))
    return found


def mutate_text(text, operator):
    for name, pattern, replacement, _ in OPERATORS:
        if name != operator:
            continue
        if name == "site_shift":
            def shift(match):
                return 'SITE "%s%d"' % (match.group(1), int(match.group(2)) + 1)
            return re.sub(pattern, shift, text, count=1)
        return re.sub(pattern, replacement, text, count=1)
    raise SystemExit("unknown operator %s" % operator)


def check_for(kind, operator):
    if kind == "rtl":
        return "rtl"
    return "lpf_timing" if operator == "frequency_down" else "lpf_pins"


def draw(args):
    rng = random.Random(args.seed)
    rows = []
    if os.path.exists(TABLE):
        with open(TABLE) as handle:
            rows = list(csv.DictReader(handle))
    used = {(row["file"], row["original"]) for row in rows}
    rtl_files = sorted(f for f in os.listdir(os.path.join(ROOT, "rtl")) if f.endswith(".sv"))
    pools = {
        "rtl": [("rtl/" + f, "rtl") for f in rtl_files if f != "hub_pkg.sv"],
        "lpf": [("constraints/hub.lpf", "lpf")],
    }
    wanted = [("rtl", args.rtl), ("lpf", args.constraints)]
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    for pool_name, count in wanted:
        drawn = 0
        attempts = 0
        while drawn < count:
            attempts += 1
            if attempts > 1000:
                raise SystemExit("could not draw %d faults from %s" % (count, pool_name))
            relative, kind = rng.choice(pools[pool_name])
            options = candidates(os.path.join(ROOT, relative), kind)
            if not options:
                continue
            number, text, operator = rng.choice(options)
            if (relative, text) in used:
                continue
            mutated = mutate_text(text, operator)
            if mutated == text:
                continue
            used.add((relative, text))
            rows.append({"id": str(next_id), "file": relative, "line": str(number),
                         "original": text, "operator": operator, "mutated": mutated,
                         "check": check_for(kind, operator)})
            next_id += 1
            drawn += 1
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print("%d rows in %s" % (len(rows), os.path.relpath(TABLE, ROOT)))


def locate(lines, row):
    # Follow the line by its text when it has moved, nearest to the recorded number first.
    recorded = int(row["line"]) - 1
    matches = [i for i, text in enumerate(lines) if text.rstrip("\n") == row["original"]]
    if not matches:
        return None
    return min(matches, key=lambda i: abs(i - recorded))


def apply_fault(row, tree):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.readlines()
    index = locate(lines, row)
    if index is None:
        raise SystemExit("fault %s: line no longer in %s: %r" % (row["id"], row["file"], row["original"]))
    lines[index] = row["mutated"] + "\n"
    with open(path, "w") as handle:
        handle.writelines(lines)


def copy_tree(destination):
    ignore = shutil.ignore_patterns(".git", "build")
    shutil.copytree(ROOT, destination, ignore=ignore, symlinks=False)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)


def run(args):
    if not os.path.exists(TABLE):
        raise SystemExit("no fault table at %s" % TABLE)
    with open(TABLE) as handle:
        rows = list(csv.DictReader(handle))
    if len(rows) < 3:
        raise SystemExit("fault table has %d rows, at least 3 are needed" % len(rows))
    selected = [r for r in rows if not args.ids or r["id"] in args.ids.split(",")]
    caught = 0
    missed = []
    work = args.work or tempfile.mkdtemp(prefix="faults-", dir="/tmp")
    for row in selected:
        tree = os.path.join(work, "fault%s" % row["id"])
        if os.path.exists(tree):
            shutil.rmtree(tree)
        copy_tree(tree)
        apply_fault(row, tree)
        command = check_command(row)
        log_path = os.path.join(work, "fault%s.log" % row["id"])
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, shell=True, cwd=tree, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=args.timeout)
                status = result.returncode
            except subprocess.TimeoutExpired:
                status = "timeout"
        # A check that times out has not caught the fault, so it counts as a miss.
        if status not in (0, "timeout"):
            caught += 1
            verdict = "caught"
        else:
            missed.append(row["id"])
            verdict = "MISSED" if status == 0 else "TIMEOUT"
        print("fault %s %-18s %-28s %s (%s)" % (row["id"], row["operator"], row["file"], verdict, log_path))
    print("%d passed, %d failed" % (caught, len(missed)))
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--constraints", type=int, default=1)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--ids", default="")
    run_parser.add_argument("--work", default="")
    run_parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
