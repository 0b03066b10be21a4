#!/usr/bin/env python3
"""Rewrite a stamp file only when the hash of a stage's inputs changes."""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--text", action="append", default=[],
                        help="setting or tool version that also selects the result")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in args.inputs:
        try:
            content = path.read_bytes()
        except OSError as err:
            print(f"stamp: cannot read input {path}: {err}", file=sys.stderr)
            return 1
        digest.update(b"file\0" + str(path).encode() + b"\0")
        digest.update(hashlib.sha256(content).digest())
    value = digest.hexdigest() + "\n"

    if args.stamp.exists() and args.stamp.read_text() == value:
        return 0
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(value)
    print(f"stamp: inputs of {args.stamp.parent} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
