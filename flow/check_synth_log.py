#!/usr/bin/env python3
"""Fail on Yosys warnings that mean the netlist differs from the RTL's intent."""

import re
import sys
from pathlib import Path

# A wire used without a driver reads as x in the netlist, which nextpnr and
# the simulator then treat differently. It has come from a name used in a
# generate block before its declaration, which became an implicit net.
FATAL = [
    re.compile(r"^Warning: Wire .* is used but has no driver\."),
    re.compile(r"^Warning: .*multiple conflicting drivers"),
    re.compile(r"^Warning: Resizing cell port .*"),
]


def main():
    if len(sys.argv) != 2:
        print("usage: check_synth_log.py YOSYS_LOG")
        return 2
    path = Path(sys.argv[1])
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as err:
        print(f"check_synth_log: cannot read {path}: {err}")
        return 2
    if not any(line.startswith("End of script.") for line in lines):
        print(f"check_synth_log: {path} has no end of script, so synthesis did not finish")
        return 2
    hits = sorted({line for line in lines if any(p.search(line) for p in FATAL)})
    for line in hits[:40]:
        print(f"check_synth_log: {line}")
    if hits:
        print(f"check_synth_log: FAIL, {len(hits)} warnings that change the netlist")
        return 1
    print("check_synth_log: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
