#!/usr/bin/env python3
"""Set nextpnr settings in a placed design's JSON before it is routed again."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="JSON written by nextpnr --no-route --write")
    parser.add_argument("target", help="JSON to write")
    parser.add_argument("settings", nargs="+", help="name=value, for example timing_driven=0")
    args = parser.parse_args()

    wanted = {}
    for item in args.settings:
        name, _, value = item.partition("=")
        if not name or not value:
            sys.exit("route_settings: expected name=value, got '%s'" % item)
        # nextpnr stores integers and booleans as 32-bit binary strings
        wanted[name] = format(int(value), "032b") if value.isdigit() else value

    # The settings block is the first one in the file, ahead of the cells
    found = set()
    in_settings = False
    done = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if not done:
                if not in_settings and re.match(r'\s*"settings": \{', line):
                    in_settings = True
                elif in_settings and re.match(r"\s*\}", line):
                    in_settings = False
                    done = True
                elif in_settings:
                    match = re.match(r'(\s*)"([^"]+)": "([^"]*)"(,?)\s*$', line)
                    if match and match.group(2) in wanted:
                        line = '%s"%s": "%s"%s\n' % (match.group(1), match.group(2),
                                                      wanted[match.group(2)], match.group(4))
                        found.add(match.group(2))
            target.write(line)
    missing = sorted(set(wanted) - found)
    if missing:
        sys.exit("route_settings: %s not among the design's settings" % ", ".join(missing))


if __name__ == "__main__":
    main()
