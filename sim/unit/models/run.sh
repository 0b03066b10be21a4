#!/usr/bin/env bash
# Lint, build and run the verification model self-tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/models
mkdir -p "$out"
cd "$root"
. sim/unit/catch.sh

for tool in verilator iverilog vvp timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL missing tool $tool"; exit 1; }
done

verilator --version
{ iverilog -V 2>&1 || true; } | sed -n 1p

sources=(
  sim/unit/models/waivers.vlt
  rtl/hub_pkg.sv
  rtl/link_code_pkg.sv
  rtl/link_receiver.sv
  sim/models/model_pkg.sv
  sim/models/model_line_monitor.sv
  sim/models/model_cable.sv
  sim/models/model_crate.sv
  sim/models/model_cleaner.sv
)
tests=(tb_coding tb_link tb_cleaner)
seeds=${SEEDS:-20}
failures=0

# Lint every model and testbench as its own top
for top in model_crate model_cable model_cleaner model_line_monitor "${tests[@]}"; do
  if ! verilator --lint-only --timing -Wall --timescale 1ps/1ps --top-module "$top" "${sources[@]}" \
       sim/unit/models/tb_*.sv > "$out/lint_$top.log" 2>&1; then
    echo "FAIL lint $top (see $out/lint_$top.log)"
    failures=$((failures + 1))
  fi
done

# Verilator builds
for test in "${tests[@]}"; do
  rm -rf "$out/obj_$test"
  if ! verilator --binary --timing -Wall --timescale 1ps/1ps -j 8 -Mdir "$out/obj_$test" \
       --top-module "$test" -o "$test" "${sources[@]}" "sim/unit/models/$test.sv" > "$out/build_$test.log" 2>&1; then
    echo "FAIL build $test (see $out/build_$test.log)"
    failures=$((failures + 1))
  fi
done

# A run passes only with exit status 0 and its own PASSED line
expect_pass() {
  local name=$1 test=$2
  shift 2
  if timeout 600 "$@" > "$out/$name.log" 2>&1 && grep -q "^$test PASSED" "$out/$name.log"; then
    echo "pass $name: $(grep -E '^[0-9]+ checks' "$out/$name.log")"
  else
    echo "FAIL $name (see $out/$name.log)"
    failures=$((failures + 1))
  fi
}

# A planted fault must stop the run, not by the time-out, and name the
# check that caught it
expect_fail() {
  local name=$1 check=$2 status=0
  shift 2
  timeout 600 "$@" > "$out/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ]; then
    echo "FAIL $name: planted fault not caught"
    failures=$((failures + 1))
  elif [ "$status" -eq 124 ]; then
    echo "FAIL $name timed out"
    failures=$((failures + 1))
  else
    catch_check "$name" "fail:$check:" "$out/$name.log" || failures=$((failures + 1))
  fi
}

expect_pass verilator_tb_coding tb_coding "$out/obj_tb_coding/tb_coding"
expect_pass verilator_tb_cleaner tb_cleaner "$out/obj_tb_cleaner/tb_cleaner"
for seed in $(seq 1 "$seeds"); do
  expect_pass "verilator_tb_link_seed$seed" tb_link "$out/obj_tb_link/tb_link" "+seed=$seed"
done

expect_fail plant_vector code_vector "$out/obj_tb_coding/tb_coding" +plant=vector
expect_fail plant_class decoder_class "$out/obj_tb_coding/tb_coding" +plant=class
expect_fail plant_lock lock_delay "$out/obj_tb_cleaner/tb_cleaner" +plant=lock
expect_fail plant_crc trigger_fire "$out/obj_tb_link/tb_link" +plant=crc
expect_fail plant_result result_slot "$out/obj_tb_link/tb_link" +plant=result
expect_fail plant_phase echo_at_reset_delay "$out/obj_tb_link/tb_link" +plant=phase
expect_fail plant_drift crate_drift "$out/obj_tb_link/tb_link" +plant=drift
expect_fail plant_window crate_errors "$out/obj_tb_link/tb_link" +plant=window

# Icarus, four-state
for test in "${tests[@]}"; do
  if iverilog -g2012 -o "$out/$test.vvp" -s "$test" "${sources[@]:1}" "sim/unit/models/$test.sv" \
       > "$out/icarus_build_$test.log" 2>&1; then
    expect_pass "icarus_$test" "$test" vvp -n "$out/$test.vvp"
  else
    echo "FAIL icarus build $test (see $out/icarus_build_$test.log)"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "$failures failures"
  exit 1
fi
echo "all model self-tests passed"
