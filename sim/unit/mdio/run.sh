#!/usr/bin/env bash
# MDIO master unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/mdio/unit}
here=$root/sim/unit/mdio
. "$root/sim/unit/catch.sh"
files=("$root/rtl/mdio_master.sv" "$root/sim/models/model_mdio_phy.sv" "$here/tb_mdio.sv")
failures=0

for tool in verilator iverilog vvp timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
mkdir -p "$out"

rm -rf "$out/tb_mdio"
verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j 2 --Mdir "$out/tb_mdio" \
  --top-module tb_mdio -o tb_mdio "${files[@]}" > "$out/tb_mdio.verilator.log" 2>&1 \
  || { echo "FAIL tb_mdio does not build, see $out/tb_mdio.verilator.log"; exit 1; }
iverilog -g2012 -o "$out/tb_mdio.vvp" -s tb_mdio "${files[@]}" > "$out/tb_mdio.icarus.log" 2>&1 \
  || { echo "FAIL tb_mdio does not build in Icarus, see $out/tb_mdio.icarus.log"; exit 1; }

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
    if [ "$status" -eq 0 ] && grep -q '^PASS ' "$log" && ! grep -q 'FAIL\|ERROR' "$log"; then
      echo "pass $label"
    else
      echo "FAIL $label, see $log"; failures=$((failures + 1))
    fi
  else
    catch_check "$label" "$expect" "$log" || failures=$((failures + 1))
  fi
}

binary=$out/tb_mdio/tb_mdio

# The PHY's output delay at both ends of the clause 22 range, and 470 ns,
# which still lands before the first synchronizer flop takes the pin
run mdio_delay_300 pass "$binary" +mdio_phy_delay_ns=300
run mdio_delay_0 pass "$binary" +mdio_phy_delay_ns=0
run mdio_delay_470 pass "$binary" +mdio_phy_delay_ns=470
run mdio_icarus pass vvp -n "$out/tb_mdio.vvp" +mdio_phy_delay_ns=300

# Runs that must fail: read data arriving after the sample point, and a
# planted wrong expectation
run mdio_delay_490 "fail:read of register 4 gave status" "$binary" +mdio_phy_delay_ns=490
run mdio_plant_read_data "fail:read of register 4 gave status" "$binary" +plant=read_data

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures MDIO unit test runs failed"
  exit 1
fi
echo "PASS all MDIO unit test runs"
