#!/usr/bin/env python3
"""Run check_hold.py on a two-flop routed design whose hold slack the assumed skew removes."""

import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/check_hold.py"
SDF = ROOT / "tests/cases/checks/hold_skew.sdf"
CLOCKS = ROOT / "tests/cases/checks/hold_skew_clocks.json"

# The one path arrives 0.379 ns after the edge against a 0.231 ns hold, so
# it passes by 0.148 ns on the SDF alone and fails by 0.152 ns once the
# default skew is taken off.
CASES = [
    ("no skew", ["--clock-skew", "0"], 0, "PASS", 0.148),
    ("default skew", [], 1, "FAIL", -0.152),
    ("skew of 0.1 ns", ["--clock-skew", "0.1"], 0, "PASS", 0.048),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for name, options, code, verdict, slack in CASES:
            result_path = Path(work) / "result.json"
            result = subprocess.run([sys.executable, str(SCRIPT), "--sdf", str(SDF),
                                     "--clocks", str(CLOCKS), "--result", str(result_path),
                                     *options], capture_output=True, text=True, timeout=60)
            try:
                record = json.loads(result_path.read_text())
            except (OSError, ValueError) as err:
                record = {"error": str(err)}
            worst = record.get("worst_slack_ns")
            if (result.returncode == code and record.get("verdict") == verdict
                    and isinstance(worst, float) and abs(worst - slack) < 0.0005
                    and isinstance(record.get("clock_skew_ns"), float)):
                print(f"pass {name}: {verdict}, worst slack {worst:.3f} ns")
            else:
                failures += 1
                print(f"FAIL {name}: exit {result.returncode}, record {record}, expected exit "
                      f"{code}, {verdict} and {slack:.3f} ns")
                print(result.stdout + result.stderr)
    print("PASS test_check_hold" if not failures else f"FAIL test_check_hold: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
