#!/usr/bin/env python3
"""Pair a unit with a reference version of itself, tick by tick.

Writes one SystemVerilog file holding the new module and the reference
module. The reference is renamed and instantiated inside the new module,
on the same inputs, and a MISMATCH line is printed for every output that
differs from it at a falling clock edge, so an unchanged testbench runs
both and still reads every signal inside the new unit. Every port that
only the new version has must be named: an output with --excluded, which
is left out and counted where it is set, or an input with --tied, whose
value the reference version stands for and which counts as a mismatch on
any tick where it differs. --probe is kept for older command lines and has
no effect.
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
    parser.add_argument("--excluded", nargs="*", default=[],
                        help="outputs of the new version only, left out of the comparison")
    parser.add_argument("--tied", nargs="*", default=[],
                        help="name=value of an input of the new version only, which the reference takes as value")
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
    new_ports = {(d, n) for d, _, n in ports}
    missing = [n for d, _, n in reference_ports if (d, n) not in new_ports]
    if missing:
        print(f"lockstep: the new version lacks ports {', '.join(missing)}", file=sys.stderr)
        return 1
    reference_names = {n for _, _, n in reference_ports}
    added = {n: d for d, _, n in ports if n not in reference_names}
    if any("=" not in item for item in args.tied):
        print(f"lockstep: --tied takes name=value, given {' '.join(args.tied)}", file=sys.stderr)
        return 1
    tied = dict(item.split("=", 1) for item in args.tied)
    named = {n: "output" for n in args.excluded} | {n: "input" for n in tied}
    unnamed = [n for n in added if n not in named]
    if unnamed:
        print(f"lockstep: ports of the new version only, neither excluded nor tied: {', '.join(unnamed)}",
              file=sys.stderr)
        return 1
    wrong = [f"{n} ({d})" for n, d in named.items() if added.get(n) != d]
    if wrong:
        print(f"lockstep: named ports that the new version does not add in that direction: {', '.join(wrong)}",
              file=sys.stderr)
        return 1
    if args.excluded:
        print(f"lockstep: outputs of the new version only, excluded: {', '.join(args.excluded)}")
    if tied:
        print(f"lockstep: inputs of the new version only, tied: "
              f"{', '.join(f'{n} = {v}' for n, v in tied.items())}")
    ports = [(d, k, n) for d, k, n in ports if n in reference_names]

    parameters = [item.split("=")[0] for item in args.parameter]
    outputs = [(k, n) for d, k, n in ports if d == "output"]
    lines = ["", "  // Reference version on the same inputs"]
    for kind, name in outputs:
        lines.append(f"  {kind} reference_{name};")
    passed = (" #(" + ", ".join(f".{n}({n})" for n in parameters) + ")") if parameters else ""
    connections = ", ".join(f".{n}({'reference_' + n if d == 'output' else n})" for d, _, n in ports)
    lines.append(f"  {args.unit}_reference{passed} reference_unit ({connections});")
    lines.append("  longint equivalence_ticks = 0;")
    lines.append("  int equivalence_mismatches = 0;")
    for name in [n for _, n in outputs] + list(tied):
        lines.append(f"  int equivalence_{name}_mismatches = 0;")
    for name in args.excluded:
        lines.append(f"  int equivalence_{name}_set = 0;")
    lines.append(f"  always @(negedge {args.clock}) begin")
    lines.append("    equivalence_ticks++;")
    for name, value in tied.items():
        lines.append(f"    if ({name} !== {value}) begin")
        lines.append("      equivalence_mismatches++;")
        lines.append(f"      equivalence_{name}_mismatches++;")
        lines.append(f"      if (equivalence_mismatches <= 10) $display(\"MISMATCH {name} at %0t: %h, tied to {value}\", "
                     f"$time, {name});")
        lines.append("    end")
    for name in args.excluded:
        lines.append(f"    if ({name} !== '0) equivalence_{name}_set++;")
    for _, name in outputs:
        lines.append(f"    if ({name} !== reference_{name}) begin")
        lines.append("      equivalence_mismatches++;")
        lines.append(f"      equivalence_{name}_mismatches++;")
        lines.append(f"      if (equivalence_mismatches <= 10) $display(\"MISMATCH {name} at %0t: %h, reference %h\", "
                     f"$time, {name}, reference_{name});")
        lines.append("    end")
    lines.append("  end")
    lines.append("  final begin")
    lines.append("    $display(\"equivalence: %0d ticks compared, %0d mismatches\", "
                 "equivalence_ticks, equivalence_mismatches);")
    for name in [n for _, n in outputs] + list(tied):
        lines.append(f"    if (equivalence_{name}_mismatches != 0) $display(\"mismatched {name}: %0d ticks\", "
                     f"equivalence_{name}_mismatches);")
    for name in args.excluded:
        lines.append(f"    $display(\"excluded {name}: set in %0d ticks\", equivalence_{name}_set);")
    lines.append("  end")

    start = re.search(r"\bmodule\s+%s\b" % args.unit, new_text)
    end = new_text.find("endmodule", start.start())
    if end < 0:
        print(f"lockstep: no endmodule for {args.unit}", file=sys.stderr)
        return 1
    paired = new_text[:end] + "\n".join(lines) + "\n\n" + new_text[end:]
    text = paired + "\n" + renamed(reference_text, names, "reference") + "\n"
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
