#!/usr/bin/env python3
"""RGMII receive and transmit margins of a routed seed against the specification's budget."""

import argparse
import re
import sys
from pathlib import Path

from routed_netlist import Netlist
from sdf_timing import InputError, insertion, parse_sdf

RECEIVE_PINS = ["rgmii_rx_ctl"] + [f"rgmii_rxd[{i}]" for i in range(4)]
TRANSMIT_CLOCK = "rgmii_txc"
TRANSMIT_PINS = ["rgmii_tx_ctl"] + [f"rgmii_txd[{i}]" for i in range(4)]

# Section titles of the specification that hold the budget tables, and the
# symbols that each table must give
SECTIONS = {
    "RGMII receive": ("rx_setup", "rx_hold", "iddr_setup", "iddr_hold", "delay_tap",
                      "rxc_hidden_insertion"),
    "RGMII transmit": ("tx_half_period", "phy_tx_delay", "phy_tx_delay_tolerance",
                       "phy_setup", "phy_hold", "tx_hidden_skew", "board_skew", "tx_skew_limit"),
    "MDIO": ("mdio_setup", "mdio_hold", "mdio_required", "mdio_read_delay", "mdio_read_margin"),
    "Status inputs": ("status_width", "status_latency"),
}
UNKNOWN = "not known"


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
            # Only the hidden insertion may wait for a device figure
            if figures[symbol][0] is None and symbol != "rxc_hidden_insertion":
                raise InputError(f"{path}: ``{symbol}`` is {UNKNOWN}, but the budget needs it")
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
        return None
    match = re.fullmatch(r"(-?\d+(?:\.\d+)?) (ns|ps)", text)
    if not match:
        raise InputError(f"{path}: ``{symbol}`` has '{text}', not a figure in ns or ps "
                         f"or '{UNKNOWN}'")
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
    """Input delay of a receive pin in taps, with the cell's delay mode."""
    parameters = netlist.cells[cell].get("parameters", {})
    value = parameters.get("DELAY.DEL_VALUE")
    if value is None or not re.fullmatch(r"[01]+", value):
        raise InputError(f"{cell} has no readable DELAY.DEL_VALUE ({value!r})")
    mode = parameters.get("DELAY.DEL_MODE", "")
    if mode and mode != "USER_DEFINED":
        raise InputError(f"{cell} has delay mode {mode}, whose delay this budget does not know")
    used = bool(netlist.cells[cell]["connections"].get("INDD"))
    return int(value, 2), used


def receive(timing, netlist, figures):
    rows = []
    clock_net = None
    tap = figures["delay_tap"][0]
    for pin in RECEIVE_PINS:
        cell = io_logic(netlist, pin)
        net = netlist.clock_net(cell, "CLK")
        if clock_net is None:
            clock_net = net
        elif net != clock_net:
            raise InputError(f"{cell} is clocked by {net}, not by {clock_net}")
        if (cell, "CLK") not in timing.driver:
            raise InputError(f"{cell}/CLK has no clock route in the SDF")
        clock_low, clock_high = insertion(timing, (cell, "CLK"))
        data_low, data_high = route(timing, (f"{pin}$tr_io", "O"), (cell, "PADDI"))
        count, used = taps(netlist, cell)
        delay = count * tap
        # Clock behind data at the sampler, from the SDF and the input delay
        behind_low = clock_low - data_high - delay
        behind_high = clock_high - data_low - delay
        rows.append({"pin": pin, "clock": (clock_low, clock_high), "data": (data_low, data_high),
                     "taps": count, "delay_cell": used, "behind": (behind_low, behind_high)})
    if "rgmii_rxc" not in (clock_net or ""):
        raise InputError(f"the receive I/O logic is clocked by {clock_net}, not by rgmii_rxc")
    return rows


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
    args = parser.parse_args()

    try:
        figures = read_budget(args.spec)
        timing = parse_sdf(args.sdf, all_checks=True)
        netlist = Netlist(args.routed)
        rx_rows = receive(timing, netlist, figures)
        tx_rows = transmit(timing, netlist)
    except InputError as err:
        print(f"check_rgmii_budget: ERROR: {err}")
        return 2

    value = {symbol: figure for symbol, (figure, _) in figures.items()}
    failures = []
    undecided = []

    # Receive: the PHY's window at our pins, less the sampler, moved by how
    # far the clock reaches the sampler behind the data
    hidden = value["rxc_hidden_insertion"]
    print(f"RGMII receive ({args.sdf}):")
    print(f"  {'pin':<14} {'RXC ns':>13} {'data ns':>13} {'taps':>5} {'setup ns':>9} {'hold ns':>9}")
    for row in rx_rows:
        behind_low, behind_high = row["behind"]
        extra = hidden or 0.0
        setup = value["rx_setup"] - value["iddr_setup"] + behind_low + extra
        hold = value["rx_hold"] - value["iddr_hold"] - behind_high - extra
        row["setup"], row["hold"] = setup, hold
        delay = f"{row['taps']:>5}" if row["delay_cell"] else f"{'none':>5}"
        print(f"  {row['pin']:<14} {row['clock'][0]:6.3f}-{row['clock'][1]:<6.3f} "
              f"{row['data'][0]:6.3f}-{row['data'][1]:<6.3f} {delay} {setup:9.3f} {hold:9.3f}")
    setup = min(row["setup"] for row in rx_rows)
    hold = min(row["hold"] for row in rx_rows)
    if hidden is None:
        print(f"  The RXC insertion that the SDF does not show is {UNKNOWN}. Each ns of it adds "
              f"to setup and takes from hold, so hold holds only while it stays under "
              f"{hold:.3f} ns.")
        undecided.append(f"receive hold margin is {hold:.3f} ns less the RXC insertion that "
                         f"the SDF does not show, which the specification gives as {UNKNOWN}")
    else:
        print(f"  With {hidden:.3f} ns of RXC insertion that the SDF does not show: worst setup "
              f"margin {setup:.3f} ns, worst hold margin {hold:.3f} ns")
        for name, margin in (("setup", setup), ("hold", hold)):
            if margin < 0:
                failures.append(f"receive {name} margin {margin:.3f} ns")
    if not any(row["delay_cell"] for row in rx_rows):
        print("  No receive pin has an input delay cell, so nothing offsets the RXC insertion.")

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
    for item in undecided:
        print(f"UNDECIDED: {item}")
    if failures or undecided:
        print("check_rgmii_budget: FAIL")
        return 1
    print("check_rgmii_budget: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
