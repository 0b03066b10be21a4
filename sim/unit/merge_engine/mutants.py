#!/usr/bin/env python3
"""Plant known bugs in copies of the merge engine and check that the unit test fails on each."""

import argparse
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ["hub_pkg.sv", "replica_register.sv", "merge_counter.sv", "merge_mux64.sv",
       "merge_reorder.sv", "merge_crossbar.sv", "merge_engine.sv"]

# name, file, original text, planted text
MUTANTS = [
    ("frame one cycle early", "merge_engine.sv",
     "merged_valid <= scan_last_pipe[2];", "merged_valid <= scan_last_pipe[1];"),
    ("duplicate replaces the first result", "merge_reorder.sv",
     "    if (accept)\n      entries", "    if (result_valid && !is_late && !is_early)\n      entries"),
    ("scan bank taken before the swap", "merge_engine.sv",
     "scan_bank  <= release_bank;", "scan_bank  <= active_bank;"),
    ("crossbar lanes reversed", "merge_crossbar.sv",
     ".d   (table_word[9*lane +: 6]),", ".d   (table_word[9*(3-lane) +: 6]),"),
    ("late counter counts idle cycles", "merge_reorder.sv",
     "late_event      = result_valid && synced[result_group] && is_late;",
     "late_event      = synced[result_group] && is_late;"),
    ("shadow writes accepted while pending", "merge_engine.sv",
     "shadow_write && table_hit && !commit_pending;", "shadow_write && table_hit;"),
    ("request accepted during reset", "merge_engine.sv",
     "request <= !rst_sys && reg_select && reg_req;", "request <= reg_select && reg_req;"),
    ("window moves in the release cycle", "merge_reorder.sv",
     "if (release_ahead && release_group_ahead == incoming_group) begin",
     "if (release_ahead && release_group_ahead != incoming_group) begin"),
    ("results taken before the first release", "merge_reorder.sv",
     "assign in_window  = synced[result_group] && !is_late && !is_early;",
     "assign in_window  = !is_late && !is_early;"),
    ("epochs compared without wrap", "merge_reorder.sv",
     "behind <= offset[39];",
     "behind <= incoming_epoch[39:0] < next_epoch_ahead[incoming_group];"),
    ("absent source not masked", "merge_reorder.sv",
     "source_payload <= present ? held_payload : '0;", "source_payload <= held_payload;"),
]


def run(build, name, file_name, original, planted, seed):
    work = build / name.replace(" ", "_")
    if work.exists():
        shutil.rmtree(work)
    (work / "rtl").mkdir(parents=True)
    for rtl in RTL:
        shutil.copy(ROOT / "rtl" / rtl, work / "rtl" / rtl)
    target = work / "rtl" / file_name
    text = target.read_text()
    if text.count(original) != 1:
        raise SystemExit(f"{name}: expected one match in {file_name}, found {text.count(original)}")
    target.write_text(text.replace(original, planted))

    models = [str(ROOT / "sim" / "models" / "ecp5" / f"{cell}.sv") for cell in ("LUT4", "PFUMX", "L6MUX21")]
    sources = [str(work / "rtl" / rtl) for rtl in RTL] + models + [str(HERE / "merge_engine_tb.sv")]
    build_log = work / "verilator.log"
    with build_log.open("w") as log:
        built = subprocess.run(
            ["verilator", "--binary", "--timing", "--assert", "-j", "0", "-Wno-fatal", "-O2",
             "--timescale", "1ns/1ps", "--top-module", "merge_engine_tb",
             "-Mdir", str(work / "obj"), "-o", "Vmerge_engine_tb"] + sources,
            stdout=log, stderr=subprocess.STDOUT, timeout=900)
    if built.returncode != 0:
        raise SystemExit(f"{name}: build failed, see {build_log}")

    result = subprocess.run([str(work / "obj" / "Vmerge_engine_tb"), f"+seed={seed}"],
                            capture_output=True, text=True, timeout=600)
    (work / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if "PASS" in lines:
        return False
    if result.returncode == 0 and not any(line.startswith("FAIL") for line in lines):
        raise SystemExit(f"{name}: no verdict in the output, see {work / 'run.log'}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "merge_engine" / "mutants"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", default="", help="run the bugs whose name holds this text")
    args = parser.parse_args()
    build = pathlib.Path(args.build)

    missed = []
    selected = [mutant for mutant in MUTANTS if args.only in mutant[0]]
    if not selected:
        raise SystemExit(f"no planted bug matches '{args.only}'")
    for name, file_name, original, planted in selected:
        caught = run(build, name, file_name, original, planted, args.seed)
        print(f"{'caught' if caught else 'MISSED'}: {name}")
        if not caught:
            missed.append(name)
    if missed:
        print(f"{len(missed)} of {len(selected)} planted bugs missed")
        return 1
    print(f"all {len(selected)} planted bugs caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
