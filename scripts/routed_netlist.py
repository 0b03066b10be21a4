"""Routed nextpnr-ecp5 JSON, read into cells, nets and the clocks of RAM ports."""

import collections
import json
import re
import sys
from pathlib import Path

from sdf_timing import InputError

# Clock pins and the pins that each one captures, by cell type. A pin that
# no group names is captured by the first clock pin of the type.
CLOCKED = {
    "TRELLIS_FF": {"CLK": None},
    "IOLOGIC": {"CLK": None},
    "SIOLOGIC": {"CLK": None},
    "DP16KD": {"CLKA": re.compile(r"^(DIA|ADA|CEA|OCEA|WEA|CSA|RSTA)\d*$"),
               "CLKB": re.compile(r"^(DIB|ADB|CEB|OCEB|WEB|CSB|RSTB)\d*$")},
    "PDPW16KD": {"CLKW": re.compile(r"^(DI|ADW|BE|CEW|CSW)\d*$"),
                 "CLKR": re.compile(r"^(ADR|CER|OCER|CSR|RST)\d*$")},
}
BLOCK_RAM_OUTPUTS = {"DP16KD": {"CLKA": "DOA", "CLKB": "DOB"}, "PDPW16KD": {"CLKR": "DO"}}
BLOCK_RAM_WRITES = {"DP16KD": {"CLKA": ("DIA", "WEA"), "CLKB": ("DIB", "WEB")},
                    "PDPW16KD": {"CLKW": ("DI", "BE")}}

# Distributed RAM, packed (a TRELLIS_COMB in DPRAM mode) or not
LUT_RAM_WRITE = re.compile(r"^(WD\d?|WAD\d*|WRE|DI\d*)$")
LUT_RAM_READ = {"TRELLIS_COMB": re.compile(r"^[ABCD]$"), "TRELLIS_DPR16X4": re.compile(r"^RAD\d*$")}
LUT_RAM_DATA = {"TRELLIS_COMB": re.compile(r"^(F|OFX)$"), "TRELLIS_DPR16X4": re.compile(r"^DO\d*$")}

# Cells whose outputs follow their inputs without a clock
COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW", "LUT4", "PFUMX", "L6MUX21", "CCU2C"}


class Netlist:
    def __init__(self, path):
        try:
            data = json.loads(Path(path).read_text())
            modules = data["modules"]
        except (OSError, ValueError, KeyError, TypeError) as err:
            raise InputError(f"cannot read routed netlist {path}: {err}") from err
        tops = [m for m in modules.values() if m.get("cells")]
        if len(tops) > 1:
            tops = [m for m in tops if int(str(m.get("attributes", {}).get("top", "0")), 2)]
        if len(tops) != 1:
            raise InputError(f"{path}: expected one module with cells, found {len(tops)}")
        top = tops[0]
        self.cells = top["cells"]
        self.name = {}
        for net, info in top.get("netnames", {}).items():
            for bit in info.get("bits", []):
                if isinstance(bit, int) and (bit not in self.name or not net.startswith("$")):
                    self.name.setdefault(bit, net)
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for cell, info in self.cells.items():
            directions = info.get("port_directions", {})
            for pin, bits in info.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (cell, pin)
                    else:
                        self.sinks[bit].append((cell, pin))
        if not self.cells:
            raise InputError(f"{path}: no cells")
        self.forward_memo = {}
        self.backward_memo = {}
        # The traces recurse once per cell of logic, and a carry chain is long
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

    def type(self, cell):
        return self.cells[cell]["type"]

    def net(self, cell, pin):
        bits = [b for b in self.cells[cell].get("connections", {}).get(pin, []) if isinstance(b, int)]
        return bits[0] if bits else None

    def clock_net(self, cell, pin):
        bit = self.net(cell, pin)
        return None if bit is None else self.name.get(bit, f"net {bit}")

    def is_lut_ram(self, cell):
        info = self.cells[cell]
        if info["type"] == "TRELLIS_DPR16X4":
            return True
        return info["type"] == "TRELLIS_COMB" and info.get("parameters", {}).get("MODE") == "DPRAM"

    def capture_clock(self, cell, pin):
        """Clock net that captures an input pin, or None for a combinational or other pin."""
        kind = self.type(cell)
        if self.is_lut_ram(cell):
            return self.clock_net(cell, "WCK") if LUT_RAM_WRITE.match(pin) else None
        groups = CLOCKED.get(kind)
        if not groups or pin in groups:
            return None
        for clock_pin, pattern in groups.items():
            if pattern is None or pattern.match(pin):
                return self.clock_net(cell, clock_pin)
        return None

    def launch_clock(self, cell, pin):
        """Clock net that launches an output pin, or None."""
        kind = self.type(cell)
        if kind in BLOCK_RAM_OUTPUTS:
            for clock_pin, prefix in BLOCK_RAM_OUTPUTS[kind].items():
                if pin.startswith(prefix):
                    return self.clock_net(cell, clock_pin)
            return None
        if kind in CLOCKED and not self.is_lut_ram(cell):
            return self.clock_net(cell, next(iter(CLOCKED[kind])))
        return None

    def passes(self, cell, pin=None):
        """A combinational cell, or the read path of a distributed RAM."""
        kind = self.type(cell)
        if self.is_lut_ram(cell):
            return pin is None or LUT_RAM_READ[kind].match(pin) is not None
        return kind in COMBINATIONAL

    def forward(self, bit):
        """Clock nets of every clocked input reached from a net through logic."""
        if bit in self.forward_memo:
            return self.forward_memo[bit]
        self.forward_memo[bit] = frozenset()
        found = set()
        for cell, pin in self.sinks.get(bit, []):
            clock = self.capture_clock(cell, pin)
            if clock is not None:
                found.add(clock)
            elif self.passes(cell, pin):
                for out_pin, bits in self.cells[cell]["connections"].items():
                    if self.cells[cell]["port_directions"].get(out_pin) != "output":
                        continue
                    if self.is_lut_ram(cell) and not LUT_RAM_DATA[self.type(cell)].match(out_pin):
                        continue
                    for out_bit in bits:
                        if isinstance(out_bit, int):
                            found |= self.forward(out_bit)
        self.forward_memo[bit] = frozenset(found)
        return self.forward_memo[bit]

    def backward(self, bit):
        """Clock nets of every clocked output that reaches a net through logic."""
        if bit in self.backward_memo:
            return self.backward_memo[bit]
        self.backward_memo[bit] = frozenset()
        found = set()
        source = self.driver.get(bit)
        if source is not None:
            cell, pin = source
            clock = self.launch_clock(cell, pin)
            if clock is not None:
                found.add(clock)
            elif self.passes(cell):
                directions = self.cells[cell]["port_directions"]
                for in_pin, bits in self.cells[cell]["connections"].items():
                    if directions.get(in_pin) != "input" or in_pin in ("WCK", "CLK"):
                        continue
                    if self.is_lut_ram(cell) and not LUT_RAM_READ[self.type(cell)].match(in_pin):
                        continue
                    for in_bit in bits:
                        if isinstance(in_bit, int):
                            found |= self.backward(in_bit)
        self.backward_memo[bit] = frozenset(found)
        return self.backward_memo[bit]


def pins(netlist, cell, pattern):
    """Connected pins of a cell, leaving out those tied to a constant."""
    info = netlist.cells[cell]
    found = []
    for pin, bits in info.get("connections", {}).items():
        if not pattern.match(pin):
            continue
        for bit in bits:
            source = netlist.driver.get(bit) if isinstance(bit, int) else None
            if source is not None and not source[0].startswith("$PACKER_"):
                found.append((pin, bit))
    return found


def ram_ports(netlist):
    """Every RAM cell with the clock nets of its writes and of its reads."""
    rams = []
    for cell, info in netlist.cells.items():
        kind = info["type"]
        if netlist.is_lut_ram(cell):
            write = netlist.clock_net(cell, "WCK")
            if write is None:
                continue
            reads = set()
            for _, bit in pins(netlist, cell, LUT_RAM_DATA[kind]):
                reads |= netlist.forward(bit)
            for _, bit in pins(netlist, cell, LUT_RAM_READ[kind]):
                reads |= netlist.backward(bit)
            rams.append({"cell": cell, "type": "distributed RAM", "writes": {write},
                         "reads": reads})
        elif kind in BLOCK_RAM_OUTPUTS:
            writes, reads = set(), set()
            for clock_pin in CLOCKED[kind]:
                clock = netlist.clock_net(cell, clock_pin)
                if clock is None:
                    continue
                outputs = BLOCK_RAM_OUTPUTS[kind].get(clock_pin)
                if outputs and any(netlist.sinks.get(bit) for _, bit in
                                   pins(netlist, cell, re.compile(rf"^{outputs}\d+$"))):
                    reads.add(clock)
                data, enable = BLOCK_RAM_WRITES[kind].get(clock_pin, (None, None))
                if data and pins(netlist, cell, re.compile(rf"^{data}\d+$")) and \
                        pins(netlist, cell, re.compile(rf"^{enable}\d*$")):
                    writes.add(clock)
            rams.append({"cell": cell, "type": f"block RAM ({kind})", "writes": writes,
                         "reads": reads})
    return rams
