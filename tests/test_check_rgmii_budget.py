#!/usr/bin/env python3
"""Run check_rgmii_budget.py on a small routed RGMII port against copies of the specification."""

import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/check_rgmii_budget.py"
SPEC = ROOT / "doc/specification.rst"

RECEIVE = ["rgmii_rx_ctl"] + [f"rgmii_rxd[{i}]" for i in range(4)]
TRANSMIT = ["rgmii_txc", "rgmii_tx_ctl"] + [f"rgmii_txd[{i}]" for i in range(4)]
HIDDEN = re.compile(r"(     - ``rxc_hidden_insertion``\n     - )([^\n]*)\n")


def escape(name):
    return name.replace("$", "\\$").replace("[", "\\[").replace("]", "\\]")


def design(folder, taps=0, pad_route=50):
    """SDF and routed netlist of the ten RGMII pins as nextpnr writes them for bank 0."""
    wires = [f"(INTERCONNECT rgmii_rxc\\$tr_io/O \\$gbuf\\$rgmii_rxc/CLKI (250:250:250))"]
    cells = {}
    for pin in RECEIVE:
        wires.append(f"(INTERCONNECT \\$gbuf\\$rgmii_rxc/CLKO {escape(pin)}\\$tr_io\\$IOL/CLK (0:0:0))")
        wires.append(f"(INTERCONNECT {escape(pin)}\\$tr_io/O {escape(pin)}\\$tr_io\\$IOL/PADDI "
                     f"({pad_route}:{pad_route}:{pad_route}))")
        cells[f"{pin}$tr_io$IOL"] = {"type": "SIOLOGIC",
                                     "connections": {"CLK": [2], "INDD": [4] if taps else []},
                                     "parameters": {"DELAY.DEL_VALUE": format(taps, "07b")},
                                     "port_directions": {"CLK": "input", "INDD": "output"}}
    for pin in TRANSMIT:
        wires.append(f"(INTERCONNECT \\$gbuf\\$clk_link/CLKO {escape(pin)}\\$tr_io\\$IOL/CLK (0:0:0))")
        wires.append(f"(INTERCONNECT {escape(pin)}\\$tr_io\\$IOL/IOLDO {escape(pin)}\\$tr_io/IOLDO "
                     f"(100:100:100))")
        cells[f"{pin}$tr_io$IOL"] = {"type": "SIOLOGIC", "connections": {"CLK": [3]},
                                     "parameters": {"DELAY.DEL_VALUE": "0000000"},
                                     "port_directions": {"CLK": "input"}}
    text = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (DIVIDER /)',
            '  (TIMESCALE 1ps)', '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )',
            '    (DELAY', '      (ABSOLUTE']
    text += [f"        {wire}" for wire in wires] + ['      )', '    )', '  )']
    for buffer in ("rgmii_rxc", "clk_link"):
        text += ['  (CELL', '    (CELLTYPE "DCCA")', f'    (INSTANCE \\$gbuf\\${buffer})',
                 '    (DELAY', '      (ABSOLUTE', '        (IOPATH CLKI CLKO (0:0:0))', '      )',
                 '    )', '  )']
    text.append(")")
    (folder / "hub_top.sdf").write_text("\n".join(text) + "\n")
    netnames = {"$glbnet$rgmii_rxc$TRELLIS_IO_IN": {"bits": [2]}, "$glbnet$clk_link": {"bits": [3]}}
    routed = {"modules": {"top": {"cells": cells, "netnames": netnames}}}
    (folder / "routed.json").write_text(json.dumps(routed))


# name, change to the specification, design settings, exit code, text the report must contain
CASES = [
    ("insertion not known", None, {}, 1, "UNDECIDED: receive hold margin is 0.500 ns less"),
    ("insertion 0.2 ns", ("not known", "200 ps"), {}, 0, "worst hold margin 0.300 ns"),
    ("insertion 1.0 ns", ("not known", "1.0 ns"), {}, 1, "FAIL: receive hold margin -0.500 ns"),
    # 48 taps of 25 ps put the data 1.2 ns late, as late as the clock
    ("insertion 1.0 ns, 48 taps", ("not known", "1.0 ns"), {"taps": 48}, 0,
     "worst setup margin 0.700 ns, worst hold margin 0.700 ns"),
    ("no MDIO section", ("MDIO\n~~~~\n", "Management\n~~~~~~~~~~\n"), {}, 2,
     "no 'MDIO' section under I/O timing budgets"),
    ("no transmit skew row", ("``tx_hidden_skew``", "``tx_skew``"), {}, 2,
     "section 'RGMII transmit' gives no row for ``tx_hidden_skew``"),
    ("no routed netlist", None, {"routed": False}, 2, "cannot read routed netlist"),
]


def main():
    failures = 0
    text = SPEC.read_text()
    if not HIDDEN.search(text):
        print(f"FAIL test_check_rgmii_budget: {SPEC} has no row for the hidden RXC insertion")
        return 1
    text = HIDDEN.sub(r"\1not known\n", text)
    with tempfile.TemporaryDirectory() as work:
        folder = Path(work)
        for name, change, settings, code, expected in CASES:
            spec = folder / "specification.rst"
            if change is None:
                spec.write_text(text)
            elif change[0] == "not known":
                spec.write_text(HIDDEN.sub(rf"\g<1>{change[1]}\n", text))
            else:
                spec.write_text(text.replace(change[0], change[1]))
            design(folder, settings.get("taps", 0))
            if not settings.get("routed", True):
                (folder / "routed.json").unlink()
            result = subprocess.run([sys.executable, str(SCRIPT), "--sdf", str(folder / "hub_top.sdf"),
                                     "--routed", str(folder / "routed.json"), "--spec", str(spec)],
                                    capture_output=True, text=True, timeout=60)
            report = result.stdout + result.stderr
            if result.returncode == code and expected in report:
                print(f"pass {name}: exit {code}")
            else:
                failures += 1
                print(f"FAIL {name}: exit {result.returncode}, expected {code} with '{expected}'")
                print(report)
    print("PASS test_check_rgmii_budget" if not failures else
          f"FAIL test_check_rgmii_budget: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
