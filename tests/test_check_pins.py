#!/usr/bin/env python3
"""Run check_pins.py on the planted bad constraint files and expect each to fail."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/check_pins.py"
CASES = ROOT / "tests/cases"

# case file, expected exit code, text the report must contain
EXPECTED = [
    ("bad_pins_swapped_pair.lpf", 1, "crate_txd[0]: LVDS output on PIO B"),
    ("bad_pins_output_on_c.lpf", 1, "crate_fclk[4]: LVDS output on PIO C"),
    ("bad_pins_split_link.lpf", 1, "crate 6: pairs split across banks"),
    ("bad_pins_missing_port.lpf", 1, "up_prxd: needs exactly one LOCATE, found 0"),
    ("bad_pins_shared_ball.lpf", 1, "ball K7 already used"),
    ("no_such_file.lpf", 2, "cannot read"),
]


def run(lpf, *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), "--lpf", str(lpf), *extra],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0

    code, report = run(ROOT / "constraints/hub.lpf")
    if code != 0:
        print(f"FAIL constraints/hub.lpf: expected a pass, got exit {code}\n{report}")
        failures += 1
    else:
        print("ok   constraints/hub.lpf passes")

    planted = sorted(p.name for p in CASES.glob("bad_pins_*.lpf"))
    listed = sorted(name for name, _, _ in EXPECTED if name.startswith("bad_pins_"))
    if planted != listed:
        print(f"FAIL case list differs from tests/cases: {planted} against {listed}")
        failures += 1

    for name, expected_code, text in EXPECTED:
        code, report = run(CASES / name, "--no-doc")
        if code != expected_code or text not in report:
            print(f"FAIL {name}: expected exit {expected_code} with '{text}', "
                  f"got exit {code}\n{report}")
            failures += 1
        else:
            print(f"ok   {name} rejected: {text}")

    if failures:
        print(f"{failures} pin check test(s) failed")
        return 1
    print(f"all {len(EXPECTED) + 1} pin check tests passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
