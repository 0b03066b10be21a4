#!/usr/bin/env python3
"""Check nextpnr's routed timing: every clock at its target, no hold violation."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

FMAX = re.compile(r"(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                  r"\((PASS|FAIL) at ([\d.]+) MHz\)")
PAIR = re.compile(r"(?:Info|Warning|ERROR): Max frequency for\s+(\S+) -> (\S+): ([\d.]+) MHz "
                  r"\((PASS|FAIL) at ([\d.]+) MHz\)")
DERIVED = re.compile(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)")
CONSTRAINED = re.compile(r"constraining clock net '([^']+)' to ([\d.]+) MHz")
HOLD = re.compile(r"Hold/min time violation|(\d+) Hold/min time violations")
NO_PATHS = re.compile(r"Clock '([^']+)' has no interior paths")
GLOBAL = re.compile(r"promoting clock net (\S+) to global network")
UNMATCHED = re.compile(r"net '([^']+)' does not exist in design, ignoring clock constraint")
ROUTED = re.compile(r"Info: Routing complete\.|Info: Router2 time")


DEFAULT_TARGET = 12.0


class InputError(Exception):
    pass


def clock_name(net):
    return net.replace("$glbnet$", "")


def load_hold_results(paths):
    """check_hold.py verdicts keyed by the run directory of the SDF they checked."""
    results = {}
    for path in paths:
        try:
            record = json.loads(path.read_text())
            sdf = Path(record["sdf"])
            verdict = record["verdict"]
        except (OSError, ValueError, KeyError, TypeError) as err:
            raise InputError(f"cannot read hold result {path}: {err}") from err
        if verdict not in ("PASS", "FAIL", "ERROR"):
            raise InputError(f"hold result {path}: unknown verdict '{verdict}'")
        record["file"] = path
        results[sdf.parent.resolve()] = record
    return results


def hold_verdict(routed, record):
    """Notes and faults on hold for one run."""
    lines = HOLD.findall(routed)
    if lines:
        return ([f"nextpnr reports hold violations ({len(lines)} lines)"],
                [f"hold violations reported after routing ({len(lines)} lines)"])
    # nextpnr-ecp5 prints nothing on hold, so a clean log proves nothing.
    notes = ["nextpnr did not analyse hold (its log holds no hold report)"]
    if record is None:
        return notes, ["hold not checked: no check_hold.py result for this run"]
    sdf = Path(record["sdf"])
    try:
        stat = sdf.stat()
    except OSError as err:
        return notes, [f"hold result {record['file']}: {err}"]
    if (stat.st_size, stat.st_mtime_ns) != (record.get("sdf_size"), record.get("sdf_mtime_ns")):
        return notes, [f"hold result {record['file']} was made from another version of {sdf}"]
    if record["verdict"] == "ERROR":
        notes.append(f"check_hold.py on {os.path.relpath(sdf)}: ERROR, {record.get('message')}")
    else:
        worst = record.get("worst_slack_ns")
        worst = f"{worst:.3f} ns" if isinstance(worst, (int, float)) else "none"
        skew = record.get("clock_skew_ns")
        skew = f"{skew:.3f} ns" if isinstance(skew, (int, float)) else "no"
        notes.append(f"check_hold.py on {os.path.relpath(sdf)}: {record['verdict']}, "
                     f"{record.get('checked')} endpoints, {record.get('violations')} violations, "
                     f"worst slack {worst} with {skew} of assumed clock skew")
    # A result from before the skew was taken off would pass on the SDF's
    # zero-delay global network alone.
    if record["verdict"] != "ERROR" and not isinstance(record.get("clock_skew_ns"), (int, float)):
        return notes, [f"hold result {record['file']} gives no assumed clock skew"]
    if record["verdict"] != "PASS":
        return notes, [f"hold check {record['verdict']} ({record['file']})"]
    return notes, []


def analyse(run_dir, expected, hold_record=None):
    log_path, report_path = run_dir / "nextpnr.log", run_dir / "report.json"
    try:
        log = log_path.read_text()
    except OSError as err:
        raise InputError(f"cannot read the nextpnr log: {err}") from err
    try:
        report = json.loads(report_path.read_text())
        fmax = report["fmax"]
        status = int((run_dir / "nextpnr.status").read_text())
    except (OSError, ValueError, KeyError) as err:
        errors = re.findall(r"^ERROR: .*", log, flags=re.M)
        detail = f" ({errors[-1]})" if errors else ""
        raise InputError(f"cannot read the nextpnr results in {run_dir}: {err}{detail}") from err

    marks = [m.end() for m in ROUTED.finditer(log)]
    if not marks:
        raise InputError(f"{log_path}: no routing section, so no routed timing to check")
    routed = log[marks[-1]:]
    clocks = {clock_name(m.group(1)): (float(m.group(2)), m.group(3), float(m.group(4)))
              for m in FMAX.finditer(routed)}
    pairs = [(m.group(1), m.group(2), float(m.group(3)), m.group(4), float(m.group(5)))
             for m in PAIR.finditer(routed)]
    if not clocks:
        raise InputError(f"{log_path}: no 'Max frequency' lines after routing")

    faults = []
    if status != 0:
        faults.append(f"nextpnr exited with status {status}")
    rows = []
    for net, values in sorted(fmax.items()):
        name = clock_name(net)
        achieved, target = float(values["achieved"]), float(values["constraint"])
        slack = 1000.0 / target - 1000.0 / achieved
        logged = clocks.get(name)
        if logged is None:
            faults.append(f"{name}: in the report but not in the routed log")
        elif abs(logged[0] - achieved) > 0.05:
            faults.append(f"{name}: log gives {logged[0]:.2f} MHz, report {achieved:.2f} MHz")
        verdict = "PASS" if achieved >= target else "FAIL"
        if target == DEFAULT_TARGET:
            # nextpnr times a net without a constraint against its default,
            # as a placed design read back without its constraints is
            faults.append(f"{name}: timed against nextpnr's default {DEFAULT_TARGET:.0f} MHz, "
                          "so it had no constraint")
            verdict = "FAIL"
        elif verdict == "FAIL":
            faults.append(f"{name}: {achieved:.2f} MHz, below its target {target:.2f} MHz")
        rows.append((name, achieved, target, slack, verdict))
    for name in clocks:
        if name not in {clock_name(n) for n in fmax}:
            faults.append(f"{name}: in the routed log but not in the report")
    for source, sink, achieved, verdict, target in pairs:
        if verdict != "PASS":
            faults.append(f"{source} -> {sink}: {achieved:.2f} MHz, below {target:.2f} MHz")

    hold_notes, hold_faults = hold_verdict(routed, hold_record)
    faults.extend(hold_faults)

    for pattern in expected:
        if not any(re.search(pattern, name) for name, *_ in rows):
            faults.append(f"no timed clock matches '{pattern}'")

    derived = [(m.group(2), float(m.group(1))) for m in DERIVED.finditer(log)]
    constrained = [(m.group(1), float(m.group(2))) for m in CONSTRAINED.finditer(log)]

    # A clock with neither a constraint nor a derived one is timed against
    # nextpnr's default target, so it would pass unnoticed.
    known = {re.sub(r"\$TRELLIS_IO_IN$", "", net) for net, _ in derived + constrained}
    for net in UNMATCHED.findall(log):
        faults.append(f"{net}: clock constraint matches no net")
    for net in GLOBAL.findall(log):
        if re.sub(r"\$TRELLIS_IO_IN$", "", net) not in known:
            faults.append(f"{net}: global clock without a frequency constraint")
    idle = sorted(set(NO_PATHS.findall(routed)))
    return {"rows": rows, "pairs": pairs, "faults": faults, "derived": derived,
            "constrained": constrained, "idle": idle, "hold": hold_notes}


def print_run(label, result):
    print(f"{label}:")
    for net, mhz in result["constrained"]:
        print(f"  constrained clock  {net} {mhz:.2f} MHz")
    for net, mhz in result["derived"]:
        print(f"  derived clock      {net} {mhz:.2f} MHz")
    for net in result["idle"]:
        print(f"  no interior paths  {net}")
    print(f"  {'clock':<40} {'Fmax MHz':>9} {'target':>8} {'slack ns':>9}")
    for name, achieved, target, slack, verdict in result["rows"]:
        print(f"  {name:<40} {achieved:>9.2f} {target:>8.2f} {slack:>9.3f} {verdict}")
    for source, sink, achieved, verdict, target in result["pairs"]:
        print(f"  {source} -> {sink}: {achieved:.2f} MHz at {target:.2f} MHz {verdict}")
    for note in result["hold"]:
        print(f"  hold: {note}")
    for fault in result["faults"]:
        print(f"  FAIL: {fault}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path,
                        help="nextpnr run directories (nextpnr.log, report.json); "
                             "the first is the committed seed")
    parser.add_argument("--expect", action="append", default=[],
                        help="regular expression of a clock that must be timed")
    parser.add_argument("--seeds", action="store_true",
                        help="pass when the first run and at least one other run pass")
    parser.add_argument("--hold", action="append", default=[], type=Path,
                        help="check_hold.py result (--result) for one of the runs")
    args = parser.parse_args()

    try:
        hold = load_hold_results(args.hold)
    except InputError as err:
        print(f"ERROR: {err}\ncheck_timing: FAIL")
        return 1
    runs = {run.resolve() for run in args.runs}
    for directory, record in hold.items():
        if directory not in runs:
            print(f"ERROR: hold result {record['file']} checked {record['sdf']}, "
                  f"which is in none of the runs\ncheck_timing: FAIL")
            return 1

    passed = []
    for run in args.runs:
        try:
            result = analyse(run, args.expect, hold.get(run.resolve()))
        except InputError as err:
            print(f"{run}:\n  ERROR: {err}")
            passed.append(False)
            continue
        print_run(str(run), result)
        passed.append(not result["faults"])

    if args.seeds:
        ok = passed[0] and any(passed[1:])
        print("seed summary: " + ", ".join(f"{run.name} {'PASS' if p else 'FAIL'}"
                                             for run, p in zip(args.runs, passed)))
    else:
        ok = all(passed)
    print(f"check_timing: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
