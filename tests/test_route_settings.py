#!/usr/bin/env python3
"""Run route_settings.py on a small placed-design file, good and bad."""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/route_settings.py"

PLACED = """{
  "creator": "nextpnr",
  "modules": {
    "top": {
      "settings": {
        "router": "router1",
        "timing_driven": "00000000000000000000000000000001",
        "seed": "00000000000000000000000000000001"
      },
      "attributes": {
        "timing_driven": "00000000000000000000000000000001"
      },
      "cells": {
      }
    }
  }
}
"""


def run(work, *settings):
    source = work / "placed.json"
    target = work / "route.json"
    source.write_text(PLACED)
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target), *settings],
                            capture_output=True, text=True)
    return result, target.read_text() if target.exists() else ""


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)

        result, text = run(work, "timing_driven=0", "router=router2")
        settings = text.split('"attributes"')[0]
        attributes = text.split('"attributes"')[1] if '"attributes"' in text else ""
        good = (result.returncode == 0 and '"router": "router2"' in settings
                and '"timing_driven": "00000000000000000000000000000000"' in settings
                and '"timing_driven": "00000000000000000000000000000001"' in attributes)
        print(("pass" if good else "FAIL") + " settings changed, attributes left alone")
        failures += not good

        result, _ = run(work, "no_such_setting=1")
        good = result.returncode != 0 and "not among the design's settings" in result.stderr
        print(("pass" if good else "FAIL") + " unknown setting rejected (fails as it must)")
        failures += not good

        result, text = run(work, "--add", "router2/bbMargin/x=8", "timing_driven=0")
        settings = text.split('"attributes"')[0]
        good = (result.returncode == 0 and '"router2/bbMargin/x": "00000000000000000000000000001000"' in settings
                and '"seed": "00000000000000000000000000000001",' in settings
                and '"timing_driven": "00000000000000000000000000000000"' in settings)
        print(("pass" if good else "FAIL") + " new setting added with --add")
        failures += not good

        result, _ = run(work, "timing_driven")
        good = result.returncode != 0
        print(("pass" if good else "FAIL") + " setting without a value rejected (fails as it must)")
        failures += not good

    if failures:
        print(f"FAIL test_route_settings: {failures} failed")
        return 1
    print("PASS test_route_settings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
