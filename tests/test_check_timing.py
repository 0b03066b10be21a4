#!/usr/bin/env python3
"""Run check_timing.py on small hand-written routed results, good and bad."""

import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/check_timing.py"


def make_run(folder, link_target, link_fmax, skew=0.3):
    """One run folder as nextpnr and check_hold.py leave it."""
    folder.mkdir(parents=True)
    log = [
        "Info: constraining clock net '$glbnet$clk_link' to 125.00 MHz",
        "Info: constraining clock net '$glbnet$clk_sys' to 62.50 MHz",
        "Info: Routing complete.",
        f"Info: Max frequency for clock '$glbnet$clk_sys': 80.00 MHz (PASS at 62.50 MHz)",
        f"Info: Max frequency for clock '$glbnet$clk_link': {link_fmax:.2f} MHz "
        f"({'PASS' if link_fmax >= link_target else 'FAIL'} at {link_target:.2f} MHz)",
    ]
    (folder / "nextpnr.log").write_text("\n".join(log) + "\n")
    (folder / "nextpnr.status").write_text("0\n")
    report = {"fmax": {"$glbnet$clk_sys": {"achieved": 80.0, "constraint": 62.5},
                       "$glbnet$clk_link": {"achieved": link_fmax, "constraint": link_target}}}
    (folder / "report.json").write_text(json.dumps(report))
    sdf = folder / "hub_top.sdf"
    sdf.write_text("(DELAYFILE)\n")
    stat = sdf.stat()
    hold = {"sdf": str(sdf), "verdict": "PASS", "checked": 10, "violations": 0,
            "worst_slack_ns": 0.3, "sdf_size": stat.st_size, "sdf_mtime_ns": stat.st_mtime_ns}
    if skew is not None:
        hold["clock_skew_ns"] = skew
    (folder / "hold.json").write_text(json.dumps(hold))


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder), "--expect", "^clk_link$",
                             "--expect", "^clk_sys$", "--hold", str(folder / "hold.json")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []
    with tempfile.TemporaryDirectory() as work:
        work = Path(work)
        cases = [
            ("met", 125.0, 130.0, 0, "worst slack 0.300 ns with 0.300 ns of assumed clock skew"),
            ("short", 125.0, 104.0, 1, "clk_link: 104.00 MHz, below its target 125.00 MHz"),
            # a placed design routed again without its constraints
            ("default target", 12.0, 104.0, 1, "timed against nextpnr's default 12 MHz"),
            ("hold without skew", 125.0, 130.0, 1, "gives no assumed clock skew", None),
        ]
        for name, target, fmax, want_status, want_text, *skew in cases:
            folder = work / name.replace(" ", "_")
            make_run(folder, target, fmax, *skew)
            status, output = run(folder)
            if status != want_status or (want_text and want_text not in output):
                failures.append(f"{name}: exit {status}, wanted {want_status}"
                                f"{', and the text ' + repr(want_text) if want_text else ''}\n"
                                f"{output}")
            else:
                print(f"test_check_timing: {name}: exit {status} as expected")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"test_check_timing: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
