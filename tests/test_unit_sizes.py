#!/usr/bin/env python3
"""Run the merge engine budget of unit_sizes.py on typed-in synthesis figures."""

import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/unit_sizes.py"
BASE_STAT = ROOT / "tests/cases/checks/sizes_base_stat.json"
ENGINE = "\\merge_engine$hub_top.merge"
BUDGET = "Alignment and merge engine=1.10"


def row(base_luts, luts, ratio, base_rams, rams, verdict):
    return (rf"Alignment and merge engine +{base_luts} +{luts} +{re.escape(ratio)} +{base_rams} +{rams} "
            rf"+{re.escape(verdict)}\n")


# The figures are those of release 1.3 and release 2.2. The base engine is
# 10,400 LUT4, 200 CCU2C and 171 distributed RAM blocks, 11,484 LUT
# equivalents with 9 block RAMs, and the design's has 1,082 more LUT4 for
# 12,566. Each case sets the LUT4 and block RAMs of the design's engine, or
# of the base's, and the budgets. 12,632 LUT equivalents are 1.09996 times
# the base and 12,633 are 1.10005.
CASES = [
    ("within the tenth", {"LUT4": 11482}, None, [BUDGET], 0, row(11484, 12566, "1.0942", 9, 9, "1.10 met")),
    ("limit below the ratio", {"LUT4": 11482}, None, ["Alignment and merge engine=1.09"], 1,
     row(11484, 12566, "1.0942", 9, 9, "1.09 MISSED")),
    ("just inside", {"LUT4": 11548}, None, [BUDGET], 0, row(11484, 12632, "1.1000", 9, 9, "1.10 met")),
    ("just over", {"LUT4": 11549}, None, [BUDGET], 1, row(11484, 12633, "1.1001", 9, 9, "1.10 MISSED")),
    ("block RAM added", {"LUT4": 11482, "DP16KD": 10}, None, [BUDGET], 1,
     row(11484, 12566, "1.0942", 9, 10, "1.10 MISSED")),
    ("base figure too small", {"LUT4": 11482}, {"LUT4": 9916}, [BUDGET], 1,
     row(11000, 12566, "1.1424", 9, 9, "1.10 MISSED")),
    ("unknown unit", {"LUT4": 11482}, None, ["Merge engine=1.10"], 1, re.escape("no unit named Merge engine")),
    ("unreadable limit", {"LUT4": 11482}, None, ["Alignment and merge engine=a tenth"], 1,
     re.escape("cannot read the budget")),
    ("engine missing from the design", None, None, [BUDGET], 1, re.escape("is not built in both designs")),
]


def write_stat(path, engine_cells):
    stat = json.loads(BASE_STAT.read_text())
    if engine_cells is None:
        del stat["modules"][ENGINE]
        del stat["modules"]["\\hub_top"]["num_cells_by_type"]["merge_engine$hub_top.merge"]
    else:
        stat["modules"][ENGINE]["num_cells_by_type"].update(engine_cells)
    path.write_text(json.dumps(stat))


def run(options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--filelist", "/dev/null"] + options,
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        work = Path(work)
        for name, design_cells, base_cells, budgets, code, text in CASES:
            design, base = work / "design.json", work / "base.json"
            write_stat(design, design_cells)
            if base_cells is None:
                base.write_text(BASE_STAT.read_text())
            else:
                write_stat(base, base_cells)
            options = ["--out", str(work / "out"), "--stat", str(design), "--base-stat", str(base)]
            for budget in budgets:
                options += ["--budget", budget]
            status, report = run(options)
            if status == code and re.search(text, report):
                print(f"pass {name}: exit {status}")
            else:
                failures += 1
                print(f"FAIL {name}: exit {status}, expected {code} with /{text}/")
                print(report)

        # A budget with no base, and a base figure that cannot be read
        checks = [
            ("budget without a base", ["--stat", str(BASE_STAT), "--budget", BUDGET], "--budget needs a base design"),
            ("base stat missing", ["--stat", str(BASE_STAT), "--base-stat", str(work / "absent.json"),
                                   "--budget", BUDGET], "cannot read"),
        ]
        for name, options, text in checks:
            status, report = run(["--out", str(work / "out")] + options)
            if status == 1 and text in report:
                print(f"pass {name}: exit {status}")
            else:
                failures += 1
                print(f"FAIL {name}: exit {status}, expected 1 with '{text}'")
                print(report)
    print("PASS test_unit_sizes" if not failures else f"FAIL test_unit_sizes: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
