#!/usr/bin/env bash
# Frame history unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/history/unit}
here=$root/sim/unit/history
. "$root/sim/unit/catch.sh"
cells=("$root"/sim/models/ecp5/{LUT4,PFUMX,L6MUX21}.sv)
files=("$root/rtl/hub_pkg.sv" "$root/rtl/history_mux8.sv" "$root/rtl/history_capture.sv" "${cells[@]}"
       "$here/tb_history.sv")
failures=0

for tool in verilator iverilog timeout yosys; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
mkdir -p "$out"

rm -rf "$out/tb_history"
verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j 2 --Mdir "$out/tb_history" \
  --top-module tb_history -o tb_history "${files[@]}" > "$out/tb_history.verilator.log" 2>&1 \
  || { echo "FAIL tb_history does not build, see $out/tb_history.verilator.log"; exit 1; }

# The unit itself must also build in Icarus, which the four-state run uses
iverilog -g2012 -o "$out/history_capture.vvp" -s history_capture "$root/rtl/hub_pkg.sv" \
  "$root/rtl/history_mux8.sv" "$root/rtl/history_capture.sv" "${cells[@]}" \
  > "$out/history_capture.icarus.log" 2>&1 \
  || { echo "FAIL history_capture does not build in Icarus, see $out/history_capture.icarus.log"; exit 1; }

# The slice-cell multiplexer against data[select] for every input, with
# Yosys's own cell models, and a copy with its PFUMX inputs swapped
proof() {
  yosys -q -l "$2" -p "read_verilog -sv -D NO_INCLUDES +/ecp5/common_sim.vh; read_verilog -sv $1; \
    read_verilog -sv $here/reference_mux8.sv; chparam -set W 3 history_mux8; hierarchy -check; \
    flatten -wb; miter -equiv -flatten -make_outputs reference_mux8 history_mux8 miter; \
    hierarchy -top miter; sat -verify -prove trigger 0 -show-ports miter" > /dev/null 2>&1
}
if proof "$root/rtl/history_mux8.sv" "$out/mux_proof.log"; then
  echo "pass history_mux_proof"
else
  echo "FAIL history_mux_proof, see $out/mux_proof.log"; failures=$((failures + 1))
fi
sed 's/\.ALUT(pair\[2 \* i + 1\]), \.BLUT(pair\[2 \* i\])/.ALUT(pair[2 * i]), .BLUT(pair[2 * i + 1])/' \
  "$root/rtl/history_mux8.sv" > "$out/planted_mux8.sv"
if cmp -s "$root/rtl/history_mux8.sv" "$out/planted_mux8.sv"; then
  echo "FAIL the multiplexer plant found nothing to change"; failures=$((failures + 1))
elif proof "$out/planted_mux8.sv" "$out/planted_mux_proof.log" || ! grep -q 'model found: FAIL' "$out/planted_mux_proof.log"; then
  echo "FAIL history_mux_plant did not fail, see $out/planted_mux_proof.log"; failures=$((failures + 1))
else
  echo "pass history_mux_plant (fails as it must)"
fi

# run LABEL EXPECT COMMAND...: a passing run ends with its PASS line and
# status 0, and a run that must fail reports MESSAGE from EXPECT (fail:MESSAGE)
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
    catch_check "$label" "$expect" "$log" || failures=$((failures + 1))
  fi
}

binary=$out/tb_history/tb_history

run history pass "$binary"
run history_plant_time "fail:entry [0-9]+ is [0-9a-f]+, expected" "$binary" +plant=time
run history_plant_limit "fail:limit capture ended at" "$binary" +plant=limit
run history_plant_group "fail:entry [0-9]+ is [0-9a-f]+, expected" "$binary" +plant=group
run history_plant_send "fail:entry [0-9]+ is [0-9a-f]+, expected" "$binary" +plant=send

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures frame history unit test runs failed"
  exit 1
fi
echo "PASS all frame history unit test runs"
