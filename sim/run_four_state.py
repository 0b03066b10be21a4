#!/usr/bin/env python3
"""Build the hub in Icarus Verilog and check that no output pin is unknown after reset."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "tb_hub_four_state"

# Icarus reports these for always_comb blocks that read part of a wide
# struct. The block is then woken by every bit of it, which costs time but
# not correctness.
SENSITIVITY_NOTE = re.compile(r"sorry: constant selects in always_\* processes are not fully supported")


class RunError(Exception):
    pass


def rtl_sources(rtl_dir):
    rtl = sorted(rtl_dir.glob("*.sv"))
    if not rtl:
        raise RunError(f"no RTL in {rtl_dir}")
    first = [p for p in rtl if p.name == "hub_pkg.sv"]
    packages = first + [p for p in rtl if p.name.endswith("_pkg.sv") and p not in first]
    return packages + [p for p in rtl if p not in packages]


def build(sources, out_dir):
    binary = out_dir / "tb_hub_four_state.vvp"
    log = out_dir / "build.log"
    if binary.exists():
        binary.unlink()
    cmd = ["iverilog", "-g2012", "-o", str(binary), "-s", TOP] + [str(s) for s in sources]
    start = time.time()
    with open(log, "w") as f:
        f.write(" ".join(cmd) + "\n")
        f.flush()
        result = subprocess.run(cmd, cwd=ROOT, stdout=f, stderr=subprocess.STDOUT)
    lines = log.read_text(errors="replace").splitlines()[1:]
    notes = [line for line in lines if SENSITIVITY_NOTE.search(line)]
    refused = [line for line in lines if line.strip() and not SENSITIVITY_NOTE.search(line)]
    if result.returncode != 0 or not binary.exists():
        shown = "\n".join(refused[:40]) if refused else "(no message)"
        raise RunError(f"Icarus refused the sources (exit code {result.returncode}), see {log}\n{shown}")
    if refused:
        raise RunError(f"unexpected Icarus messages, see {log}\n" + "\n".join(refused[:40]))
    print(f"build: {time.time() - start:.0f} s, {len(notes)} sensitivity notes")
    return binary


def run(binary, out_dir, check_us, timeout):
    log = out_dir / "run.log"
    cmd = ["vvp", "-n", str(binary), f"+check_us={check_us}"]
    start = time.time()
    try:
        with open(log, "w") as f:
            f.write(" ".join(cmd) + "\n")
            f.flush()
            result = subprocess.run(cmd, cwd=out_dir, stdout=f, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        raise RunError(f"time-out after {timeout:.0f} s, see {log}")
    wall = time.time() - start
    text = log.read_text(errors="replace")
    verdict = re.findall(r"^TEST (PASS|FAIL) (\S+)(.*)$", text, re.M)
    errors = re.findall(r"^.* ERROR .*$|^ERROR .*$", text, re.M)
    for line in text.splitlines():
        if line.startswith(("domain resets", "checked ", "phy_mdio ")):
            print(line)
    for line in errors[:10]:
        print(line)
    if not verdict:
        raise RunError(f"no verdict line (exit code {code}), see {log}")
    if verdict[-1][0] != "PASS" or verdict[-1][1] != "four_state":
        raise RunError(f"failed{verdict[-1][2]}, see {log}")
    if errors:
        raise RunError(f"{len(errors)} errors reported, see {log}")
    if code != 0:
        raise RunError(f"exit code {code}, see {log}")
    print(f"run: {wall:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"), help="RTL folder (default rtl/)")
    parser.add_argument("--testbench", default=str(ROOT / "sim" / "tb" / f"{TOP}.sv"), help="testbench file")
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "four_state"), help="build and log folder")
    parser.add_argument("--check-us", type=int, default=20, help="microseconds checked after reset")
    parser.add_argument("--timeout", type=float, default=600, help="wall-clock limit of the run in seconds")
    args = parser.parse_args()

    out_dir = Path(args.build_dir).resolve()
    try:
        for tool in ("iverilog", "vvp"):
            if not shutil.which(tool):
                raise RunError(f"{tool} is not installed")
        testbench = Path(args.testbench).resolve()
        if not testbench.exists():
            raise RunError(f"missing testbench {testbench}")
        models = sorted((ROOT / "sim" / "models" / "ecp5").glob("*.sv"))
        if not models:
            raise RunError("no primitive models in sim/models/ecp5")
        out_dir.mkdir(parents=True, exist_ok=True)
        binary = build(rtl_sources(Path(args.rtl_dir).resolve()) + models + [testbench], out_dir)
        run(binary, out_dir, args.check_us, args.timeout)
    except RunError as exc:
        print(f"ERROR {exc}")
        print("four-state run: FAIL")
        return 1
    print("four-state run: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
