#!/usr/bin/env python3
"""Pair a unit with a reference version of itself, tick by tick.

Writes one SystemVerilog file holding the new module, the reference module
and a wrapper with the unit's own name and ports. The wrapper drives its
outputs from the new module and prints a MISMATCH line for every output
that differs from the reference at a falling clock edge, so an unchanged
testbench runs both. Signals that the testbench reads inside the unit are
passed through from the new module (--probe name:width).
"""

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+(\w+(?:::\w+)?)\s*((?:\[[^\]]*\]\s*)*)(\w+)\s*,?\s*$")


def renamed(text, names, suffix):
    for name in names:
        text = re.sub(r"\bmodule\s+%s\b" % name, "module %s_%s" % (name, suffix), text)
        text = re.sub(r"^(\s*)%s(\s)" % name, r"\g<1>%s_%s\g<2>" % (name, suffix), text, flags=re.M)
    return text


def ports_of(text, module):
    start = re.search(r"\bmodule\s+%s\b" % module, text)
    if not start:
        raise ValueError(f"module {module} not found")
    header = text[start.start():text.index(");", start.start())]
    imports = re.findall(r"^\s*import\s+[^;]*;", header, flags=re.M)
    ports = []
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            direction, kind, width, name = match.groups()
            ports.append((direction, (kind + " " + width).strip(), name))
    if not ports:
        raise ValueError(f"no ports read from module {module}")
    return [i.strip() for i in imports], ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--new", required=True, nargs="+", type=Path)
    parser.add_argument("--reference", required=True, nargs="+", type=Path)
    parser.add_argument("--inner", nargs="*", default=[], help="modules below the unit that differ")
    parser.add_argument("--probe", nargs="*", default=[], help="name:width read by the testbench")
    parser.add_argument("--parameter", nargs="*", default=[],
                        help="name=default of an int parameter passed to both versions")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    new_text = "\n".join(p.read_text() for p in args.new)
    reference_text = "\n".join(p.read_text() for p in args.reference)
    names = [args.unit] + args.inner
    try:
        imports, ports = ports_of(new_text, args.unit)
        _, reference_ports = ports_of(reference_text, args.unit)
    except ValueError as err:
        print(f"lockstep: {err}", file=sys.stderr)
        return 1
    if [(d, n) for d, _, n in ports] != [(d, n) for d, _, n in reference_ports]:
        print("lockstep: the two versions have different ports", file=sys.stderr)
        return 1

    parameters = [item.split("=") for item in args.parameter]
    lines = [f"module {args.unit}"] + imports
    if parameters:
        lines.append("#(" + ", ".join(f"parameter int {n} = {v}" for n, v in parameters) + ")")
    lines.append("(")
    lines.append(",\n".join(f"  {d} {k} {n}" for d, k, n in ports))
    lines.append(");")
    outputs = [(k, n) for d, k, n in ports if d == "output"]
    for kind, name in outputs:
        lines.append(f"  {kind} reference_{name};")
    passed = (" #(" + ", ".join(f".{n}({n})" for n, _ in parameters) + ")") if parameters else ""
    lines.append(f"  {args.unit}_new{passed} new_unit (.*);")
    connections = ", ".join(f".{n}({'reference_' + n if d == 'output' else n})" for d, _, n in ports)
    lines.append(f"  {args.unit}_reference{passed} reference_unit ({connections});")
    for probe in args.probe:
        name, width = probe.split(":")
        lines.append(f"  logic [{int(width) - 1}:0] {name};")
        lines.append(f"  assign {name} = new_unit.{name};")
    lines.append("  longint ticks = 0;")
    lines.append("  int mismatches = 0;")
    lines.append(f"  always @(negedge {args.clock}) begin")
    lines.append("    ticks++;")
    for _, name in outputs:
        lines.append(f"    if ({name} !== reference_{name}) begin")
        lines.append("      mismatches++;")
        lines.append(f"      if (mismatches <= 10) $display(\"MISMATCH {name} at %0t: %h, reference %h\", "
                     f"$time, {name}, reference_{name});")
        lines.append("    end")
    lines.append("  end")
    lines.append(f"  final $display(\"equivalence: %0d ticks compared, %0d mismatches\", ticks, mismatches);")
    lines.append("endmodule")

    text = renamed(new_text, names, "new") + "\n" + renamed(reference_text, names, "reference") + "\n"
    args.out.write_text(text + "\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
