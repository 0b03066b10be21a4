#!/usr/bin/env bash
# Frame history unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/history/unit}
here=$root/sim/unit/history
files=("$root/rtl/hub_pkg.sv" "$root/rtl/history_capture.sv" "$here/tb_history.sv")
failures=0

for tool in verilator iverilog timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
mkdir -p "$out"

rm -rf "$out/tb_history"
verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j 2 --Mdir "$out/tb_history" \
  --top-module tb_history -o tb_history "${files[@]}" > "$out/tb_history.verilator.log" 2>&1 \
  || { echo "FAIL tb_history does not build, see $out/tb_history.verilator.log"; exit 1; }

# The unit itself must also build in Icarus, which the four-state run uses
iverilog -g2012 -o "$out/history_capture.vvp" -s history_capture "$root/rtl/hub_pkg.sv" \
  "$root/rtl/history_capture.sv" > "$out/history_capture.icarus.log" 2>&1 \
  || { echo "FAIL history_capture does not build in Icarus, see $out/history_capture.icarus.log"; exit 1; }

# run LABEL EXPECT COMMAND...: a passing run ends with its PASS line and
# status 0, and a run that must fail prints FAIL lines and no PASS line
run() {
  local label=$1 expect=$2; shift 2
  local log=$out/$label.log status=0
  timeout 600 "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL $label timed out"; failures=$((failures + 1)); return
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q '^PASS ' "$log" && ! grep -q 'FAIL' "$log"; then
      echo "pass $label"
    else
      echo "FAIL $label, see $log"; failures=$((failures + 1))
    fi
  else
    if grep -q 'FAIL' "$log" && ! grep -q '^PASS ' "$log"; then
      echo "pass $label (fails as it must)"
    else
      echo "FAIL $label did not fail, see $log"; failures=$((failures + 1))
    fi
  fi
}

binary=$out/tb_history/tb_history

run history pass "$binary"
run history_plant_time fail "$binary" +plant=time
run history_plant_limit fail "$binary" +plant=limit

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures frame history unit test runs failed"
  exit 1
fi
echo "PASS all frame history unit test runs"
