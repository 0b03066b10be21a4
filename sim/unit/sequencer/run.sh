#!/usr/bin/env bash
# Unit test of the trigger sequencer, with planted wrong expectations that must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/sequencer/unit}
here=$root/sim/unit/sequencer
. "$root/sim/unit/catch.sh"
rtl=$root/rtl
failures=0

for tool in verilator timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
mkdir -p "$out"

files=("$rtl/hub_pkg.sv" "$rtl/link_to_sys.sv" "$rtl/sys_to_link.sv" "$rtl/trigger_queue.sv"
       "$rtl/trigger_scheduler.sv" "$rtl/replica_register.sv" "$rtl/time_base.sv" "$rtl/trigger_sequencer.sv" "$here/tb_sequencer.sv")

rm -rf "$out/tb_sequencer"
verilator --binary --timing -Wall -Wno-fatal --timescale 1ps/1ps -j 2 --Mdir "$out/tb_sequencer" \
  --top-module tb_sequencer -o tb_sequencer "${files[@]}" > "$out/tb_sequencer.verilator.log" 2>&1 \
  || { echo "FAIL tb_sequencer does not build, see $out/tb_sequencer.verilator.log"; exit 1; }

# run LABEL EXPECT ARGS...: a passing run ends with its PASS line and no
# FAIL line, an expected failure reports MESSAGE from EXPECT (fail:MESSAGE)
run() {
  local label=$1 expect=$2; shift 2
  local log=$out/$label.log status=0
  timeout 600 "$out/tb_sequencer/tb_sequencer" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL $label timed out"; failures=$((failures + 1)); return
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q '^PASS ' "$log" && ! grep -q '^FAIL' "$log"; then
      echo "pass $label"
    else
      echo "FAIL $label, see $log"; failures=$((failures + 1))
    fi
  else
    catch_check "$label" "$expect" "$log" || failures=$((failures + 1))
  fi
}

# Tick 0 is always even against clk_sys since clock_reset fixes the tick
# parity, so only that phase is a real start
run sequencer_parity0 pass +parity=0

# Each planted expectation breaks one check
sent="trigger [0-9a-f]+ for bit [0-9]+"
read="table trigger [0-9a-f]+ for bit [0-9]+ read in slot"
for plant in "tick:trigger handed over at tick" "deadline:$sent sent, expected" "free:$sent not sent" \
             "management:$sent not sent" "order:$sent sent, expected" "walk:$read" "bank:$read" \
             "count:SEQ_SKIPPED reads" "clear:SEQ_TABLE_SENT reads" "lead:read request for slot [0-9]+ names position" \
             "head:head time of the (table|register) queue"; do
  name=${plant%%:*}
  run "sequencer_plant_$name" "fail:${plant#*:}" +parity=0 "+plant=$name"
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL sequencer unit tests: $failures"
  exit 1
fi
echo "PASS sequencer unit tests"
