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
      echo "pass $label"
    else
      reason=$(known_reason "$label")
      if [ -n "$reason" ]; then
        echo "KNOWN FAILURE $label: $reason"; known=$((known + 1))
      else
        echo "FAIL $label, see $log"; failures=$((failures + 1))
      fi
    fi
  else
    if grep -q '^FAIL' "$log" && ! grep -q '^PASS' "$log"; then
      echo "pass $label (fails as it must)"
    else
      echo "FAIL $label did not fail, see $log"; failures=$((failures + 1))
    fi
  fi
}

for name in e_plus_8 commit_0 commit_1 commit_2; do
  run "merge_release_$name" pass "+case=$name"
done

# Planted wrong expectations
run merge_release_plant_second_copy fail +case=e_plus_8 +plant=second_copy
run merge_release_plant_arm_taken fail +case=commit_0 +plant=arm_taken
run merge_release_plant_arm_ignored fail +case=commit_2 +plant=arm_ignored

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures release-cycle runs failed"
  exit 1
fi
echo "PASS release-cycle runs, $known known failures"
