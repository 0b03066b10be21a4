#!/usr/bin/env python3
"""Run check_crossings.py on small routed designs written here, good and bad."""

import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/check_crossings.py"
CLASSES = ROOT / "tests/cases/crossing_classes_small.csv"
NAMES = ROOT / "constraints/clock_names.csv"

CLOCK = {"clk_link": "$gbuf$clk_link", "clk_sys": "$gbuf$clk_sys"}


def sdf(routes, cut=False):
    """routes: (launch cell, launch clock, capture cell, capture clock, route ps)"""
    cells = {}
    wires = []
    for launch, launch_clock, capture, capture_clock, route in routes:
        cells[launch] = launch_clock
        cells[capture] = capture_clock
        wires.append(f"        (INTERCONNECT {launch}/Q {capture}/M ({route}:{route}:{route}))")
    for cell, clock in cells.items():
        wires.append(f"        (INTERCONNECT \\{CLOCK[clock].replace('$', chr(92) + '$')}/CLKO {cell}/CLK (0:0:0))")
    text = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
            '  (PROGRAM "nextpnr")', '  (DIVIDER /)', '  (TIMESCALE 1ps)',
            '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
    text += wires + ['      )', '    )', '  )']
    for cell in cells:
        text += ['  (CELL', '    (CELLTYPE "TRELLIS_FF")', f'    (INSTANCE {cell})', '    (DELAY',
                 '      (ABSOLUTE', '        (IOPATH CLK Q (300:330:400))', '      )', '    )',
                 '    (TIMINGCHECK', '      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (0:0:0))',
                 '    )', '  )']
    if not cut:
        text.append(')')
    clocks = {cell: {"pins": {"CLK": f"$glbnet${clock}"}, "type": "TRELLIS_FF"} for cell, clock in cells.items()}
    return "\n".join(text) + "\n", clocks


GOOD = [
    ("clocks.sys_toggle_TRELLIS_FF_Q", "clk_sys", "clocks.sys_sample_TRELLIS_FF_Q", "clk_link", 1200),
    ("a.crossing.stage_data_TRELLIS_FF_Q", "clk_link", "a.crossing.data_sys_TRELLIS_FF_Q", "clk_sys", 9000),
    ("registers.trig_time_TRELLIS_FF_Q", "clk_sys", "b.crossing.data_link_TRELLIS_FF_Q", "clk_link", 6000),
    ("x.flag_TRELLIS_FF_Q", "clk_link", "x.flag_meta_TRELLIS_FF_Q", "clk_sys", 2000),
]


def replace(index, route=None, capture=None):
    rows = [list(r) for r in GOOD]
    if route is not None:
        rows[index][4] = route
    if capture is not None:
        rows[index][2] = capture
    return [tuple(r) for r in rows]


# name, routes, cut short, expected exit code, text the report must contain
EXPECTED = [
    ("good", GOOD, False, 0, "check_crossings: PASS"),
    ("detector late", replace(0, route=3500), False, 1, "tick parity detector (detector, 4.0 ns): FAIL"),
    ("window late", replace(1, route=11800), False, 1, "link_to_sys stages (window, 12.0 ns): FAIL"),
    ("unclassified", replace(2, capture="b.other_TRELLIS_FF_Q"), False, 1, "unclassified crossing paths: FAIL"),
    ("synchronizer late", replace(3, route=9000), False, 1, "synchronizers (synchronizer, 8.0 ns): FAIL"),
    ("class without a path", GOOD[:3], False, 1, "synchronizers: FAIL, no path found"),
    ("cut short", GOOD, True, 2, "incomplete"),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for name, routes, cut, code, text in EXPECTED:
            body, clocks = sdf(routes, cut)
            sdf_path = Path(work) / "design.sdf"
            clocks_path = Path(work) / "clocks.json"
            sdf_path.write_text(body)
            clocks_path.write_text(json.dumps(clocks))
            result = subprocess.run([sys.executable, str(SCRIPT), "--sdf", str(sdf_path),
                                     "--clocks", str(clocks_path), "--classes", str(CLASSES),
                                     "--clock-names", str(NAMES)],
                                    capture_output=True, text=True, timeout=120)
            report = result.stdout + result.stderr
            if result.returncode == code and text in report:
                print(f"pass {name}: exit {code}")
            else:
                failures += 1
                print(f"FAIL {name}: exit {result.returncode}, expected {code} with '{text}'")
                print(report)
    print("PASS test_check_crossings" if not failures else f"FAIL test_check_crossings: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
