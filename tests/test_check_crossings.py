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
# A block RAM written on clk_sys and read on clk_link, which the SDF shows
# only as same-clock paths on either side
DUAL_CLOCK_RAM = ROOT / "tests/cases/checks/crossing_dual_clock_ram.json"
BUILD_CLASSES = ROOT / "constraints/crossings.csv"
NAMES = ROOT / "constraints/clock_names.csv"

# The phase check's and the upstream FIFO's classes come from the build's
# own table, so that the cases below test the figures that make crossings uses
BUILD_ROWS = ("divider phase check early probe", "divider phase check late probe",
              "early probe sample into clk_sys", "late probe sample into clk_sys",
              "upstream FIFO detector", "upstream FIFO write enable")

CLOCK = {"clk_link": "$gbuf$clk_link", "clk_sys": "$gbuf$clk_sys", "clk_parent": "$gbuf$clk_parent",
         "clk_probe_early": "$gbuf$clk_probe_early", "clk_probe_late": "$gbuf$clk_probe_late"}

# Cell kinds: type, clock pin, output pin and the input of its arc
KIND = {"flop": ("TRELLIS_FF", "CLK", "Q", "CLK"), "ram": ("TRELLIS_COMB", "WCK", "F", "A"),
        "gearbox": ("IOLOGIC", "CLK", None, None), "lut": ("TRELLIS_COMB", None, "F", "A")}


def escape(name):
    return name.replace("$", "\\$")


def sdf(routes, cut=False, sources=None):
    """routes: (launch cell, launch clock, capture cell, capture clock, route ps), then
    optionally the capture pin, the capture kind and the launch kind"""
    cells = {}
    inputs = {}
    wires = []
    for route in routes:
        launch, launch_clock, capture, capture_clock, delay = route[:5]
        pin, capture_kind, launch_kind = tuple(route[5:]) + ("M", "flop", "flop")[len(route) - 5:]
        cells[launch] = (launch_clock, launch_kind)
        cells.setdefault(capture, (capture_clock, capture_kind))
        inputs.setdefault(capture, set()).add(pin)
        output = KIND[launch_kind][2]
        wires.append(f"        (INTERCONNECT {escape(launch)}/{output} {escape(capture)}/{pin} "
                     f"({delay}:{delay}:{delay}))")
    for cell, (clock, kind) in cells.items():
        if clock:
            wires.append(f"        (INTERCONNECT {escape(CLOCK[clock])}/CLKO {escape(cell)}/{KIND[kind][1]} "
                         f"(0:0:0))")
    text = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
            '  (PROGRAM "nextpnr")', '  (DIVIDER /)', '  (TIMESCALE 1ps)',
            '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
    text += wires + ['      )', '    )', '  )']
    for cell, (clock, kind) in cells.items():
        cell_type, clock_pin, output, arc_input = KIND[kind]
        text += ['  (CELL', f'    (CELLTYPE "{cell_type}")', f'    (INSTANCE {escape(cell)})']
        if output:
            text += ['    (DELAY', '      (ABSOLUTE', f'        (IOPATH {arc_input} {output} (300:330:400))',
                     '      )', '    )']
        if clock:
            text.append('    (TIMINGCHECK')
            for pin in sorted(inputs.get(cell, set()) | ({"WD"} if kind == "ram" else set())):
                text.append(f'      (SETUPHOLD (posedge {pin}) (posedge {clock_pin}) (0:0:0) (0:0:0))')
            text.append('    )')
        text.append('  )')
    if not cut:
        text.append(')')
    clocks = {}
    for cell, (clock, kind) in cells.items():
        if not clock:
            continue
        clocks[cell] = {"pins": {KIND[kind][1]: f"$glbnet${clock}"}, "type": KIND[kind][0]}
        if cell in (sources or {}):
            clocks[cell]["src"] = sources[cell]
    return "\n".join(text) + "\n", clocks


GOOD = [
    ("clocks.sys_toggle_TRELLIS_FF_Q", "clk_sys", "clocks.sys_sample_TRELLIS_FF_Q", "clk_link", 1200),
    ("a.crossing.stage_data_TRELLIS_FF_Q", "clk_link", "a.crossing.data_sys_TRELLIS_FF_Q", "clk_sys", 9000),
    ("registers.trig_time_TRELLIS_FF_Q", "clk_sys", "b.crossing.data_link_TRELLIS_FF_Q", "clk_link", 6000),
    ("x.flag_TRELLIS_FF_Q", "clk_link", "x.flag_meta_TRELLIS_FF_Q", "clk_sys", 2000),
    ("upstream.receiver.tracker.delay_move_TRELLIS_FF_Q", "clk_link", "up_prxd$tr_io$IOL", "clk_parent",
     4000, "MOVE", "gearbox"),
    ("parent.gear_reset_TRELLIS_FF_Q", "clk_link", "up_prxd$tr_io$IOL", "clk_parent", 3000, "LSR", "gearbox"),
    ("upstream.fifo.entries.0.0$DPRAM_COMB0", "clk_parent", "upstream.fifo.read_word_TRELLIS_FF_Q",
     "clk_link", 500, "DI", "flop", "ram"),
    ("a.crossing.stage_data_TRELLIS_FF_Q_1", "clk_link", "monitor.report_up_TRELLIS_FF_Q", "clk_sys", 9000),
    ("host.transmit_fifo.descriptors.storage.0.2$DPRAM_COMB0", "clk_sys",
     "host.transmit_fifo.read_last_TRELLIS_FF_Q", "clk_link", 3000, "DI", "flop", "ram"),
    ("clocks.gear_reset_TRELLIS_FF_Q", "clk_sys", "crate_rxd[0]$tr_io$IOL", "clk_link", 6000, "LSR", "gearbox"),
    ("clocks.gear_reset_TRELLIS_FF_Q", "clk_sys", "parent.hold_sync_TRELLIS_FF_Q", "clk_link", 3000),
    ("clocks.link_toggle_TRELLIS_FF_Q", "clk_link", "clocks.early_sample_TRELLIS_FF_Q", "clk_probe_early", 1000),
    ("clocks.link_toggle_TRELLIS_FF_Q", "clk_link", "clocks.late_sample_TRELLIS_FF_Q", "clk_probe_late", 1000),
    ("clocks.early_sample_TRELLIS_FF_Q", "clk_probe_early", "clocks.early_sys_TRELLIS_FF_Q", "clk_sys", 1000),
    ("clocks.late_sample_TRELLIS_FF_Q", "clk_probe_late", "clocks.late_sys_TRELLIS_FF_Q", "clk_sys", 1000),
    ("parent.parent_toggle_TRELLIS_FF_Q", "clk_parent", "parent.detect_sync_TRELLIS_FF_Q", "clk_link", 1700),
    ("upstream.fifo.write_active_TRELLIS_FF_Q", "clk_parent", "upstream.fifo.enable_chain_TRELLIS_FF_Q",
     "clk_link", 1500),
]

# A decode in front of a synchronizer, as a LUT between the launch flop
# and the first synchronizer flop
DECODE = [GOOD[3][:2] + ("x.flag_decode_LUT4", None, 800, "A", "lut"),
          ("x.flag_decode_LUT4", None) + GOOD[3][2:4] + (900, "M", "flop", "lut")]
DECODED = GOOD[:3] + DECODE + GOOD[4:]

# Yosys can name a crossing's own register after the net it drives, as here,
# and the check then knows it by its source line
SOURCES = {"monitor.report_up_TRELLIS_FF_Q": "rtl/link_to_sys.sv:47.3|cells_map_trellis.v:16.100-16.154"}


def routed(routes, extra=None):
    """The routed netlist of the same cells, with nets named after their drivers."""
    bits = {}

    def bit(name):
        return bits.setdefault(name, len(bits) + 2)

    cells = {}

    def cell(name, cell_type):
        return cells.setdefault(name, {"type": cell_type, "parameters": {}, "attributes": {},
                                       "port_directions": {}, "connections": {}})

    def connect(info, pin, net, direction):
        info["connections"][pin] = [bit(net)]
        info["port_directions"][pin] = direction

    for route in routes:
        launch, launch_clock, capture, capture_clock, _ = route[:5]
        pin, capture_kind, launch_kind = tuple(route[5:]) + ("M", "flop", "flop")[len(route) - 5:]
        for name, clock, kind in ((launch, launch_clock, launch_kind),
                                  (capture, capture_clock, capture_kind)):
            cell_type, clock_pin, output, _ = KIND[kind]
            info = cell(name, cell_type)
            if clock_pin:
                connect(info, clock_pin, f"$glbnet${clock}", "input")
            if kind == "ram":
                info["parameters"]["MODE"] = "DPRAM"
            if output:
                connect(info, output, f"{name}/{output}", "output")
        connect(cells[capture], pin, f"{launch}/{KIND[launch_kind][2]}", "input")
    for name, spec in (extra or {}).items():
        info = cell(name, spec["type"])
        for pin, net in spec["connections"].items():
            connect(info, pin, net, "output" if pin in spec["outputs"] else "input")
    netnames = {name: {"hide_name": 1, "bits": [number]} for name, number in bits.items()}
    return {"creator": "test", "modules": {"top": {"cells": cells, "netnames": netnames}}}


def add_cells(body, clocks, extra):
    """Clock map entries of the extra cells; the SDF needs none, having no path through them."""
    for name, spec in extra.items():
        pins = {pin: net for pin, net in spec["connections"].items() if pin.startswith("CLK")}
        clocks[name] = {"pins": pins, "type": spec["type"]}
    return body, clocks


def replace(index, route=None, capture=None, pin=None):
    rows = [list(r) for r in GOOD]
    if route is not None:
        rows[index][4] = route
    if capture is not None:
        rows[index][2] = capture
    if pin is not None:
        rows[index][5] = pin
    return [tuple(r) for r in rows]


# name, routes, cut short, expected exit code, text the report must contain,
# and the source attributes where they differ from SOURCES
EXPECTED = [
    ("good", GOOD, False, 0, "check_crossings: PASS"),
    ("detector late", replace(0, route=3500), False, 1, "tick parity detector (detector, 4.0 ns): FAIL"),
    ("window late", replace(1, route=11800), False, 1, "link_to_sys stages (window, 12.0 ns): FAIL"),
    ("unclassified", replace(2, capture="b.other_TRELLIS_FF_Q"), False, 1, "unclassified crossing paths: FAIL"),
    ("synchronizer late", replace(3, route=9000), False, 1, "synchronizers (synchronizer, 8.0 ns): FAIL"),
    ("class without a path", GOOD[:3] + GOOD[4:10] + GOOD[11:], False, 1, "synchronizers: FAIL, no path found"),
    ("DELAYF control late", replace(4, route=7800), False, 1,
     "upstream DELAYF controls (delay_control, 8.0 ns): FAIL"),
    ("DELAYF control to another pin", replace(4, pin="DI"), False, 1, "not a DELAYF control"),
    ("upstream gearbox reset late", replace(5, route=64000), False, 1,
     "upstream gearbox reset (stopped, 64.0 ns): FAIL"),
    ("distributed RAM word late", replace(6, route=25500), False, 1,
     "upstream FIFO words (fifo_data, 26.9 ns): FAIL"),
    ("distributed RAM word missing", GOOD[:6] + GOOD[7:], False, 1, "upstream FIFO words: FAIL, no path found"),
    ("host FIFO word late", replace(8, route=14600), False, 1,
     "host transmit FIFO words (fifo_data, 16.0 ns): FAIL"),
    ("gearbox reset late", replace(9, route=120000), False, 1, "gearbox reset (stopped, 120.0 ns): FAIL"),
    ("gearbox reset to a flop", replace(10, capture="parent.hold_TRELLIS_FF_Q"), False, 1,
     "unclassified crossing paths: FAIL"),
    ("register of another source", GOOD, False, 1, "unclassified crossing paths: FAIL",
     {"monitor.report_up_TRELLIS_FF_Q": "rtl/link_monitor.sv:120.3"}),
    ("no source in the clock map", GOOD, False, 2, "gives no source for any cell", {}),
    ("cut short", GOOD, True, 2, "incomplete"),
    ("unlisted dual-clock block RAM", GOOD, False, 1,
     "RAMs on two clocks that no RAM class names: FAIL, 1 RAMs", SOURCES, "dual clock ram"),
    ("RAM class without a RAM", GOOD[:8] + GOOD[9:], False, 1,
     "host transmit queue RAM (ram, words read 16.0 ns or more after the write, not checked "
     "here): FAIL", SOURCES),
    ("no routed netlist", GOOD, False, 2, "cannot read routed netlist", SOURCES, "no routed"),
    # Clock-to-out is 0.4 ns, so a probe route of 2100 ps arrives 2.5 ns
    # after the clk_link edge and one of 2300 ps 2.7 ns after it
    ("probe route 2.5 ns", replace(11, route=2100), False, 0,
     "divider phase check early probe (detector, 3.5 ns): PASS"),
    ("early probe route 2.7 ns", replace(11, route=2300), False, 1,
     "divider phase check early probe (detector, 3.5 ns): FAIL"),
    ("late probe route 2.7 ns", replace(12, route=2300), False, 1,
     "divider phase check late probe (detector, 3.5 ns): FAIL"),
    ("early probe sample late", replace(13, route=11300), False, 1,
     "early probe sample into clk_sys (detector, 12.5 ns): FAIL"),
    ("late probe sample late", replace(14, route=7300), False, 1,
     "late probe sample into clk_sys (detector, 8.5 ns): FAIL"),
    ("synchronizer behind a decode", DECODED, False, 1,
     "launched through TRELLIS_COMB x.flag_decode_LUT4/F, not straight from a flop"),
    ("detector of the upstream FIFO", GOOD, False, 0,
     "upstream FIFO detector (synchronizer, 8.0 ns): PASS, 1 endpoints"),
    ("upstream FIFO routes matched", GOOD, False, 0,
     "upstream FIFO detector against upstream FIFO write enable (within 0.50 ns): PASS, "
     "differs by 0.200 ns late"),
    # Both routes pass their own bounds, and the enable then comes 4.5 ns
    # early against the edge that the phase search placed
    ("upstream FIFO routes 6.0 and 1.5 ns", replace(15, route=6000), False, 1,
     "upstream FIFO detector against upstream FIFO write enable (within 0.50 ns): FAIL, "
     "differs by 4.500 ns late"),
    ("upstream FIFO routes 0.6 ns apart", replace(16, route=1100), False, 1,
     "upstream FIFO write enable (within 0.50 ns): FAIL, differs by 0.600 ns late"),
    ("upstream FIFO detector missing", GOOD[:15] + GOOD[16:], False, 1,
     "upstream FIFO write enable (within 0.50 ns): FAIL, no path to compare"),
]


def class_table(path):
    """The small table behind the rows taken from the build's table, which
    come first so that the generic synchronizer class does not take theirs."""
    lines = BUILD_CLASSES.read_text().splitlines()
    rows = [line for line in lines[1:] if line.split(",")[0] in BUILD_ROWS]
    if len(rows) != len(BUILD_ROWS):
        raise SystemExit(f"FAIL test_check_crossings: {BUILD_CLASSES} has {len(rows)} of the "
                         f"{len(BUILD_ROWS)} classes {BUILD_ROWS}")
    small = CLASSES.read_text().splitlines()
    if small[0] != lines[0]:
        raise SystemExit(f"FAIL test_check_crossings: {CLASSES} and {BUILD_CLASSES} have different columns")
    path.write_text("\n".join(small[:1] + rows + small[1:]) + "\n")


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        classes = Path(work) / "classes.csv"
        class_table(classes)
        extra = json.loads(DUAL_CLOCK_RAM.read_text())["cells"]
        for name, routes, cut, code, text, *options in EXPECTED:
            sources = options[0] if options else SOURCES
            plant = options[1] if len(options) > 1 else None
            body, clocks = sdf(routes, cut, sources)
            netlist = routed(routes)
            if plant == "dual clock ram":
                body, clocks = add_cells(body, clocks, extra)
                netlist = routed(routes, extra)
            sdf_path = Path(work) / "design.sdf"
            clocks_path = Path(work) / "clocks.json"
            routed_path = Path(work) / "routed.json"
            sdf_path.write_text(body)
            clocks_path.write_text(json.dumps(clocks))
            routed_path.unlink(missing_ok=True)
            if plant != "no routed":
                routed_path.write_text(json.dumps(netlist))
            result = subprocess.run([sys.executable, str(SCRIPT), "--sdf", str(sdf_path),
                                     "--clocks", str(clocks_path), "--routed", str(routed_path),
                                     "--classes", str(classes),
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
