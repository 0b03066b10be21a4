#!/usr/bin/env python3
"""Compare two Yosys JSON netlists after dropping the directories from source paths."""

import argparse
import json
import re
import sys
from pathlib import Path

# A source attribute is a list of file:line.column ranges joined by '|'.
# Only the file's own name is kept, so that a checkout elsewhere compares equal.
DIRECTORY = re.compile(r"(?:[^|:]*/)+")


def normalise(value, key=None):
    if isinstance(value, dict):
        return {name: normalise(item, name) for name, item in value.items()}
    if isinstance(value, list):
        return [normalise(item) for item in value]
    if key == "src" and isinstance(value, str):
        return DIRECTORY.sub("", value)
    return value


def differences(first, second, where, found, limit):
    if len(found) >= limit:
        return
    if isinstance(first, dict) and isinstance(second, dict):
        for name in sorted(first.keys() | second.keys()):
            if name not in second:
                found.append(f"{where}/{name}: only in the first")
            elif name not in first:
                found.append(f"{where}/{name}: only in the second")
            else:
                differences(first[name], second[name], f"{where}/{name}", found, limit)
            if len(found) >= limit:
                return
        # Key order is part of the file, and it orders cells in place and route
        if list(first) != list(second) and not found:
            found.append(f"{where}: same entries in another order")
    elif isinstance(first, list) and isinstance(second, list) and len(first) == len(second):
        for index, (one, other) in enumerate(zip(first, second)):
            differences(one, other, f"{where}[{index}]", found, limit)
    elif first != second:
        found.append(f"{where}: {short(first)} against {short(second)}")


def short(value):
    text = json.dumps(value)
    return text if len(text) <= 80 else text[:77] + "..."


def summary(netlist):
    cells = nets = 0
    for module in netlist.get("modules", {}).values():
        cells += len(module.get("cells", {}))
        nets += len(module.get("netnames", {}))
    return f"{len(netlist.get('modules', {}))} modules, {cells} cells, {nets} net names"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--show", type=int, default=20, help="differences listed")
    args = parser.parse_args()

    netlists = []
    for path in (args.first, args.second):
        try:
            netlist = json.loads(path.read_text())
        except (OSError, ValueError) as err:
            print(f"compare_netlists: ERROR: cannot read {path}: {err}")
            return 2
        if not isinstance(netlist, dict) or not netlist.get("modules"):
            print(f"compare_netlists: ERROR: {path} holds no modules")
            return 2
        netlists.append(normalise(netlist))
        print(f"{path}: {summary(netlist)}")

    found = []
    differences(netlists[0], netlists[1], "", found, args.show)
    if found:
        for line in found:
            print(f"  {line}")
        print(f"compare_netlists: FAIL, the netlists differ (first {len(found)} shown)")
        return 1
    print("compare_netlists: PASS, identical apart from source directories")
    return 0


if __name__ == "__main__":
    sys.exit(main())
