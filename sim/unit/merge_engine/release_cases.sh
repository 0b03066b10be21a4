#!/usr/bin/env bash
# Release-cycle cases of the merge engine, each run alone
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/sim/unit/merge_engine
rtl=${RTL_DIR:-$root/rtl}
out=${OUT:-$root/build/merge_engine/release_cases}
known_list=$root/tests/known_failures.txt
failures=0
known=0
passed=0

mkdir -p "$out"
sources=("$rtl/hub_pkg.sv" "$rtl/replica_register.sv" "$rtl/merge_counter.sv" "$rtl/merge_mux64.sv"
         "$rtl/merge_reorder.sv" "$rtl/merge_crossbar.sv" "$rtl/merge_engine.sv"
         "$root/sim/models/ecp5/LUT4.sv" "$root/sim/models/ecp5/PFUMX.sv" "$root/sim/models/ecp5/L6MUX21.sv"
         "$here/merge_release_cases_tb.sv")
rm -rf "$out/obj"
verilator --binary --timing --assert -j 2 -Wno-fatal -O2 --timescale 1ns/1ps \
  --top-module merge_release_cases_tb -Mdir "$out/obj" -o Vmerge_release_cases_tb "${sources[@]}" \
  > "$out/verilator.log" 2>&1 \
  || { echo "FAIL merge_release_cases_tb does not build, see $out/verilator.log"; exit 1; }
binary=$out/obj/Vmerge_release_cases_tb

# A failing run listed in the known failures is reported and let through
known_reason() {
  [ -r "$known_list" ] || { echo "FAIL $known_list is missing" >&2; exit 1; }
  awk -v name="$1" '$1 == name { $1 = ""; sub(/^ /, ""); print; exit }' "$known_list"
}

run() {
  local label=$1 expect=$2; shift 2
  local log=$out/$label.log status=0 reason
  timeout 300 "$binary" "$@" > "$log" 2>&1 || status=$?
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log"; then
      echo "pass $label"; passed=$((passed + 1))
    else
      reason=$(known_reason "$label")
      if [ -n "$reason" ]; then
        echo "KNOWN FAILURE $label: $reason"; known=$((known + 1))
      else
        echo "FAIL $label, see $log"; failures=$((failures + 1))
      fi
    fi
  else
    # A planted run must fail on its own message, not on any error
    if grep -q '^FAIL' "$log" && ! grep -q '^PASS' "$log" && grep -qF -- "$expect" "$log"; then
      echo "pass $label (fails as it must)"; passed=$((passed + 1))
    else
      echo "FAIL $label did not fail with '$expect', see $log"; failures=$((failures + 1))
    fi
  fi
}

# Release 1 cases, with group 2 beside them
run merge_release_e_plus_8 pass +case=e_plus_8
for at in 0 1 2; do
  run "merge_release_commit_$at" pass +case=commit +at=$at
done

# Results of each group in each cycle around both releases of an epoch.
# Crate c's result comes at + c cycles after the group-1 release strobe.
for at in -11 -3 5 13 21; do
  run "merge_release_group1_around_$at" pass +case=group1_around +at=$at
  run "merge_release_group2_around_$at" pass +case=group2_around +at=$at
done
run merge_release_group2_first pass +case=group2_first

# Commit armed in each cycle from the group-1 release to the group-2 release
for at in $(seq 0 20); do
  run "merge_release_commit_between_$at" pass +case=commit_between +at=$at
done

# clk_sys reset between the two releases, a register read in the first
# cycle after it
for at in 1 2 3 8 14 17; do
  run "merge_release_reset_between_$at" pass +case=reset_between +at=$at
done

run merge_release_restart pass +case=restart
run merge_release_counters pass +case=counters

# Planted wrong expectations
run merge_release_plant_second_copy \
  "e + 8 accepted in the release cycle of e: group-1 epoch 11 crate 0 payload" \
  +case=e_plus_8 +plant=second_copy
run merge_release_plant_arm_taken "write at 0: active bank" +case=commit +at=0 +plant=arm_taken
run merge_release_plant_arm_ignored "write at 2: active bank" +case=commit +at=2 +plant=arm_ignored
run merge_release_plant_late_in_other_release "group-2 results from -3: group-2 epoch 5 mask" \
  +case=group2_around +at=-3 +plant=late_in_other_release
run merge_release_plant_group2_swaps "commit armed 10 cycles after, group-2 bank: group-2 epoch 5 send bits" \
  +case=commit_between +at=10 +plant=group2_swaps
run merge_release_plant_reset_old_bank "reset at 17, group 2 of the same epoch: group-2 epoch 5 send bits" \
  +case=reset_between +at=17 +plant=reset_old_bank
run merge_release_plant_restart_keeps_group2 "after restart: group-2 epoch 4 mask" \
  +case=restart +plant=restart_keeps_group2
run merge_release_plant_group2_count_once "G2_LATE_COUNT: register 003a reads 2, expected 1" \
  +case=counters +plant=group2_count_once

echo "release-cycle runs: $passed passed, $failures failed, $known known failures"
if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures release-cycle runs failed"
  exit 1
fi
echo "PASS release-cycle runs, $known known failures"
