#!/usr/bin/env python3
"""Set nextpnr settings in a placed design's JSON before it is routed again."""

import argparse
import os
import re
import shutil
import sys

ENTRY = re.compile(r'(\s*)"([^"]+)": "([^"]*)",?\s*$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="JSON written by nextpnr --no-route --write")
    parser.add_argument("target", help="JSON to write")
    parser.add_argument("settings", nargs="+", help="name=value, for example timing_driven=0")
    parser.add_argument("--add", action="store_true",
                        help="add settings that the design does not carry yet (router2/bbMargin/x=8)")
    args = parser.parse_args()

    wanted = {}
    for item in args.settings:
        name, _, value = item.partition("=")
        if not name or not value:
            sys.exit("route_settings: expected name=value, got '%s'" % item)
        # nextpnr keeps integers and booleans as 32-bit binary strings and
        # reads a float setting from its decimal text
        wanted[name] = format(int(value), "032b") if value.isdigit() else value

    # The design's settings block comes first in the file, ahead of the cells
    try:
        with open(args.source) as source, open(args.target, "w") as target:
            for line in source:
                target.write(line)
                if re.match(r'\s*"settings": \{', line):
                    break
            else:
                raise ValueError("no settings block in %s" % args.source)

            entries = []
            closing = None
            for line in source:
                match = ENTRY.match(line)
                if match:
                    entries.append([match.group(1), match.group(2), match.group(3)])
                elif re.match(r"\s*\}", line):
                    closing = line
                    break
                else:
                    raise ValueError("unparsed settings line: %s" % line.strip())
            if closing is None or not entries:
                raise ValueError("settings block of %s is not closed or is empty" % args.source)

            found = set()
            for entry in entries:
                if entry[1] in wanted:
                    entry[2] = wanted[entry[1]]
                    found.add(entry[1])
            missing = [name for name in wanted if name not in found]
            if missing and not args.add:
                raise ValueError("%s not among the design's settings" % ", ".join(missing))
            for name in missing:
                entries.append([entries[0][0], name, wanted[name]])

            for index, (indent, name, value) in enumerate(entries):
                comma = "," if index < len(entries) - 1 else ""
                target.write('%s"%s": "%s"%s\n' % (indent, name, value, comma))
            target.write(closing)
            shutil.copyfileobj(source, target)
    except (OSError, ValueError) as error:
        if os.path.exists(args.target):
            os.remove(args.target)
        sys.exit("route_settings: %s" % error)


if __name__ == "__main__":
    main()
