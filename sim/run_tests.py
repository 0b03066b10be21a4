#!/usr/bin/env python3
"""Build the hub testbench once with Verilator and run the named test cases."""

import argparse
import functools
import heapq
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "tb"
TOP = "tb_hub"

VERILATOR_FLAGS = [
    "--binary", "--timing", "--top-module", TOP,
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
    "-O2", "--unroll-count", "4", "--unroll-stmts", "400",
    "-CFLAGS", "-O1",
]


UNIT_DEFINES = {
    "upstream_port.sv": "HUB_UPSTREAM",
    "trigger_sequencer.sv": "HUB_SEQUENCER",
    "history_capture.sv": "HUB_HISTORY",
    "link_monitor.sv": "HUB_MONITOR",
    "mdio_master.sv": "HUB_MDIO",
}


class RunError(Exception):
    pass


bind = functools.partial


def run_weight(settings):
    """Expected length of a run, for the order in which runs start. The
    simulated time-out stands in for it, then the wall-clock one."""
    return float(settings.get("timeout_us", 1000)) + float(settings.get("timeout_s", 600)) / 1e5


def run_measured(args, cwd, log, timeout=None):
    """Run a command with its output in log and return its exit code (None
    on a time-out), wall seconds and CPU seconds (user and system, with its
    children)."""
    start = time.time()
    proc = subprocess.Popen(args, cwd=cwd, stdout=log, stderr=subprocess.STDOUT)
    expired = threading.Event()

    def expire():
        expired.set()
        proc.kill()

    timer = threading.Timer(timeout, expire) if timeout else None
    if timer:
        timer.start()
    _, status, usage = os.wait4(proc.pid, 0)
    if timer:
        timer.cancel()
    proc.returncode = os.waitstatus_to_exitcode(status)
    code = None if expired.is_set() else proc.returncode
    return code, time.time() - start, usage.ru_utime + usage.ru_stime



class Slots:
    """Job slots for builds and runs. Under make -jN every slot past the
    one that this process holds comes from make's jobserver, so that the
    suite shares N with the other targets of the same make, which take a
    freed slot first. Otherwise --jobs alone is the limit."""

    def __init__(self, jobs):
        self.lock = threading.Lock()
        self.own_free = True
        self.reader = self.writer = None
        self.free = threading.Semaphore(max(1, jobs))
        auth = re.findall(r"--jobserver-auth=(\S+)", os.environ.get("MAKEFLAGS", ""))
        if auth and auth[-1].startswith("fifo:"):
            self.reader = self.writer = os.open(auth[-1][len("fifo:"):], os.O_RDWR | os.O_NONBLOCK)
        elif auth and re.fullmatch(r"\d+,\d+", auth[-1]):
            # Pipe descriptors reach only a recipe that make takes as
            # recursive, so they may be closed here
            reader, writer = (int(fd) for fd in auth[-1].split(","))
            try:
                os.fstat(reader)
                os.fstat(writer)
                os.set_blocking(reader, False)
                self.reader, self.writer = reader, writer
            except OSError:
                pass

    @property
    def shared(self):
        return self.reader is not None

    def take(self):
        if not self.shared:
            self.free.acquire()
            return None
        while True:
            with self.lock:
                if self.own_free:
                    self.own_free = False
                    return None
            try:
                token = os.read(self.reader, 1)
                if token:
                    return token
            except BlockingIOError:
                pass
            # Look again a little later rather than wait on the jobserver,
            # so that make, which waits on it, takes a freed slot first and
            # the other targets never starve behind the queue of runs
            time.sleep(0.25)

    def give(self, token):
        if not self.shared:
            self.free.release()
        elif token is None:
            with self.lock:
                self.own_free = True
        else:
            os.write(self.writer, token)


def run_all(workers, slots, items):
    """Run items (weight, name, function, then) on worker threads, each in
    a job slot, the heaviest ready item first. then(result) returns further
    items for the queue, for example the runs of a finished build. Returns
    {name: result}."""
    queue = []
    results = {}
    state = {"pending": 0, "order": 0}
    ready = threading.Condition()

    def push(new):
        for weight, name, function, then in new:
            heapq.heappush(queue, (-weight, state["order"], name, function, then))
            state["order"] += 1
            state["pending"] += 1

    def worker():
        while True:
            with ready:
                while not queue and state["pending"]:
                    ready.wait()
                if not queue:
                    return
            # The slot comes first and the item after it, so that the item
            # is the heaviest one ready when the slot frees
            token = slots.take()
            with ready:
                if not queue:
                    slots.give(token)
                    continue
                _, _, name, function, then = heapq.heappop(queue)
            try:
                result = function()
            except Exception as exc:
                result = exc
            finally:
                slots.give(token)
            more = then(result) if then else []
            with ready:
                results[name] = result
                push(more)
                state["pending"] -= 1
                ready.notify_all()

    with ready:
        push(items)
    threads = [threading.Thread(target=worker) for _ in range(max(1, workers))]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    return results


def rtl_sources():
    rtl = sorted(RTL.glob("*.sv"))
    if not rtl:
        raise RunError(f"no RTL in {RTL}")
    packages = [p for p in rtl if p.name.endswith("_pkg.sv")]
    return packages + [p for p in rtl if p not in packages]


def model_sources():
    models = ROOT / "sim" / "models"
    primitives = sorted((models / "ecp5").glob("*.sv"))
    behavioural = sorted(models.glob("*.sv"))
    packages = [p for p in behavioural if p.name.endswith("_pkg.sv")]
    return primitives, packages + [p for p in behavioural if p not in packages]


def bench_sources(top=TOP):
    tb = ROOT / "sim" / "tb"
    files = [tb / "tb_reference_pkg.sv", tb / "model_phy.sv", tb / "crossing_checks.sv", tb / f"{top}.sv"]
    for f in files:
        if not f.exists():
            raise RunError(f"missing testbench file {f.relative_to(ROOT)}")
    return files


def module_names(path):
    return set(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", path.read_text(), re.M))


def yosys_cells(out_dir, skip, netlist):
    """Flatten Yosys's ECP5 simulation cells into the build area, leaving out
    the modules that the project's own primitive models define, and add the
    generic Yosys cells that the netlist still uses."""
    try:
        datdir = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                     check=True).stdout.strip())
    except (OSError, subprocess.CalledProcessError) as exc:
        raise RunError(f"cannot locate the Yosys data directory: {exc}")
    cells = datdir / "ecp5" / "cells_sim.v"
    generic = datdir / "simcells.v"
    for f in (cells, generic):
        if not f.exists():
            raise RunError(f"missing {f}")

    seen = set()

    def expand(path):
        if path in seen:
            return []
        seen.add(path)
        text = []
        for line in path.read_text().splitlines():
            m = re.match(r'\s*`include\s+"([^"]+)"', line)
            if m:
                text.extend(expand((path.parent / m.group(1)).resolve()))
            else:
                text.append(line)
        return text

    def modules(lines, keep):
        kept = []
        current = None
        pending = []
        for line in lines:
            m = re.match(r"\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", line)
            if m and current is None:
                current = m.group(1).lstrip("\\")
                block = pending + [line]
                pending = []
            elif current is None:
                if line.strip().startswith("(*"):
                    pending.append(line)
                else:
                    pending = []
                    if keep is None:
                        kept.append(line)
                continue
            else:
                block.append(line)
            if re.search(r"\bendmodule\b", line):
                if keep(current):
                    kept.extend(block)
                current = None
        return kept

    ecp5 = modules(expand(cells.resolve()), lambda name: name not in skip)
    text = netlist.read_text()
    # A black box simulates as a cell with undriven outputs, so a netlist
    # that instantiates one cannot be judged
    boxes = set(re.findall(r"\(\*\s*blackbox\s*\*\)\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", "\n".join(ecp5)))
    boxed = sorted(name for name in boxes if re.search(rf"^\s*{re.escape(name)}\s*(#|\\|\()", text, re.M))
    if boxed:
        raise RunError(f"the netlist uses cells that exist only as black boxes: {boxed}")
    used = set(re.findall(r"\\(\$_[A-Za-z0-9_]+_)\s", text))
    extra = modules(generic.read_text().splitlines(), lambda name: name in used)
    found = set(re.findall(r"module\s+\\(\S+)", "\n".join(extra)))
    if used - found:
        raise RunError(f"no simulation model for {sorted(used - found)}")
    out = out_dir / "ecp5_cells_sim.v"
    out.write_text("\n".join(ecp5 + extra) + "\n")
    return out


def object_dir(kind, top):
    return BUILD / (f"obj_{kind}" if top == TOP else f"obj_{kind}_{top}")


def build(kind, netlist=None, coverage=False, top=TOP, shared=False):
    obj = object_dir(kind, top)
    primitives, behavioural = model_sources()
    if netlist:
        netlist = Path(netlist).resolve()
        if not netlist.exists():
            raise RunError(f"missing netlist {netlist}")
        obj.mkdir(parents=True, exist_ok=True)
        own = set()
        for p in primitives:
            own |= module_names(p)
        design = [ROOT / "rtl" / "hub_pkg.sv", yosys_cells(obj, own, netlist), netlist]
    else:
        design = rtl_sources()
    sources = design + primitives + behavioural + bench_sources(top)
    # The two-cycle checks and the planted parity fault name tb_hub's paths
    if not netlist and top == "tb_hub":
        sources.append(ROOT / "sim" / "tb" / "crossing_binds.sv")
    for s in sources:
        if not Path(s).exists():
            raise RunError(f"missing source {s}")
    flags = [top if f == TOP else f for f in VERILATOR_FLAGS]
    cmd = ["verilator"] + flags + ["--Mdir", str(obj), "-o", f"V{top}"]
    if coverage:
        cmd += ["--coverage-line"]
    # A test of a unit that is not in rtl/ fails at once instead of running
    for source, define in UNIT_DEFINES.items():
        if (RTL / source).exists() or netlist:
            cmd += [f"+define+{define}"]
    if netlist:
        cmd += ["-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "+define+HUB_NETLIST"]
    # Under a jobserver Verilator's make takes its compile jobs from it
    if not shared:
        cmd += ["-j", str(len(os.sched_getaffinity(0)) or 1)]
    cmd += ["-MAKEFLAGS", f"-f {ROOT / 'sim' / 'verilator_big.mk'}"]
    cmd += [str(s) for s in sources]
    BUILD.mkdir(parents=True, exist_ok=True)
    log = BUILD / (f"build_{kind}.log" if top == TOP else f"build_{kind}_{top}.log")
    with open(log, "w") as f:
        f.write(" ".join(cmd) + "\n")
        f.flush()
        code, wall, cpu = run_measured(cmd, ROOT, f)
    binary = obj / f"V{top}"
    if code != 0 or not binary.exists():
        tail = log.read_text().splitlines()[-25:]
        raise RunError("build failed, see " + str(log) + "\n" + "\n".join(tail))
    print(f"build {kind}{'' if top == TOP else ' ' + top}: {wall:.0f} s, cpu {cpu:.0f} s", flush=True)
    return binary


def load_cases(names, length):
    files = sorted(CASES.glob("*.json"))
    if not files:
        raise RunError(f"no test cases in {CASES}")
    cases = {}
    for f in files:
        try:
            data = json.loads(f.read_text())
        except json.JSONDecodeError as exc:
            raise RunError(f"{f.name}: {exc}")
        for key in ("test", "ci", "release"):
            if key not in data:
                raise RunError(f"{f.name}: no '{key}' entry")
        cases[f.stem] = data
    selected = names or sorted(cases)
    groups = []
    for name in selected:
        if name not in cases:
            raise RunError(f"no test case named {name}")
        case = cases[name]
        base = dict(case.get("common", {}))
        base.update(case[length])
        count = int(base.pop("runs", 1))
        # A length may name its own variants, for example one in CI and all
        # of them at a release
        variants = base.pop("variants", case.get("variants", [{}]))
        expect = case.get("expect_error")
        runs = []
        for k in range(count):
            for v, variant in enumerate(variants):
                settings = dict(base)
                settings.update(variant)
                label = name
                if count > 1:
                    settings["seed"] = int(base.get("seed", 1)) + k
                    label += f"/s{settings['seed']}"
                if len(variants) > 1:
                    label += f"/v{v}"
                if expect:
                    settings["expect_error"] = expect
                runs.append((label, case["test"], settings, case.get("top", TOP)))
        groups.append((name, runs, case.get("compare", [])))
    return groups


def plusargs(test, settings):
    args = [f"+test={test}"]
    for key, value in settings.items():
        if key in ("timeout_s", "expect_error"):
            continue
        if isinstance(value, list):
            for i, v in enumerate(value):
                args.append(f"+{key}{i}={int(v)}")
        elif isinstance(value, bool):
            args.append(f"+{key}={int(value)}")
        elif isinstance(value, int):
            args.append(f"+{key}={value}")
        elif isinstance(value, str):
            args.append(f"+{key}={value}")
        else:
            raise RunError(f"setting {key} has an unsupported value {value!r}")
    if "seed" in settings:
        args.append(f"+verilator+seed+{int(settings['seed'])}")
    return args


def compare_runs(name, logs, prefixes):
    """Lines starting with each prefix must read the same in every run."""
    reference = None
    for log in logs:
        if not log.exists():
            print(f"{name + ' compare':24s} FAIL  no log {log.name}")
            return False
        text = log.read_text(errors="replace").splitlines()
        picked = [line for line in text if any(line.startswith(p) for p in prefixes)]
        if not picked:
            print(f"{name + ' compare':24s} FAIL  no {prefixes} lines in {log.name}")
            return False
        if reference is None:
            reference = picked
        elif picked != reference:
            diff = next((a, b) for a, b in zip(reference + [""], picked + [""]) if a != b)
            print(f"{name + ' compare':24s} FAIL  {diff[0]!r} against {diff[1]!r}")
            return False
    print(f"{name + ' compare':24s} PASS  {len(reference)} lines equal over {len(logs)} runs")
    return True


def run_case(binary, name, test, settings, log_dir, coverage_dir=None, extra=()):
    args = [str(binary)] + plusargs(test, settings) + list(extra)
    if coverage_dir:
        args.append(f"+verilator+coverage+file+{coverage_dir / (name.replace('/', '_') + '.dat')}")
    timeout = float(settings.get("timeout_s", 600))
    log = log_dir / f"{name.replace('/', '_')}.log"
    status = None
    with open(log, "w") as f:
        f.write(" ".join(args) + "\n")
        f.flush()
        code, wall, cpu = run_measured(args, log_dir, f, timeout)
    if code is None:
        status = f"time-out after {timeout:.0f} s"
    text = log.read_text(errors="replace")
    verdict = re.findall(r"^TEST (PASS|FAIL) (\S+)(.*)$", text, re.M)
    simulated = re.findall(r"^SIMTIME (\d+) us$", text, re.M)
    errors = len(re.findall(r" ERROR ", text))
    passed = False
    if status is None:
        if code != 0 and not verdict:
            status = f"exit code {code} without a verdict"
        elif not verdict:
            status = "no verdict line"
        elif verdict[-1][0] != "PASS" or verdict[-1][1] != test:
            status = f"failed{verdict[-1][2]}"
        elif errors:
            status = f"{errors} errors reported"
        elif code != 0:
            status = f"exit code {code}"
        else:
            passed = True
            status = "pass"
    # A run planted with a fault passes only when it fails with the
    # named error
    expect = settings.get("expect_error")
    if expect and code is not None:
        caught = re.search(expect, text, re.M) is not None
        if passed:
            passed, status = False, f"did not fail, expected /{expect}/"
        elif caught:
            passed, status = True, f"fails as it must (/{expect}/)"
        else:
            status = f"failed without /{expect}/: {status}"
    sim_us = simulated[-1] if simulated else "?"
    first = re.search(r"^.* ERROR .*$", text, re.M)
    detail = "" if passed or not first else f"  first: {first.group(0).strip()[:160]}"
    print(f"{name:24s} {'PASS' if passed else 'FAIL'}  sim {sim_us:>6s} us  wall {wall:6.1f} s  cpu {cpu:6.1f} s  "
          f"{status}{detail}",
          flush=True)
    return passed


def coverage_summary(coverage_dir, out_dir, target):
    data = sorted(coverage_dir.glob("*.dat"))
    if not data:
        raise RunError("no coverage data was written")
    info = out_dir / "coverage.info"
    result = subprocess.run(["verilator_coverage", "--write-info", str(info)] + [str(d) for d in data],
                            capture_output=True, text=True)
    if result.returncode != 0 or not info.exists():
        raise RunError("verilator_coverage failed: " + result.stderr.strip())
    files = {}
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            current = Path(line[3:]).resolve()
            files.setdefault(current, {})
        elif line.startswith("DA:") and current is not None:
            number, count = line[3:].split(",")[:2]
            lines = files[current]
            lines[int(number)] = max(lines.get(int(number), 0), int(count))
        elif line.startswith(("TN:", "FN", "FNDA", "FNF", "FNH", "LF:", "LH:", "BRDA", "BRF", "BRH",
                              "end_of_record")):
            pass
        elif line.strip():
            raise RunError(f"unparsed coverage line: {line}")
    rtl = RTL.resolve()
    rows = []
    total = hit = 0
    for path, lines in sorted(files.items()):
        if rtl not in path.parents:
            continue
        covered = sum(1 for c in lines.values() if c > 0)
        rows.append((path.name, covered, len(lines)))
        total += len(lines)
        hit += covered
    if total == 0:
        raise RunError("coverage data holds no lines of rtl/")
    summary = [f"{'file':32s} {'lines':>7s} {'hit':>7s} {'cover':>7s}"]
    for name, covered, count in rows:
        summary.append(f"{name:32s} {count:7d} {covered:7d} {100.0 * covered / count:6.1f}%")
    summary.append(f"{'rtl/ total':32s} {total:7d} {hit:7d} {100.0 * hit / total:6.1f}%")
    text = "\n".join(summary) + "\n"
    (out_dir / "coverage_summary.txt").write_text(text)
    print(text, end="")
    percent = 100.0 * hit / total
    if target is not None and percent < target:
        print(f"line coverage {percent:.1f}% is below the {target:.0f}% target")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="case names from tests/cases (default: all)")
    parser.add_argument("--release", action="store_true", help="run the long release versions")
    parser.add_argument("--coverage", action="store_true", help="build with line coverage and summarise rtl/")
    parser.add_argument("--coverage-target", type=float, default=None, help="fail below this line coverage")
    parser.add_argument("--netlist", help="run the basic case against this synthesized netlist")
    parser.add_argument("--list", action="store_true", help="list the cases and exit")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for every run")
    parser.add_argument("--jobs", type=int, default=1,
                        help="builds and simulations at once, unless make -j sets the number")
    parser.add_argument("--log-name", default="", help="subfolder for the logs of this invocation")
    parser.add_argument("--no-build", action="store_true", help="reuse the binary of the last build")
    parser.add_argument("--build-dir", default=None, help="build and log folder (default build/tb)")
    parser.add_argument("--rtl-dir", default=None, help="design sources instead of rtl/, for a changed copy")
    parser.add_argument("--known-failures", default=None,
                        help="file of runs that are known to fail, one 'name reason' per line; "
                             "the exit status is 0 when only these fail")
    args = parser.parse_args()
    global BUILD, RTL
    if args.build_dir:
        BUILD = Path(args.build_dir).resolve()
    if args.rtl_dir:
        RTL = Path(args.rtl_dir).resolve()
    known = {}
    if args.known_failures:
        try:
            known = read_known_failures(args.known_failures)
        except (OSError, RunError) as exc:
            print(f"ERROR {exc}")
            print("0 passed, 1 failed")
            return 1

    length = "release" if args.release else "ci"
    try:
        names = args.tests
        if args.netlist:
            names = names or ["basic"]
        groups = load_cases(names, length)
        if args.list:
            for _, runs, _ in groups:
                for name, test, settings, top in runs:
                    print(f"{name:24s} {test:16s} {top:16s} {json.dumps(settings)}")
            return 0
        if not shutil.which("verilator"):
            raise RunError("verilator is not installed")
        kind = "netlist" if args.netlist else ("coverage" if args.coverage else "rtl")
        if args.netlist and not Path(args.netlist).exists():
            raise RunError(f"missing netlist {Path(args.netlist).resolve()}")
        tops = sorted({top for _, runs, _ in groups for _, _, _, top in runs})
        if args.netlist and tops != [TOP]:
            raise RunError(f"the netlist run needs cases of {TOP} only, not {tops}")
        binaries = {}
        if args.no_build:
            for top in tops:
                binaries[top] = object_dir(kind, top) / f"V{top}"
                if not binaries[top].exists():
                    raise RunError(f"no binary at {binaries[top]}")
    except RunError as exc:
        print(f"ERROR {exc}")
        count = len(args.tests) if args.tests else 1
        print(f"0 passed, {count} failed")
        return 1

    log_dir = BUILD / f"logs_{kind}_{length}" / (args.log_name or "")
    log_dir.mkdir(parents=True, exist_ok=True)
    coverage_dir = None
    if args.coverage:
        coverage_dir = BUILD / "coverage"
        shutil.rmtree(coverage_dir, ignore_errors=True)
        coverage_dir.mkdir(parents=True)
    passed = failed = 0
    failed_names = []
    extra = [f"+{p.lstrip('+')}" for p in args.plusarg]
    slots = Slots(args.jobs)

    # The longest runs start first, so that they do not trail the short ones
    def run_items(top, binary):
        return [(run_weight(settings), name,
                 bind(run_case, binary, name, test, settings, log_dir, coverage_dir, extra), None)
                for _, runs, _ in groups for name, test, settings, run_top in runs if run_top == top]

    def built(top):
        def then(result):
            if isinstance(result, Exception):
                print(f"ERROR build {top}: {result}", flush=True)
                return []
            return run_items(top, result)
        return then

    if args.no_build:
        items = [item for top in tops for item in run_items(top, binaries[top])]
    else:
        # Every build goes ahead of every run, the top with the most run
        # time first
        load = {top: sum(run_weight(settings) for _, runs, _ in groups for _, _, settings, run_top in runs
                         if run_top == top) for top in tops}
        items = [(1e9 + load[top], f"build {top}",
                  bind(build, kind, args.netlist, args.coverage, top, slots.shared), built(top)) for top in tops]
    # Under make -j the jobserver alone limits the number at once
    workers = len(tops) + sum(len(runs) for _, runs, _ in groups) if slots.shared else args.jobs
    results = run_all(workers, slots, items)
    outcome = {}
    for _, runs, _ in groups:
        for name, _, _, _ in runs:
            result = results.get(name)
            if name not in results:
                print(f"{name:24s} FAIL  not built")
            elif isinstance(result, Exception):
                print(f"{name:24s} FAIL  {result}")
            outcome[name] = result is True
    for group, runs, compare in groups:
        for name, _, _, _ in runs:
            if outcome[name]:
                passed += 1
            else:
                failed += 1
                failed_names.append(name)
        if compare:
            logs = [log_dir / f"{name.replace('/', '_')}.log" for name, _, _, _ in runs]
            if compare_runs(group, logs, compare):
                passed += 1
            else:
                failed += 1
                failed_names.append(group)
    if args.coverage:
        try:
            if not coverage_summary(coverage_dir, BUILD, args.coverage_target):
                failed += 1
        except RunError as exc:
            print(f"ERROR {exc}")
            failed += 1
            failed_names.append("coverage")
    unexpected = [name for name in failed_names if name not in known]
    for name in failed_names:
        if name in known:
            print(f"KNOWN FAILURE {name}: {known[name]}")
    for name in unexpected:
        print(f"NEW FAILURE {name}")
    print(f"{passed} passed, {failed} failed")
    return 0 if not unexpected else 1


def read_known_failures(path):
    known = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            name, _, reason = text.partition(" ")
            if not reason.strip():
                raise RunError(f"{path}:{number}: a known failure needs a reason")
            known[name] = reason.strip()
    return known


if __name__ == "__main__":
    sys.exit(main())
