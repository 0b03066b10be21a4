#!/usr/bin/env python3
"""RGMII receive and transmit margins of a routed seed against the specification's budget."""

import argparse
import json
import re
import sys
from pathlib import Path

from routed_netlist import Netlist
from sdf_timing import InputError, clock_path, insertion, parse_sdf

IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
RECEIVE_CLOCK = "rgmii_rxc"
RECEIVE_PINS = ["rgmii_rx_ctl"] + [f"rgmii_rxd[{i}]" for i in range(4)]
TRANSMIT_CLOCK = "rgmii_txc"
TRANSMIT_PINS = ["rgmii_tx_ctl"] + [f"rgmii_txd[{i}]" for i in range(4)]

# Section titles of the specification that hold the budget tables, and the
# symbols that each table must give
SECTIONS = {
    "RGMII receive": ("rx_phy_setup", "rx_phy_hold", "rx_board_skew", "rx_setup", "rx_hold",
                      "centered_setup", "centered_hold", "centered_taps"),
    "RGMII transmit": ("tx_half_period", "phy_tx_delay", "phy_tx_delay_tolerance",
                       "phy_setup", "phy_hold", "tx_hidden_skew", "board_skew", "tx_skew_limit"),
    "MDIO": ("mdio_setup", "mdio_hold", "mdio_required", "mdio_read_delay", "mdio_read_margin"),
    "Status inputs": ("status_width", "status_latency"),
}
UNKNOWN = "not known"
TAP_COUNTS = {"centered_taps"}


def read_budget(path):
    """Symbol to (value in ns or None, source) from the tables of each budget section."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as err:
        raise InputError(f"cannot read the specification {path}: {err}") from err
    sections = {}
    inside = False
    for index in range(1, len(lines)):
        underline = re.fullmatch(r"([-=~^])\1{2,}", lines[index])
        if not underline:
            continue
        title = lines[index - 1].strip()
        if underline.group(1) in "-=":
            inside = title == "I/O timing budgets"
        elif inside:
            sections[title] = index + 1
    if not sections:
        raise InputError(f"{path}: no 'I/O timing budgets' section with subsections")
    figures = {}
    for title, symbols in SECTIONS.items():
        if title not in sections:
            raise InputError(f"{path}: no '{title}' section under I/O timing budgets")
        found = {}
        for cells in table_rows(lines, sections[title]):
            if len(cells) == 4 and re.fullmatch(r"``\w+``", cells[1]):
                found[cells[1].strip("`")] = (cells[2], cells[3])
        for symbol in symbols:
            if symbol not in found:
                raise InputError(f"{path}: section '{title}' gives no row for ``{symbol}``")
            value, source = found[symbol]
            figures[symbol] = (parse_value(value, symbol, path), source)
    return figures


def table_rows(lines, start):
    """Cells of every list-table row from a line to the next heading."""
    rows = []
    for index in range(start, len(lines)):
        line = lines[index]
        if index + 1 < len(lines) and re.fullmatch(r"([-=~^])\1{2,}", lines[index + 1]):
            break
        if re.match(r"^\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif rows and re.match(r"^\s+-( |$)", line):
            rows[-1].append(line.strip()[1:].strip())
        elif rows and line.strip() and line.startswith("       "):
            rows[-1][-1] += " " + line.strip()
        elif rows and not line.startswith(" ") and line.strip():
            break
    return rows


def parse_value(text, symbol, path):
    if text == UNKNOWN:
        raise InputError(f"{path}: ``{symbol}`` is {UNKNOWN}, but the budget needs it")
    if symbol in TAP_COUNTS:
        match = re.fullmatch(r"(\d+) taps", text)
        if not match:
            raise InputError(f"{path}: ``{symbol}`` has '{text}', not a count of taps")
        return int(match.group(1))
    match = re.fullmatch(r"(-?\d+(?:\.\d+)?) (ns|ps)", text)
    if not match:
        raise InputError(f"{path}: ``{symbol}`` has '{text}', not a figure in ns or ps")
    value = float(match.group(1))
    return value / 1000.0 if match.group(2) == "ps" else value


def io_logic(netlist, pin):
    cell = f"{pin}$tr_io$IOL"
    if cell not in netlist.cells:
        raise InputError(f"no I/O logic cell {cell} in the routed netlist")
    return cell


def route(timing, source, sink):
    for target, low, high in timing.wires.get(source, []):
        if target == sink:
            return low, high
    raise InputError(f"no route from {source[0]}/{source[1]} to {sink[0]}/{sink[1]} in the SDF")


def taps(netlist, cell):
    """Tap count of a pin's input delay, and whether the delay is in the data path."""
    parameters = netlist.cells[cell].get("parameters", {})
    value = parameters.get("DELAY.DEL_VALUE")
    if value is None or not re.fullmatch(r"[01]+", value):
        raise InputError(f"{cell} has no readable DELAY.DEL_VALUE ({value!r})")
    used = bool(netlist.cells[cell]["connections"].get("INDD"))
    return int(value, 2), used


def pclk_pad(netlist, iodb):
    """Ball of the RXC pad and the Trellis function of its site."""
    cell = f"{RECEIVE_CLOCK}$tr_io"
    if cell not in netlist.cells:
        raise InputError(f"no I/O cell {cell} in the routed netlist")
    attributes = netlist.cells[cell].get("attributes", {})
    bel = attributes.get("NEXTPNR_BEL", "")
    match = re.fullmatch(r"X(\d+)/Y(\d+)/PIO([A-D])", bel)
    if not match:
        raise InputError(f"{cell} has no readable NEXTPNR_BEL ({bel!r})")
    try:
        sites = json.loads(Path(iodb).read_text())["pio_metadata"]
    except (OSError, ValueError, KeyError) as err:
        raise InputError(f"cannot read the Trellis I/O database {iodb}: {err}") from err
    column, row, pio = int(match.group(1)), int(match.group(2)), match.group(3)
    for site in sites:
        if (site.get("col"), site.get("row"), site.get("pio")) == (column, row, pio):
            return attributes.get("LOC", bel), site.get("function", "")
    raise InputError(f"{iodb} has no site for {cell} at {bel}")


def receive(timing, netlist):
    rows = []
    clock_net = None
    pad = (f"{RECEIVE_CLOCK}$tr_io", "O")
    for pin in RECEIVE_PINS:
        cell = io_logic(netlist, pin)
        net = netlist.clock_net(cell, "CLK")
        if clock_net is None:
            clock_net = net
        elif net != clock_net:
            raise InputError(f"{cell} is clocked by {net}, not by {clock_net}")
        if (cell, "CLK") not in timing.driver:
            raise InputError(f"{cell}/CLK has no clock route in the SDF")
        root, steps = clock_path(timing, (cell, "CLK"))
        buffers = [step[0][0] for step in steps if timing.types.get(step[0][0]) == "DCCA"
                   and step[0][1] == "CLKO"]
        data_low, data_high = route(timing, (f"{pin}$tr_io", "O"), (cell, "PADDI"))
        count, used = taps(netlist, cell)
        rows.append({"pin": pin, "data": (data_low, data_high), "taps": count,
                     "delay_cell": used, "root": root, "buffers": buffers})
    if RECEIVE_CLOCK not in (clock_net or ""):
        raise InputError(f"the receive I/O logic is clocked by {clock_net}, not by {RECEIVE_CLOCK}")
    return rows, pad


def transmit(timing, netlist):
    rows = []
    times = {}
    for pin in [TRANSMIT_CLOCK] + TRANSMIT_PINS:
        cell = io_logic(netlist, pin)
        net = netlist.clock_net(cell, "CLK")
        if net is None or not re.search(r"(^|[.$/])clk_link$", net):
            raise InputError(f"{cell} is clocked by {net}, not by clk_link")
        clock_low, clock_high = insertion(timing, (cell, "CLK"))
        out_low, out_high = route(timing, (cell, "IOLDO"), (f"{pin}$tr_io", "IOLDO"))
        arcs = timing.paths.get((cell, "CLK"), [])
        arc_low = min((low for _, low, _ in arcs), default=0.0)
        arc_high = max((high for _, _, high in arcs), default=0.0)
        times[pin] = (clock_low + arc_low + out_low, clock_high + arc_high + out_high)
    clock = times[TRANSMIT_CLOCK]
    for pin in TRANSMIT_PINS:
        low, high = times[pin]
        # Data after the clock at our pins, from the SDF
        rows.append({"pin": pin, "data": (low, high), "clock": clock,
                     "after": (low - clock[1], high - clock[0])})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True, type=Path)
    parser.add_argument("--routed", required=True, type=Path)
    parser.add_argument("--spec", required=True, type=Path, help="doc/specification.rst")
    parser.add_argument("--iodb", default=IODB, type=Path, help="Trellis iodb.json of the device")
    args = parser.parse_args()

    try:
        figures = read_budget(args.spec)
        timing = parse_sdf(args.sdf, all_checks=True)
        netlist = Netlist(args.routed)
        rx_rows, rx_pad = receive(timing, netlist)
        ball, function = pclk_pad(netlist, args.iodb)
        tx_rows = transmit(timing, netlist)
    except InputError as err:
        print(f"check_rgmii_budget: ERROR: {err}")
        return 2

    value = {symbol: figure for symbol, (figure, _) in figures.items()}
    failures = []

    # Receive: the structure of the routed design, then the margins of
    # the interface figures
    expected = value["centered_taps"]
    print(f"RGMII receive ({args.sdf}):")
    print(f"  RXC pad {ball}, site function {function or 'none'}")
    if not function.startswith("PCLKT"):
        failures.append(f"the RXC pad {ball} is not a PCLK true input ({function or 'none'})")
    print(f"  {'pin':<14} {'pad route ns':>13} {'delay taps':>10}  clock path")
    for row in rx_rows:
        delay = f"{row['taps']:>10}" if row["delay_cell"] else f"{'none':>10}"
        root = "/".join(row["root"])
        via = ", ".join(row["buffers"]) or "no DCCA"
        print(f"  {row['pin']:<14} {row['data'][0]:6.3f}-{row['data'][1]:<6.3f} {delay}  "
              f"from {root} through {via}")
        if not row["delay_cell"]:
            failures.append(f"{row['pin']} has no input delay cell")
        elif row["taps"] != expected:
            failures.append(f"{row['pin']} has {row['taps']} delay taps, not the "
                            f"SCLK_CENTERED preset of {expected}")
        if row["root"] != rx_pad or len(row["buffers"]) != 1:
            failures.append(f"{row['pin']} is clocked from {root} through {via}, not from the "
                            f"RXC pad through one DCCA")
    window_setup = value["rx_phy_setup"] - value["rx_board_skew"]
    window_hold = value["rx_phy_hold"] - value["rx_board_skew"]
    rx_setup = window_setup - value["centered_setup"]
    rx_hold = window_hold - value["centered_hold"]
    print(f"  At our pins the data is valid {window_setup:.3f} ns before and {window_hold:.3f} ns "
          f"after each RXC edge (TsetupR and TholdR {value['rx_setup']:.3f} and "
          f"{value['rx_hold']:.3f} ns)")
    print(f"  With SCLK_CENTERED setup {value['centered_setup']:.3f} ns and hold "
          f"{value['centered_hold']:.3f} ns: worst setup margin {rx_setup:.3f} ns, worst hold "
          f"margin {rx_hold:.3f} ns")
    for name, margin in (("setup", rx_setup), ("hold", rx_hold)):
        if margin < 0:
            failures.append(f"receive {name} margin {margin:.3f} ns")
    if window_setup < value["rx_setup"] or window_hold < value["rx_hold"]:
        failures.append(f"receive window at our pins {window_setup:.3f}/{window_hold:.3f} ns, "
                        f"under TsetupR/TholdR {value['rx_setup']:.3f}/{value['rx_hold']:.3f} ns")

    # Transmit: our clock-to-data skew, then the PHY's own delay on TXC
    print("RGMII transmit:")
    print(f"  {'pin':<14} {'data after TXC ns':>18}")
    for row in tx_rows:
        print(f"  {row['pin']:<14} {row['after'][0]:8.3f} to {row['after'][1]:<6.3f}")
    early = min(row["after"][0] for row in tx_rows)
    late = max(row["after"][1] for row in tx_rows)
    skew = max(abs(early), abs(late)) + value["tx_hidden_skew"] + value["board_skew"]
    delay_low = value["phy_tx_delay"] - value["phy_tx_delay_tolerance"]
    delay_high = value["phy_tx_delay"] + value["phy_tx_delay_tolerance"]
    tx_setup = delay_low - skew - value["phy_setup"]
    tx_hold = value["tx_half_period"] - delay_high - skew - value["phy_hold"]
    print(f"  Skew at the PHY {skew:.3f} ns (SDF {max(abs(early), abs(late)):.3f}, hidden "
          f"{value['tx_hidden_skew']:.3f}, board {value['board_skew']:.3f}): setup margin "
          f"{tx_setup:.3f} ns, hold margin {tx_hold:.3f} ns")
    for name, margin in (("setup", tx_setup), ("hold", tx_hold)):
        if margin < 0:
            failures.append(f"transmit {name} margin {margin:.3f} ns")
    at_pins = skew - value["board_skew"]
    if at_pins > value["tx_skew_limit"]:
        failures.append(f"transmit skew at our pins {at_pins:.3f} ns, over TskewT "
                        f"{value['tx_skew_limit']:.3f} ns")
    for name in ("mdio_setup", "mdio_hold"):
        if value[name] < value["mdio_required"]:
            failures.append(f"{name} {value[name]:.1f} ns, under {value['mdio_required']:.1f} ns")

    print("MDIO and status inputs (figures of the specification, no routed figure):")
    print(f"  MDIO setup {value['mdio_setup']:.1f} ns and hold {value['mdio_hold']:.1f} ns at "
          f"the PHY, read data {value['mdio_read_margin']:.1f} ns after the PHY's "
          f"{value['mdio_read_delay']:.1f} ns")
    print(f"  status inputs held {value['status_width']:.1f} ns or more, seen within "
          f"{value['status_latency']:.1f} ns")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print("check_rgmii_budget: FAIL")
        return 1
    print("check_rgmii_budget: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
