#!/usr/bin/env python3
"""Run check_rgmii_budget.py on a small routed RGMII port against copies of the specification."""

import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/check_rgmii_budget.py"
SPEC = ROOT / "doc/specification.rst"

RECEIVE = ["rgmii_rx_ctl"] + [f"rgmii_rxd[{i}]" for i in range(4)]
TRANSMIT = ["rgmii_txc", "rgmii_tx_ctl"] + [f"rgmii_txd[{i}]" for i in range(4)]
ROW = "     - ``{}``\n     - "


def escape(name):
    return name.replace("$", "\\$").replace("[", "\\[").replace("]", "\\]")


def design(folder, taps=39, delay=True, rxc_site=(65, "A"), buffered=True, pad_route=50):
    """SDF, routed netlist and I/O database of the RGMII pins as nextpnr writes them for bank 0."""
    wires = [f"(INTERCONNECT rgmii_rxc\\$tr_io/O \\$gbuf\\$rgmii_rxc/CLKI (250:250:250))"]
    cells = {"rgmii_rxc$tr_io": {"type": "TRELLIS_IO", "connections": {},
                                 "attributes": {"LOC": "C17",
                                                "NEXTPNR_BEL": f"X{rxc_site[0]}/Y0/PIO{rxc_site[1]}"},
                                 "parameters": {}, "port_directions": {}}}
    for pin in RECEIVE:
        clock = "\\$gbuf\\$rgmii_rxc/CLKO" if buffered else "rgmii_rxc\\$tr_io/O"
        wires.append(f"(INTERCONNECT {clock} {escape(pin)}\\$tr_io\\$IOL/CLK (0:0:0))")
        wires.append(f"(INTERCONNECT {escape(pin)}\\$tr_io/O {escape(pin)}\\$tr_io\\$IOL/PADDI "
                     f"({pad_route}:{pad_route}:{pad_route}))")
        cells[f"{pin}$tr_io$IOL"] = {"type": "SIOLOGIC",
                                     "connections": {"CLK": [2], "INDD": [4] if delay else []},
                                     "parameters": {"DELAY.DEL_VALUE": format(taps, "032b")},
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
    # C17 and D16 of the 85k part in the CABGA756 package
    sites = [{"bank": 0, "col": 65, "pio": "A", "row": 0, "function": "PCLKT0_0"},
             {"bank": 0, "col": 58, "pio": "A", "row": 0}]
    (folder / "iodb.json").write_text(json.dumps({"packages": {}, "pio_metadata": sites}))


def replace_row(text, symbol, value):
    """The specification with one figure of a budget table replaced."""
    start = text.index(ROW.format(symbol)) + len(ROW.format(symbol))
    end = text.index("\n", start)
    return text[:start] + value + text[end:]


# name, change to the specification, design settings, exit code, text the report must contain
CASES = [
    ("centred inputs", None, {}, 0, "worst setup margin 0.580 ns, worst hold margin 0.580 ns"),
    ("no delay cell", None, {"delay": False, "taps": 0}, 1,
     "FAIL: rgmii_rx_ctl has no input delay cell"),
    # DEL_VALUE 0 on a DELAYG overrides the mode's preset in nextpnr
    ("delay with a user tap count", None, {"taps": 0}, 1,
     "FAIL: rgmii_rx_ctl has 0 delay taps, not the SCLK_CENTERED preset of 39"),
    ("RXC on a general pin", None, {"rxc_site": (58, "A")}, 1,
     "FAIL: the RXC pad C17 is not a PCLK true input (none)"),
    ("RXC through general routing", None, {"buffered": False}, 1,
     "FAIL: rgmii_rx_ctl is clocked from rgmii_rxc$tr_io/O through no DCCA"),
    ("board skew over the allowance", ("rx_board_skew", "0.7 ns"), {}, 1,
     "FAIL: receive setup margin -0.020 ns"),
    ("hold figure not known", ("centered_hold", "not known"), {}, 2,
     "``centered_hold`` is not known, but the budget needs it"),
    ("setup figure left out", ("rx_phy_setup", ""), {}, 2,
     "``rx_phy_setup`` has '', not a figure in ns or ps"),
    ("tap count in ns", ("centered_taps", "1.0 ns"), {}, 2,
     "``centered_taps`` has '1.0 ns', not a count of taps"),
    ("no hold row", ("``centered_hold``", "``centre_hold``"), {}, 2,
     "section 'RGMII receive' gives no row for ``centered_hold``"),
    ("no receive section", ("RGMII receive\n~~~~~~~~~~~~~\n", "Ethernet receive\n~~~~~~~~~~~~~~~~\n"),
     {}, 2, "no 'RGMII receive' section under I/O timing budgets"),
    ("no MDIO section", ("MDIO\n~~~~\n", "Management\n~~~~~~~~~~\n"), {}, 2,
     "no 'MDIO' section under I/O timing budgets"),
    ("no transmit skew row", ("``tx_hidden_skew``", "``tx_skew``"), {}, 2,
     "section 'RGMII transmit' gives no row for ``tx_hidden_skew``"),
    ("no routed netlist", None, {"routed": False}, 2, "cannot read routed netlist"),
]


def main():
    failures = 0
    text = SPEC.read_text()
    with tempfile.TemporaryDirectory() as work:
        folder = Path(work)
        for name, change, settings, code, expected in CASES:
            spec = folder / "specification.rst"
            if change is None:
                spec.write_text(text)
            elif change[0].startswith("``") or "\n" in change[0]:
                if change[0] not in text:
                    failures += 1
                    print(f"FAIL {name}: {SPEC} has no '{change[0]}' to change")
                    continue
                spec.write_text(text.replace(change[0], change[1]))
            else:
                spec.write_text(replace_row(text, *change))
            design(folder, **{key: value for key, value in settings.items() if key != "routed"})
            if not settings.get("routed", True):
                (folder / "routed.json").unlink()
            result = subprocess.run([sys.executable, str(SCRIPT), "--sdf", str(folder / "hub_top.sdf"),
                                     "--routed", str(folder / "routed.json"), "--spec", str(spec),
                                     "--iodb", str(folder / "iodb.json")],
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
