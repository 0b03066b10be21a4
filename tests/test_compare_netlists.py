#!/usr/bin/env python3
"""Run compare_netlists.py on small netlists that differ in a path, a setting or an order."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/compare_netlists.py"
CASES = ROOT / "tests/cases/checks"

# name, second netlist, exit code, text the report must contain
EXPECTED = [
    ("same file", "netlist_first.json", 0, "compare_netlists: PASS"),
    ("source elsewhere", "netlist_moved.json", 0, "compare_netlists: PASS"),
    ("flop reset value", "netlist_changed.json", 1,
     "/modules/top/cells/out_TRELLIS_FF_Q/parameters/REGSET: \"RESET\" against \"SET\""),
    ("cells in another order", "netlist_reordered.json", 1, "same entries in another order"),
    ("missing netlist", "netlist_absent.json", 2, "cannot read"),
]


def main():
    failures = 0
    for name, second, code, text in EXPECTED:
        result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "netlist_first.json"),
                                 str(CASES / second)], capture_output=True, text=True, timeout=60)
        report = result.stdout + result.stderr
        if result.returncode == code and text in report:
            print(f"pass {name}: exit {code}")
        else:
            failures += 1
            print(f"FAIL {name}: exit {result.returncode}, expected {code} with '{text}'")
            print(report)
    print("PASS test_compare_netlists" if not failures else f"FAIL test_compare_netlists: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
