#!/usr/bin/env bash
# Unit tests of the link monitor
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/monitor/unit}
here=$root/sim/unit/monitor
. "$root/sim/unit/catch.sh"
rtl=${RTL_DIR:-$root/rtl}
failures=0

for tool in verilator iverilog vvp timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
mkdir -p "$out"

sources=("$rtl/hub_pkg.sv" "$rtl/replica_reset.sv" "$rtl/link_to_sys.sv" "$rtl/sys_to_link.sv" "$rtl/link_report.sv"
         "$rtl/link_monitor_totals.sv" "$rtl/link_monitor_history.sv" "$rtl/link_monitor.sv"
         "$here/tb_link_monitor.sv")

rm -rf "$out/tb_link_monitor"
verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j 2 --Mdir "$out/tb_link_monitor" \
  --top-module tb_link_monitor -o tb_link_monitor "${sources[@]}" > "$out/verilator.log" 2>&1 \
  || { echo "FAIL tb_link_monitor does not build, see $out/verilator.log"; exit 1; }
iverilog -g2012 -o "$out/tb_link_monitor.vvp" -s tb_link_monitor "${sources[@]}" > "$out/icarus.log" 2>&1 \
  || { echo "FAIL tb_link_monitor does not build in Icarus, see $out/icarus.log"; exit 1; }

# run LABEL EXPECT COMMAND...: a passing run ends with its PASS line and
# status 0, a run that must fail reports MESSAGE from EXPECT (fail:MESSAGE)
run() {
  local label=$1 expect=$2; shift 2
  local log=$out/$label.log status=0
  timeout 600 "$@" > "$log" 2>&1 || status=$?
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

binary=$out/tb_link_monitor/tb_link_monitor
for phase in 0 1; do
  run "monitor_phase${phase}_verilator" pass "$binary" "+sys_phase=$phase" "+verilator+seed+$((phase + 1))"
done
run monitor_icarus pass vvp -n "$out/tb_link_monitor.vvp"

# Bursts far above the port's rate, with one expected event too many in
# the planted run
run monitor_burst pass "$binary" +burst
run monitor_burst_icarus pass vvp -n "$out/tb_link_monitor.vvp" +burst

# Planted wrong expectations
for plant in "total:link 1 total 2 reads" "last_good:LAST_GOOD_ROUND_TRIP after the retrain" \
             "history:newest entry: one way [0-9]+, expected" "age:link [0-9] status word older than" \
             "status_in_reset:links up [0-9a-f]+ during a clk_link reset" \
             "late_release:release flops [01]+ [01]+ differ from rst_link"; do
  name=${plant%%:*}
  run "monitor_plant_$name" "fail:${plant#*:}" "$binary" "+plant=$name"
done
run monitor_plant_burst "fail:link 1 total 0 reads" "$binary" +burst +plant=burst

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures link monitor runs failed"
  exit 1
fi
echo "PASS all link monitor runs"
