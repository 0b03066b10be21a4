#!/usr/bin/env bash
# Unit test of the upstream port's crate side, with runs that must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/upstream_tx}
here=$root/sim/unit/upstream_tx
rtl=$root/rtl
failures=0

for tool in verilator timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
mkdir -p "$out"

rm -rf "$out/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j 2 -O2 \
  --Mdir "$out/obj" --top-module tb_upstream_crate_side -o tb_upstream_crate_side \
  "$rtl/hub_pkg.sv" "$rtl/link_code_pkg.sv" "$root/sim/models/model_pkg.sv" \
  "$rtl/link_to_sys.sv" "$rtl/sys_to_link.sv" "$rtl/trigger_queue.sv" "$rtl/trigger_scheduler.sv" "$rtl/replica_register.sv" "$rtl/time_base.sv" \
  "$rtl/upstream_transmitter.sv" "$rtl/upstream_crate_side.sv" \
  "$root/sim/models/ecp5/ODDRX2F.sv" "$here/tb_upstream_crate_side.sv" \
  > "$out/build.log" 2>&1 || { echo "FAIL tb_upstream_crate_side does not build, see $out/build.log"; exit 1; }

# run LABEL EXPECT ARGS...: a pass needs the PASS line and no FAIL line, a
# planted fault must print FAIL lines and no PASS line
run() {
  local label=$1 expect=$2; shift 2
  local log=$out/$label.log status=0
  timeout 600 "$out/obj/tb_upstream_crate_side" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL $label timed out"; failures=$((failures + 1)); return
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q '^PASS ' "$log" && ! grep -q '^FAIL' "$log"; then
      echo "pass $label: $(grep '^arrival' "$log")"
    else
      echo "FAIL $label, see $log"; failures=$((failures + 1))
    fi
  else
    if grep -q '^FAIL' "$log" && ! grep -q '^PASS ' "$log"; then
      echo "pass $label (fails as it must)"
    else
      echo "FAIL $label did not fail, see $log"; failures=$((failures + 1))
    fi
  fi
}

run seed_1 pass +verilator+seed+1
run seed_2 pass +verilator+seed+2
run seed_3 pass +verilator+seed+3
run link_reset pass +verilator+seed+4 +link_reset
run probe_loss pass +verilator+seed+5 +probe_loss
for fault in turnaround echo delta boundary hold align register slot; do
  run "plant_$fault" fail +verilator+seed+1 +plant=$fault
done
run plant_reset_delta fail +verilator+seed+4 +link_reset +plant=delta
run plant_probe fail +verilator+seed+5 +probe_loss +plant=probe
run stale_decision fail +verilator+seed+1 +stale_decision
run every_epoch_tick fail +verilator+seed+1 +every_epoch_tick

if [ "$failures" -ne 0 ]; then
  echo "FAIL upstream_tx: $failures runs"
  exit 1
fi
echo "PASS upstream_tx"
