#!/usr/bin/env python3
"""Check that the first flop of every synchronizer in the RTL samples a flop of another clock."""

import argparse
import collections
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

# First stages by name. A _sync or _meta flop fed only from its own clock
# is a later stage (level_sync after level_meta) and is counted apart.
STAGE_NAMES = re.compile(r"(_meta|_sync)(\[\d+\])?$"
                         r"|(^|\.)(sys_sample|early_sample|late_sample|early_sys|late_sys)$"
                         r"|(^|\.)enable_chain\[0\]$")

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
         "$aldff", "$aldffe"}
# Primitives whose outputs follow their inputs
LOGIC_PRIMITIVES = {"LUT4", "PFUMX", "L6MUX21", "CCU2C"}
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO")}


class InputError(Exception):
    pass


def flatten(top, files, netlist, log):
    primitives = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip() + "/ecp5/cells_bb.v"
    slice_cells = Path(__file__).resolve().parent.parent / "flow/ecp5_slice_cells.v"
    # The replica registers keep their hierarchy in synthesis, so the
    # attribute is cleared for the flatten. opt folds enables and synchronous
    # resets into the flops, as synthesis puts them on CE and LSR, and leaves
    # only the logic that would sit on the data input.
    script = (f"read_slang --best-effort-hierarchy -v {primitives} -v {slice_cells} --top {top} "
              f"{' '.join(str(f) for f in files)}; "
              f"hierarchy -check -top {top}; "
              f"setattr -mod -unset keep_hierarchy; "
              f"proc; flatten; opt; "
              f"write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True,
                            text=True)
    if result.returncode != 0:
        raise InputError(f"yosys failed on {top}, see {log}:\n{result.stderr.strip()}")


class Design:
    def __init__(self, path):
        try:
            modules = json.loads(Path(path).read_text())["modules"]
            tops = [m for m in modules.values() if m.get("cells")
                    and int(str(m.get("attributes", {}).get("top", "0")), 2)]
            if len(tops) != 1:
                raise InputError(f"{path}: expected one top module, found {len(tops)}")
            self.cells = tops[0]["cells"]
            ports = tops[0].get("ports", {})
            netnames = tops[0]["netnames"]
        except (OSError, ValueError, KeyError, TypeError) as err:
            raise InputError(f"cannot read flattened netlist {path}: {err}") from err

        self.names = collections.defaultdict(list)
        for net, info in netnames.items():
            if info.get("hide_name"):
                continue
            bits = info["bits"]
            offset = info.get("offset", 0)
            for index, bit in enumerate(bits):
                if len(bits) == 1 and not offset:
                    label = net
                elif info.get("upto"):
                    label = f"{net}[{offset + len(bits) - 1 - index}]"
                else:
                    label = f"{net}[{offset + index}]"
                self.names[bit].append(label)

        # A pin that the design also drives (MDIO) is read as an input
        self.inputs = {}
        for port, info in ports.items():
            if info["direction"] in ("input", "inout"):
                for index, bit in enumerate(info["bits"]):
                    self.inputs[bit] = port if len(info["bits"]) == 1 else f"{port}[{index}]"

        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, pin, index)

    def name(self, bit):
        """The shortest public name of a bit."""
        labels = self.names.get(bit)
        return min(labels, key=lambda n: (n.count("."), len(n), n)) if labels else f"net {bit}"

    def clock(self, bit):
        """A clock net, traced back through global buffers."""
        while bit in self.driver:
            cell, pin, _ = self.driver[bit]
            buffer = CLOCK_BUFFERS.get(self.cells[cell]["type"])
            if not buffer or pin != buffer[1]:
                break
            bit = self.cells[cell]["connections"][buffer[0]][0]
        return bit

    def source(self, bit):
        """What drives a bit: a flop, a port, a constant, a primitive or logic."""
        if isinstance(bit, str):
            return ("constant", bit, None)
        if bit in self.inputs:
            return ("input", self.inputs[bit], None)
        if bit not in self.driver:
            return ("undriven", self.name(bit), None)
        cell, pin, _ = self.driver[bit]
        kind = self.cells[cell]["type"]
        if kind in FLOPS:
            return ("flop", self.name(bit), self.clock(self.cells[cell]["connections"]["CLK"][0]))
        if kind.startswith("$") or kind in LOGIC_PRIMITIVES:
            where = self.cells[cell].get("attributes", {}).get("src", cell).split("|")[0]
            return ("logic", f"{kind} at {where}", None)
        return ("primitive", f"{cell}/{pin} ({kind})", None)

    def cone(self, bit, limit=2000):
        """Flop clocks, ports and primitives behind a bit through logic."""
        found = set()
        seen = set()
        stack = [bit]
        while stack and len(seen) < limit:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            kind, label, clock = self.source(bit)
            if kind != "logic":
                found.add((kind, label if kind != "flop" else None, clock))
                continue
            cell = self.cells[self.driver[bit][0]]
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "input":
                    stack.extend(bits)
        return found, bool(stack)


def load_inputs(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
        listed = [{"stage": re.compile(r["stage"]), "source": re.compile(r["source"]),
                   "reason": (r["reason"] or "").strip(), "used": 0} for r in rows]
    except (OSError, KeyError, csv.Error, re.error, TypeError) as err:
        raise InputError(f"cannot read listed synchronizer inputs {path}: {err}") from err
    if any(None in row or not (row["reason"] or "").strip() for row in rows):
        raise InputError(f"{path}: every listed input needs one reason, in a field of its own")
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--inputs", required=True, type=Path,
                        help="first stages that may take a port, constant or primitive output")
    parser.add_argument("--work", type=Path, help="folder for the flattened netlist and yosys log")
    parser.add_argument("--netlist", type=Path, help="a flattened netlist to read instead of the RTL")
    parser.add_argument("files", nargs="*", type=Path)
    args = parser.parse_args()

    try:
        listed = load_inputs(args.inputs)
        netlist = args.netlist
        if netlist is None:
            if not args.files or args.work is None:
                raise InputError("give the RTL files and --work, or --netlist")
            args.work.mkdir(parents=True, exist_ok=True)
            netlist = args.work / f"{args.top}_flat.json"
            netlist.unlink(missing_ok=True)
            flatten(args.top, args.files, netlist, args.work / "yosys.log")
        design = Design(netlist)
    except (InputError, OSError, subprocess.SubprocessError) as err:
        print(f"check_synchronizers: ERROR: {err}", file=sys.stderr)
        return 2

    stages = []
    for name, cell in sorted(design.cells.items()):
        if cell["type"] not in FLOPS:
            continue
        clock = design.clock(cell["connections"]["CLK"][0])
        for q, d in zip(cell["connections"]["Q"], cell["connections"]["D"]):
            labels = [n for n in design.names.get(q, []) if STAGE_NAMES.search(n)]
            if labels:
                stages.append((min(labels, key=len), clock, d))

    passed, later, failed = [], [], []
    for stage, clock, d in sorted(stages, key=lambda stage: stage[0]):
        kind, label, source_clock = design.source(d)
        row = (stage, design.name(clock), label)
        if kind == "flop" and source_clock != clock:
            passed.append(row + (f"flop on {design.name(source_clock)}",))
            continue
        cone, cut = design.cone(d)
        if not cut and cone and all(k in ("flop", "constant") and c in (clock, None) for k, _, c in cone) \
                and any(k == "flop" for k, _, _ in cone):
            later.append(row)
            continue
        reason = None
        if kind in ("input", "constant", "primitive"):
            for entry in listed:
                if entry["stage"].search(stage) and entry["source"].search(label):
                    entry["used"] += 1
                    reason = entry["reason"]
                    break
        if reason is not None:
            passed.append(row + (f"listed: {reason}",))
            continue
        if kind == "logic":
            clocks = sorted({design.name(c) for k, _, c in cone if k == "flop"})
            others = sorted(label for k, label, _ in cone if k not in ("flop", "constant"))
            why = f"logic ({label}) from flops on {', '.join(clocks) or 'no clock'}"
            if others:
                why += f" and {', '.join(others[:4])}"
        else:
            why = f"{kind} {label}, not listed"
        failed.append(row + (why,))

    print(f"Synchronizer first stages in {args.top} ({len(stages)} flop bits named as stages):")
    for stage, clock, label, how in passed:
        print(f"  pass  {stage} on {clock} <- {label} ({how})")
    for stage, clock, label, why in failed:
        print(f"  FAIL  {stage} on {clock} <- {why}")
    print(f"Later stages fed from their own clock: {len(later)}")
    for stage, clock, label in later:
        print(f"  {stage} on {clock} <- {label}")
    stale = [e for e in listed if not e["used"]]
    for entry in stale:
        print(f"  FAIL  listed input {entry['stage'].pattern} <- {entry['source'].pattern} matches "
              f"no first stage")
    examined = len(passed) + len(failed)
    print(f"check_synchronizers: {examined} first stages examined, {len(passed)} pass, "
          f"{len(failed)} fail")
    if examined == 0:
        print("check_synchronizers: FAIL, no synchronizer found")
        return 1
    if failed or stale:
        print(f"check_synchronizers: FAIL ({len(failed) + len(stale)} problem(s))")
        return 1
    print("check_synchronizers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
