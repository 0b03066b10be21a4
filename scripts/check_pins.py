#!/usr/bin/env python3
"""Check the hub LPF against the ECP5 package database and the bank plan."""

import argparse
import ast
import json
import operator
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"

LVDS_BANKS = (2, 3, 6, 7)
VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3, "LVCMOS18": 1.8,
         "LVCMOS15": 1.5, "LVCMOS12": 1.2, "SSTL135_I": 1.35, "SSTL15_I": 1.5}
DIFFERENTIAL = ("LVDS",)

# Bank plan
CRATE_BANK = {0: 7, 1: 7, 2: 6, 3: 6, 4: 2, 5: 2, 6: 3, 7: 3}
FIXED_SITES = {"clk_ref": "AD1", "up_pclk": "C28"}
FREQUENCIES = {"clk_ref": 125.0, "up_pclk": 125.0, "rgmii_rxc": 125.0}
PCLK_INPUTS = ("rgmii_rxc",)


class InputError(Exception):
    pass


def planned_bank(port):
    base, index = split_bit(port)
    if base.startswith("crate_"):
        return CRATE_BANK[index]
    if base.startswith("up_"):
        return 2
    if base == "clk_ref":
        return 6
    if base.startswith(("rgmii_", "phy_")):
        return 0
    if base.startswith(("cleaner_", "led")):
        return 1
    return None


def links():
    groups = {f"crate {c}": [f"crate_fclk[{c}]", f"crate_txd[{c}]", f"crate_rxd[{c}]"]
              for c in range(8)}
    groups["upstream"] = ["up_pclk", "up_prxd", "up_ptxd"]
    return groups


def split_bit(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if match:
        return match.group(1), int(match.group(2))
    return port, None


# Package database

def load_package(path):
    try:
        data = json.loads(Path(path).read_text())
        balls = data["packages"][PACKAGE]
        meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    except (OSError, ValueError, KeyError) as err:
        raise InputError(f"cannot read package data from {path}: {err}") from err
    sites = {}
    by_location = {}
    for ball, loc in balls.items():
        key = (loc["row"], loc["col"], loc["pio"])
        info = meta.get(key)
        if info is None:
            raise InputError(f"ball {ball} has no PIO metadata in {path}")
        sites[ball] = {"ball": ball, "row": loc["row"], "col": loc["col"], "pio": loc["pio"],
                       "bank": info["bank"],
                       "dqs": re.sub(r"DQSN?", "DQ", info.get("dqs", "")),
                       "function": info.get("function", "")}
        by_location[key] = ball
    for site in sites.values():
        partner_pio = {"A": "B", "B": "A", "C": "D", "D": "C"}[site["pio"]]
        site["partner"] = by_location.get((site["row"], site["col"], partner_pio))
    return sites


# LPF

def parse_lpf(path):
    try:
        text = Path(path).read_text()
    except OSError as err:
        raise InputError(f"cannot read {path}: {err}") from err
    text = re.sub(r"(#|//)[^\n]*", "", text)
    locate, iobuf, frequency = {}, {}, {}
    problems = []
    for statement in (s.strip() for s in text.split(";")):
        if not statement:
            continue
        statement = " ".join(statement.split())
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
        if match:
            locate.setdefault(match.group(1), []).append(match.group(2))
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)*)', statement)
        if match:
            attrs = dict(a.split("=") for a in match.group(2).split())
            iobuf.setdefault(match.group(1), []).append(attrs)
            continue
        match = re.fullmatch(r'FREQUENCY (?:PORT|NET) "([^"]+)" ([\d.]+) MHZ', statement)
        if match:
            frequency[match.group(1)] = float(match.group(2))
            continue
        match = re.fullmatch(r"(SYSCONFIG|BLOCK) .*", statement)
        if match:
            continue
        problems.append(f"{path}: cannot parse statement '{statement}'")
    if problems:
        raise InputError("\n".join(problems))
    return locate, iobuf, frequency


# Port list

_OPS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
        ast.FloorDiv: operator.floordiv, ast.Div: operator.floordiv}


def evaluate(expression, constants):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in constants:
            return constants[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in _OPS:
            return _OPS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        raise ValueError(expression)
    return walk(ast.parse(expression.replace("/", "//"), mode="eval"))


def package_constants():
    constants = {}
    for path in sorted((ROOT / "rtl").glob("*_pkg.sv")):
        for name, value in re.findall(r"localparam\s+(?:int\s+)?(\w+)\s*=\s*(\d+)\s*;",
                                      path.read_text()):
            constants[name] = int(value)
    return constants


def ports_from_top(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+hub_top\b(.*?)\)\s*;", text, flags=re.S)
    if not match:
        raise InputError(f"{path}: no hub_top port list found")
    header = match.group(1)
    header = re.sub(r"\bimport\s+[\w:*,\s]+;", "", header)
    header = re.sub(r"^\s*#\s*\((.*?)\)\s*(?=\()", "", header, flags=re.S)
    header = header.strip()
    if not header.startswith("("):
        raise InputError(f"{path}: cannot parse the hub_top header")
    constants = package_constants()
    ports = {}
    direction, width = None, None
    for item in (i.strip() for i in header[1:].split(",")):
        if not item:
            continue
        decl = re.fullmatch(r"(?:(input|output|inout)\s+)?"
                            r"(?:(?:wire|logic|var|tri|reg)\s+)*"
                            r"(?:signed\s+)?"
                            r"(\[[^\]]+\]\s*)?(\w+)", item)
        if not decl:
            raise InputError(f"{path}: cannot parse port declaration '{item}'")
        if decl.group(1):
            direction, width = decl.group(1), None
            if decl.group(2):
                bounds = re.sub(r"\w+::", "", decl.group(2).strip()[1:-1]).split(":")
                try:
                    msb, lsb = (evaluate(b.strip(), constants) for b in bounds)
                except (ValueError, SyntaxError) as err:
                    raise InputError(f"{path}: cannot evaluate range in '{item}'") from err
                width = (msb, lsb)
        elif direction is None:
            raise InputError(f"{path}: port '{item}' has no direction")
        ports[decl.group(3)] = (direction, width)
    return expand(ports)


def ports_from_interface(path):
    try:
        text = path.read_text()
    except OSError as err:
        raise InputError(f"cannot read {path}: {err}") from err
    section = re.search(r"Top-level ports\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, flags=re.S)
    if not section:
        raise InputError(f"{path}: no 'Top-level ports' section")
    rows = re.findall(r"^\s*\* - (.+)\n\s+- (.+)\n\s+- (.+)\n\s+- (.+)\n", section.group(1),
                      flags=re.M)
    if len(rows) < 2:
        raise InputError(f"{path}: cannot parse the top-level port table")
    ports = {}
    standards = {}
    for names, directions, widths, standard in rows[1:]:
        names = re.findall(r"``(\w+)``", names)
        directions = [d.strip() for d in directions.split(",")]
        widths = [int(w) for w in widths.split(",")]
        if len(directions) == 1:
            directions *= len(names)
        if len(widths) == 1:
            widths *= len(names)
        if not (len(names) == len(directions) == len(widths)):
            raise InputError(f"{path}: port row '{names}' does not match its widths")
        for name, direction, width in zip(names, directions, widths):
            direction = {"in": "input", "out": "output", "inout": "inout"}[direction]
            ports[name] = (direction, None if width == 1 else (width - 1, 0))
            standards[name] = standard.strip()
    return expand(ports), standards


def expand(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = (direction, name)
        else:
            high, low = max(width), min(width)
            for index in range(low, high + 1):
                bits[f"{name}[{index}]"] = (direction, name)
    return bits


# Checks

def check(ports, standards, locate, iobuf, frequency, sites):
    faults = []
    placed = {}
    used = {}

    for port in sorted(set(locate) | set(iobuf)):
        if port not in ports:
            faults.append(f"{port}: constrained in the LPF but not a top-level port")

    for port, (direction, base) in sorted(ports.items()):
        balls = locate.get(port, [])
        buffers = iobuf.get(port, [])
        if len(balls) != 1:
            faults.append(f"{port}: needs exactly one LOCATE, found {len(balls)}")
            continue
        if len(buffers) != 1 or "IO_TYPE" not in buffers[0]:
            faults.append(f"{port}: needs exactly one IOBUF with IO_TYPE")
            continue
        ball, io_type = balls[0], buffers[0]["IO_TYPE"]
        site = sites.get(ball)
        if site is None:
            faults.append(f"{port}: ball {ball} does not exist in {PACKAGE}")
            continue
        placed[port] = (site, io_type, direction)

        expected = standards.get(base)
        if expected and expected != io_type:
            faults.append(f"{port}: IO_TYPE {io_type}, the interface gives {expected}")
        if io_type not in VCCIO:
            faults.append(f"{port}: unknown IO_TYPE {io_type}")

        bank = planned_bank(port)
        if bank is None:
            faults.append(f"{port}: no bank planned for this port")
        elif site["bank"] != bank:
            faults.append(f"{port}: ball {ball} is in bank {site['bank']}, planned bank {bank}")

        if port in FIXED_SITES and ball != FIXED_SITES[port]:
            faults.append(f"{port}: must be on the PLL input pin {FIXED_SITES[port]}, not {ball}")

        if port in PCLK_INPUTS and not site["function"].startswith("PCLKT"):
            faults.append(f"{port}: ball {ball} is not a PCLK input ({site['function'] or 'none'})")

        claimed = [ball]
        if io_type in DIFFERENTIAL:
            if site["bank"] not in LVDS_BANKS:
                faults.append(f"{port}: LVDS on ball {ball} in bank {site['bank']}, "
                              f"which has no LVDS buffers")
            if direction == "output" and site["pio"] != "A":
                faults.append(f"{port}: LVDS output on PIO {site['pio']} ({ball}), "
                              f"true LVDS outputs exist only on A pins")
            elif direction != "output" and site["pio"] not in ("A", "C"):
                faults.append(f"{port}: LVDS input on PIO {site['pio']} ({ball}), "
                              f"the true pin must be A or C")
            elif site["partner"] is None:
                faults.append(f"{port}: ball {ball} has no complement in {PACKAGE}")
            else:
                claimed.append(site["partner"])
        for claim in claimed:
            if claim in used:
                faults.append(f"{port}: ball {claim} already used by {used[claim]}")
            else:
                used[claim] = port

    # Links
    for link, members in links().items():
        present = [placed[m] for m in members if m in placed]
        if len(present) != len(members):
            continue
        banks = {site["bank"] for site, _, _ in present}
        if len(banks) != 1:
            faults.append(f"{link}: pairs split across banks {sorted(banks)}")
        groups = {site["dqs"] for site, _, _ in present}
        if len(groups) != 1:
            faults.append(f"{link}: pairs split across DQS groups {sorted(groups)}")

    # Bank supply
    supplies = {}
    for port, (site, io_type, _) in placed.items():
        if io_type in VCCIO:
            supplies.setdefault(site["bank"], {}).setdefault(VCCIO[io_type], []).append(port)
    for bank, volts in sorted(supplies.items()):
        if len(volts) > 1:
            detail = ", ".join(f"{v} V ({ports[0]})" for v, ports in sorted(volts.items()))
            faults.append(f"bank {bank}: mixed VCCIO {detail}")
        if bank in LVDS_BANKS and set(volts) != {2.5}:
            faults.append(f"bank {bank}: LVDS bank must run at 2.5 V, found {sorted(volts)}")

    # Clocks
    for port, mhz in FREQUENCIES.items():
        if frequency.get(port) != mhz:
            faults.append(f"{port}: needs FREQUENCY {mhz} MHZ, found {frequency.get(port)}")

    return faults, placed, supplies


# Generated tables

def port_table(placed):
    lines = [".. list-table:: Port placement",
             "   :header-rows: 1",
             "",
             "   * - Port",
             "     - Ball",
             "     - Pair",
             "     - Bank",
             "     - PIO",
             "     - DQS group",
             "     - I/O standard",
             "     - VCCIO"]

    def order(item):
        port, (site, _, _) = item
        return (site["bank"], site["row"], site["col"], site["pio"], port)

    for port, (site, io_type, _) in sorted(placed.items(), key=order):
        pair = site["partner"] if io_type in DIFFERENTIAL else ""
        lines += [f"   * - ``{port}``",
                  f"     - {site['ball']}",
                  f"     - {pair}".rstrip(),
                  f"     - {site['bank']}",
                  f"     - {site['pio']}",
                  f"     - {site['dqs']}".rstrip(),
                  f"     - {io_type}",
                  f"     - {VCCIO[io_type]}"]
    return lines


def bank_table(placed, supplies):
    lines = [".. list-table:: Banks",
             "   :header-rows: 1",
             "",
             "   * - Bank",
             "     - VCCIO",
             "     - A/B pairs used",
             "     - C/D pairs used",
             "     - Single-ended pins used"]
    for bank in sorted(supplies):
        ab = sum(1 for s, t, _ in placed.values() if s["bank"] == bank and t in DIFFERENTIAL
                 and s["pio"] == "A")
        cd = sum(1 for s, t, _ in placed.values() if s["bank"] == bank and t in DIFFERENTIAL
                 and s["pio"] == "C")
        single = sum(1 for s, t, _ in placed.values() if s["bank"] == bank
                     and t not in DIFFERENTIAL)
        volts = "/".join(str(v) for v in sorted(supplies[bank]))
        lines += [f"   * - {bank}", f"     - {volts} V", f"     - {ab}", f"     - {cd}",
                  f"     - {single}"]
    return lines


BEGIN = ".. begin table generated by scripts/check_pins.py --write-doc"
END = ".. end generated table"


def doc_blocks(placed, supplies):
    return {"banks": bank_table(placed, supplies), "ports": port_table(placed)}


def replace_blocks(text, blocks):
    pattern = re.compile(re.escape(BEGIN) + r" (\w+)\n(.*?)" + re.escape(END), flags=re.S)
    found = []

    def substitute(match):
        name = match.group(1)
        if name not in blocks:
            raise InputError(f"unknown generated table '{name}'")
        found.append(name)
        return f"{BEGIN} {name}\n\n" + "\n".join(blocks[name]) + "\n\n" + END

    result = pattern.sub(substitute, text)
    missing = set(blocks) - set(found)
    if missing:
        raise InputError(f"pin document lacks generated tables: {sorted(missing)}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default=ROOT / "constraints/hub.lpf", type=Path)
    parser.add_argument("--top", default=ROOT / "rtl/hub_top.sv", type=Path)
    parser.add_argument("--interface", default=ROOT / "doc/interface.rst", type=Path)
    parser.add_argument("--iodb", default=IODB, type=Path)
    parser.add_argument("--doc", default=ROOT / "doc/pinout.rst", type=Path)
    parser.add_argument("--no-doc", action="store_true", help="skip the document check")
    parser.add_argument("--write-doc", action="store_true",
                        help="rewrite the generated tables in the pin document")
    args = parser.parse_args()

    try:
        sites = load_package(args.iodb)
        interface_ports, standards = ports_from_interface(args.interface)
        if args.top.exists():
            ports = ports_from_top(args.top)
            source = args.top
        else:
            ports = interface_ports
            source = args.interface
        locate, iobuf, frequency = parse_lpf(args.lpf)
    except InputError as err:
        print(f"check_pins: ERROR: {err}", file=sys.stderr)
        return 2

    faults, placed, supplies = check(ports, standards, locate, iobuf, frequency, sites)
    for name in sorted(set(interface_ports) ^ set(ports)):
        faults.append(f"{name}: port lists of {args.top.name} and {args.interface.name} differ")

    if not faults and not args.no_doc:
        try:
            text = args.doc.read_text()
            updated = replace_blocks(text, doc_blocks(placed, supplies))
        except (OSError, InputError) as err:
            print(f"check_pins: ERROR: {err}", file=sys.stderr)
            return 2
        if args.write_doc:
            args.doc.write_text(updated)
            print(f"check_pins: rewrote tables in {args.doc}")
        elif updated != text:
            faults.append(f"{args.doc}: generated tables are out of date "
                          f"(run scripts/check_pins.py --write-doc)")

    for fault in faults:
        print(f"check_pins: FAIL: {fault}", file=sys.stderr)
    if faults:
        print(f"check_pins: {len(faults)} fault(s) in {args.lpf}", file=sys.stderr)
        return 1
    outputs = sum(1 for site, t, d in placed.values() if t in DIFFERENTIAL and d == "output")
    pairs = sum(1 for site, t, d in placed.values() if t in DIFFERENTIAL)
    print(f"check_pins: PASS: {len(placed)} ports from {source.name}, {pairs} LVDS pairs "
          f"({outputs} outputs), {len(supplies)} banks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
