#!/usr/bin/env python3
"""Run check_synchronizers.py on small designs written here, good and bad."""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/check_synchronizers.py"
DESIGNS = ROOT / "tests/cases/checks/synchronizers.sv"
INPUTS = ROOT / "tests/cases/checks/synchronizer_inputs.csv"

# name, top, listed inputs (None for the file above), flattened netlist to
# read instead, expected exit code and text the report must contain
EXPECTED = [
    ("good", "synchronizers_good", None, None, 0, "4 first stages examined, 4 pass, 0 fail"),
    ("decode into a synchronizer", "synchronizers_decode", None, None, 1,
     "FAIL  request_sync[0] on clk_b <- logic ($eq at"),
    ("no synchronizer", "synchronizers_none", None, None, 1, "FAIL, no synchronizer found"),
    ("status pin not listed", "synchronizers_good", "stage,source,reason\n", None, 1,
     "FAIL  lock_sync[0] on clk_b <- input lock_pin, not listed"),
    ("listed input that matches nothing", "synchronizers_good",
     INPUTS.read_text() + "^other_sync\\[0\\]$,^other_pin$,Status pin with no clock\n", None, 1,
     "listed input ^other_sync\\[0\\]$ <- ^other_pin$ matches no first stage"),
    ("listed input without a reason", "synchronizers_good",
     "stage,source,reason\n^lock_sync\\[0\\]$,^lock_pin$,\n", None, 2, "needs one reason"),
    ("netlist cut short", "synchronizers_good", None, '{"modules": {"synchronizers_good": {"cells"', 2,
     "cannot read flattened netlist"),
    ("RTL that does not parse", "synchronizers_missing", None, None, 2, "yosys failed"),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for name, top, inputs, netlist, code, text in EXPECTED:
            case = Path(work) / name.replace(" ", "_")
            case.mkdir()
            listed = INPUTS
            if inputs is not None:
                listed = case / "inputs.csv"
                listed.write_text(inputs)
            command = [sys.executable, str(SCRIPT), "--top", top, "--inputs", str(listed)]
            if netlist is not None:
                (case / "flat.json").write_text(netlist)
                command += ["--netlist", str(case / "flat.json")]
            else:
                command += ["--work", str(case), str(DESIGNS)]
            result = subprocess.run(command, capture_output=True, text=True, timeout=300)
            report = result.stdout + result.stderr
            if result.returncode == code and text in report:
                print(f"pass {name}: exit {code}")
            else:
                failures += 1
                print(f"FAIL {name}: exit {result.returncode}, expected {code} with '{text}'")
                print(report)
    print("PASS test_check_synchronizers" if not failures else f"FAIL test_check_synchronizers: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
