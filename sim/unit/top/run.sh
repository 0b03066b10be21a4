#!/usr/bin/env bash
# Unit tests for the ECP5 models and the top-level infrastructure
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/top/unit}
models=("$root"/sim/models/ecp5/*.sv)
here=$root/sim/unit/top
. "$root/sim/unit/catch.sh"
rtl=$root/rtl
failures=0

for tool in verilator iverilog vvp timeout perl; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
mkdir -p "$out"

build_verilator() {
  local name=$1; shift
  rm -rf "$out/$name"
  verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j 4 --Mdir "$out/$name" \
    --top-module "$name" -o "$name" "$@" > "$out/$name.verilator.log" 2>&1 \
    || { echo "FAIL $name does not build, see $out/$name.verilator.log"; exit 1; }
}

build_icarus() {
  local name=$1; shift
  iverilog -g2012 -o "$out/$name.vvp" -s "$name" "$@" > "$out/$name.icarus.log" 2>&1 \
    || { echo "FAIL $name does not build in Icarus, see $out/$name.icarus.log"; exit 1; }
}

# run LABEL EXPECT COMMAND...: EXPECT is pass or fail:MESSAGE. A run passes
# only when it ends with its PASS line and exit status 0; an expected
# failure must report MESSAGE, print no PASS line and not time out.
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

# Primitive models
build_verilator tb_ecp5_models "${models[@]}" "$here/tb_ecp5_models.sv"
build_icarus tb_ecp5_models "${models[@]}" "$here/tb_ecp5_models.sv"
run models_verilator pass "$out/tb_ecp5_models/tb_ecp5_models"
run models_icarus pass vvp -n "$out/tb_ecp5_models.vvp"

# Start-up with both divider phases, and with the phase steps blocked
build_verilator tb_clock_reset "${models[@]}" "$rtl/replica_reset.sv" "$rtl/replica_register.sv" "$rtl/clock_reset.sv" "$rtl/parent_clocks.sv" "$here/tb_clock_reset.sv"
build_icarus tb_clock_reset "${models[@]}" "$rtl/replica_reset.sv" "$rtl/replica_register.sv" "$rtl/clock_reset.sv" "$rtl/parent_clocks.sv" "$here/tb_clock_reset.sv"
for phase in 0 1; do
  run "clock_reset_phase${phase}_verilator" pass "$out/tb_clock_reset/tb_clock_reset" "+clkdivf_phase=$phase"
  run "clock_reset_phase${phase}_icarus" pass vvp -n "$out/tb_clock_reset.vvp" "+clkdivf_phase=$phase"
done
# Tick parity detector route swept across the 4 ns window
for route in 500 1500 2500 3500; do
  run "clock_reset_detector_route_${route}ps" pass "$out/tb_clock_reset/tb_clock_reset" \
    +clkdivf_phase=0 "+detector_route_ps=$route"
done
for route in 4500 6000 11000; do
  run "clock_reset_detector_route_${route}ps" "fail:link_phase marks the odd ticks" "$out/tb_clock_reset/tb_clock_reset" \
    +clkdivf_phase=0 "+detector_route_ps=$route"
done
# Probe route of the divider phase check swept across the 3.5 ns from a
# clk_link edge to the next probe edge, in both divider phases. Beyond it
# the detector takes the wrong phase for the right one, until the route
# reaches 7.5 ns and the toggle aliases a whole clk_link period later.
for route in 500 1500 2500 3250; do
  for phase in 0 1; do
    run "clock_reset_phase${phase}_probe_route_${route}ps" pass "$out/tb_clock_reset/tb_clock_reset" \
      "+clkdivf_phase=$phase" "+probe_route_ps=$route"
  done
  corrected=$(cat "$out"/clock_reset_phase[01]_probe_route_${route}ps.log | grep -c 'corrected 1,' || true)
  if [ "$corrected" -eq 1 ]; then
    echo "pass one of the two divider phases corrected with a ${route} ps probe route"
  else
    echo "FAIL $corrected of the two divider phases corrected with a ${route} ps probe route"
    failures=$((failures + 1))
  fi
done
for route in 3750 5000 7000; do
  for phase in 0 1; do
    run "clock_reset_phase${phase}_probe_route_${route}ps" "fail:detector verdict matches the measured phase" "$out/tb_clock_reset/tb_clock_reset" \
      "+clkdivf_phase=$phase" "+probe_route_ps=$route"
  done
done
run clock_reset_blocked_fault pass "$out/tb_clock_reset/tb_clock_reset" +clkdivf_phase=1 +block_steps +expect_fault
run clock_reset_blocked_unexpected "fail:no start-up phase fault" "$out/tb_clock_reset/tb_clock_reset" +clkdivf_phase=1 +block_steps
run clock_reset_wrong_null_more "fail:registered null compare" "$out/tb_clock_reset/tb_clock_reset" +clkdivf_phase=1 +wrong_null_more
run clock_reset_late_port_reset "fail:rst_link copy differs from rst_link" "$out/tb_clock_reset/tb_clock_reset" +clkdivf_phase=1 +late_port_reset
# One port's copy of link_hold a clk_sys edge late, which the rst_link copy
# check cannot see
run clock_reset_stale_port_hold "fail:port hold copies differ from link_hold" "$out/tb_clock_reset/tb_clock_reset" +clkdivf_phase=1 +stale_port_hold
run clock_reset_wrong_clock_seen "fail:registered clock-seen flag" "$out/tb_clock_reset/tb_clock_reset" +clkdivf_phase=1 +wrong_clock_seen
run clock_reset_wrong_search_compare "fail:registered search compares" "$out/tb_clock_reset/tb_clock_reset" +clkdivf_phase=1 +wrong_search_compare
run clock_reset_wrong_stable_compare "fail:registered search compares" "$out/tb_clock_reset/tb_clock_reset" +clkdivf_phase=1 +wrong_stable_compare
run clock_reset_stale_phase_valid "fail:registered phase valid flag" "$out/tb_clock_reset/tb_clock_reset" +clkdivf_phase=1 +stale_phase_valid
# Main PLL lock lost part way through the correction and through the
# start-up null. The PLL model keeps its steps over the relock, so without
# the reload of the static phases the first restart settles off its phase.
for step in 8 24; do
  run "clock_reset_lock_loss_at_step_${step}" pass "$out/tb_clock_reset/tb_clock_reset" \
    +clkdivf_phase=1 "+lock_loss_at_step=$step"
done
run clock_reset_lock_loss_without_reload "fail:final clk_sys phase midway between clk_link rising edges" "$out/tb_clock_reset/tb_clock_reset" \
  +clkdivf_phase=1 +lock_loss_at_step=8 +skip_reload
run clock_reset_lock_loss_in_null pass "$out/tb_clock_reset/tb_clock_reset" \
  +clkdivf_phase=1 +parent_phase_ps=1300 +lock_loss_in_null
# Every run returns the parent clock 1 ns later than before the loss, and
# the null after the return must put the grid back
run clock_reset_return_shift_1700ps pass "$out/tb_clock_reset/tb_clock_reset" \
  +clkdivf_phase=0 +parent_phase_ps=700 +return_shift_ps=1700
run clock_reset_return_without_null "fail:sub-bit phase nulled again after the return" "$out/tb_clock_reset/tb_clock_reset" +clkdivf_phase=0 +skip_return_null
# A loss of the parent clock inside the return null lets its rounds finish.
# The same run on a parent_clocks that cuts the rounds short must fail.
run clock_reset_loss_in_return_null pass "$out/tb_clock_reset/tb_clock_reset" +clkdivf_phase=0 +loss_in_return_null
cut=$out/cut_null
mkdir -p "$cut"
sed 's/if (state != P_NULL) begin/if (1'"'"'b1) begin/' "$rtl/parent_clocks.sv" > "$cut/parent_clocks.sv"
if cmp -s "$rtl/parent_clocks.sv" "$cut/parent_clocks.sv"; then
  echo "FAIL the cut-null plant found nothing to change in parent_clocks.sv"; exit 1
fi
rm -rf "$cut/obj"
verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j 4 --Mdir "$cut/obj" --top-module tb_clock_reset \
  -o tb_clock_reset "${models[@]}" "$rtl/replica_reset.sv" "$rtl/replica_register.sv" "$rtl/clock_reset.sv" "$cut/parent_clocks.sv" \
  "$here/tb_clock_reset.sv" > "$cut/verilator.log" 2>&1 \
  || { echo "FAIL the cut-null plant does not build, see $cut/verilator.log"; exit 1; }
run clock_reset_loss_in_return_null_cut "fail:rounds ended in full" "$cut/obj/tb_clock_reset" +clkdivf_phase=0 +loss_in_return_null

# Main PLL lock lost at every step of the start-up correction and of the
# null, one loss in each pass, in both divider phases
build_verilator tb_lock_loss "${models[@]}" "$rtl/replica_reset.sv" "$rtl/replica_register.sv" "$rtl/clock_reset.sv" "$here/tb_lock_loss.sv"
for phase in 0 1; do
  run "lock_loss_correction_phase${phase}" pass "$out/tb_lock_loss/tb_lock_loss" "+clkdivf_phase=$phase"
done
run lock_loss_correction_plant_phase "fail:[0-9]+ clk_link edges out of reset with clk_sys off its phase" "$out/tb_lock_loss/tb_lock_loss" +clkdivf_phase=1 +lock_loss_at=0 +plant=phase
run lock_loss_correction_plant_ready "fail:[0-9]+ clock edges with a domain out of reset before the phase check passed" "$out/tb_lock_loss/tb_lock_loss" +clkdivf_phase=1 +lock_loss_at=0 +plant=ready

# Exactly one divider phase needs the correction
corrected=$(cat "$out"/clock_reset_phase[01]_verilator.log | grep -c 'corrected 1,' || true)
if [ "$corrected" -eq 1 ]; then
  echo "pass one of the two divider phases corrected"
else
  echo "FAIL $corrected of the two divider phases corrected"; failures=$((failures + 1))
fi

# Crossings
build_verilator tb_crossings "$rtl/link_to_sys.sv" "$rtl/sys_to_link.sv" "$root/sim/tb/crossing_checks.sv" \
  "$here/tb_crossings.sv"
build_icarus tb_crossings "$rtl/link_to_sys.sv" "$rtl/sys_to_link.sv" "$root/sim/tb/crossing_checks.sv" \
  "$here/tb_crossings.sv"
run crossings_verilator pass "$out/tb_crossings/tb_crossings"
run crossings_icarus pass vvp -n "$out/tb_crossings.vvp"
run crossings_wrong_phase "fail:link_to_sys stage changed on the clk_link edge just before clk_sys" "$out/tb_crossings/tb_crossings" +wrong_phase
run crossings_pause pass "$out/tb_crossings/tb_crossings" +pause
run crossings_pause_wrong_phase "fail:sys_to_link captured data that changed 4 ns before" "$out/tb_crossings/tb_crossings" +pause +wrong_phase

# Time base
time_base_files=("$rtl/hub_pkg.sv" "$rtl/replica_register.sv" "$rtl/trigger_queue.sv" "$rtl/trigger_scheduler.sv" "$rtl/time_base.sv")
build_verilator tb_time_base "${time_base_files[@]}" "$here/tb_time_base.sv"
build_icarus tb_time_base "${time_base_files[@]}" "$here/tb_time_base.sv"
run time_base_verilator pass "$out/tb_time_base/tb_time_base"
run time_base_icarus pass vvp -n "$out/tb_time_base.vvp"
run time_base_wrong_period "fail:align pair at slot" "$out/tb_time_base/tb_time_base" +wrong_period
run time_base_early_offset "fail:offset switch slot" "$out/tb_time_base/tb_time_base" +early_offset
run time_base_late_period "fail:slot [0-9]+: align [01] hub align [01], expected" "$out/tb_time_base/tb_time_base" +late_period
run time_base_early_slot_end "fail:registered slot end" "$out/tb_time_base/tb_time_base" +early_slot_end
run time_base_stale_result_ahead "fail:entering result flag" "$out/tb_time_base/tb_time_base" +stale_result_ahead
run time_base_stale_origin_ahead "fail:entering origin flag" "$out/tb_time_base/tb_time_base" +stale_origin_ahead
run time_base_stale_origin_copy "fail:origin copy at tick" "$out/tb_time_base/tb_time_base" +stale_origin_copy
run time_base_early_hold_off "fail:compare hold-off of the slot counters" "$out/tb_time_base/tb_time_base" +early_hold_off
# Planted wrong expectations for the group-2 flags, the epoch position, the
# group-2 release, hub windows that ignore slot n + 6 and a management slot
# one slot late
for plant in "group2_slot:next_group2_result_slot" "position:next_position" \
             "group2_release:group-2 release after its result slot" "hub_n6:free slot for triggers" \
             "management_late:management slot"; do
  name=${plant%%:*}
  run "time_base_plant_$name" "fail:${plant#*:}" "$out/tb_time_base/tb_time_base" "+plant=$name"
done
# restart_slot held at its old value past the new origin, and a restart
# read left out
run time_base_stale_restart_slot "fail:restart match at tick" "$out/tb_time_base/tb_time_base" +stale_restart_slot
run time_base_missed_restart_read "fail:no restart read after" "$out/tb_time_base/tb_time_base" +missed_restart_read
# Second epoch accepted around the restart read of the first. The first
# accept comes in slot 0, so its origin is 64 and its restart_match is read
# at tick 1 of slot 67. The match lags a new origin by three ticks, so the
# accepts at slot 66 tick 39 and slot 67 tick 0 are the two that would see
# the old match if the read were not held off after an accept. From tick 2
# of slot 67 on the first origin's restart has been given and stands, and
# the second origin gets its own.
for at in 66,38 66,39 67,0 67,1 67,2 67,3; do
  run "time_base_second_accept_${at/,/_}" pass "$out/tb_time_base/tb_time_base" "+second_accept_at=$at"
done
# Accepts around the slot end at which origin 64 would enter the slot
# pipeline. The one at tick 37 leaves origin_match a tick stale where the
# entering flags are built, so only the accept guard keeps them right.
for at in 60,36 60,37 60,38 60,39; do
  run "time_base_second_accept_${at/,/_}" pass "$out/tb_time_base/tb_time_base" "+second_accept_at=$at"
done
# A time base whose origin flag ignores an accept of the tick before
planted=$out/unguarded_origin_flag
mkdir -p "$planted"
sed 's/origin_match \&\& !accept_next \&\& !accept_recent\[0\] \&\& /origin_match \&\& !accept_next \&\& /' \
  "$rtl/time_base.sv" > "$planted/time_base.sv"
if cmp -s "$rtl/time_base.sv" "$planted/time_base.sv"; then
  echo "FAIL the origin flag plant found nothing to change in time_base.sv"; exit 1
fi
rm -rf "$planted/obj"
verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j 4 --Mdir "$planted/obj" --top-module tb_time_base \
  -o tb_time_base "${time_base_files[@]:0:4}" "$planted/time_base.sv" "$here/tb_time_base.sv" > "$planted/verilator.log" 2>&1 \
  || { echo "FAIL the origin flag plant does not build, see $planted/verilator.log"; exit 1; }
run time_base_second_accept_60_37_unguarded "fail:entering origin flag" "$planted/obj/tb_time_base" +second_accept_at=60,37
run time_base_second_accept_67_2_superseded "fail:restart at O \+ 3 of the first origin only when accepted from its tick 2" \
  "$out/tb_time_base/tb_time_base" +second_accept_at=67,2 +plant=superseded_restart
# A time base that takes an accept in the tick of the restart pulse as
# already served gives the second origin no restart
planted=$out/standing_restart
mkdir -p "$planted"
perl -0pe 's/if \(epoch_accept\)\n(\s*)restart_pending <= 1.b1;/if (epoch_accept \&\& !epoch_restart)\n${1}restart_pending <= 1\x27b1;/' \
  "$rtl/time_base.sv" > "$planted/time_base.sv"
if cmp -s "$rtl/time_base.sv" "$planted/time_base.sv"; then
  echo "FAIL the standing restart plant found nothing to change in time_base.sv"; exit 1
fi
rm -rf "$planted/obj"
verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j 4 --Mdir "$planted/obj" --top-module tb_time_base \
  -o tb_time_base "${time_base_files[@]:0:4}" "$planted/time_base.sv" "$here/tb_time_base.sv" > "$planted/verilator.log" 2>&1 \
  || { echo "FAIL the standing restart plant does not build, see $planted/verilator.log"; exit 1; }
run time_base_second_accept_67_2_not_rearmed "fail:one restart at O \+ 3 of the second origin" "$planted/obj/tb_time_base" \
  +second_accept_at=67,2
run time_base_second_accept_67_0_icarus pass vvp -n "$out/tb_time_base.vvp" +second_accept_at=67,0
for at in 66,39 67,0; do
  label="time_base_second_accept_${at/,/_}_unguarded"
  run "$label" "fail:one restart at O \+ 3 of the second origin" "$out/tb_time_base/tb_time_base" "+second_accept_at=$at" +restart_read_unguarded
  if ! grep -q '^FAIL no restart at O + 3 of the first origin' "$out/$label.log"; then
    echo "FAIL $label did not fail on the second accept check"; failures=$((failures + 1))
  fi
done

# Return-delay frames of a crate port's transmitter around epoch-length
# accepts, and a planted F rule that lets F stand at position 2
return_delay_files=("${time_base_files[@]}" "$root/sim/models/model_pkg.sv" "$rtl/link_code_pkg.sv"
  "$rtl/link_byte_mux.sv" "$rtl/link_transmitter.sv" "$root/sim/models/ecp5/LUT4.sv"
  "$root/sim/models/ecp5/PFUMX.sv" "$root/sim/models/ecp5/L6MUX21.sv")
build_verilator tb_return_delay "${return_delay_files[@]}" "$here/tb_return_delay.sv"
run return_delay pass "$out/tb_return_delay/tb_return_delay"
run return_delay_plant_f_rule "fail:return-delay frame in slot [0-9]+ names F" "$out/tb_return_delay/tb_return_delay" +plant=f_rule

# Registers
build_verilator tb_hub_regs "$rtl/hub_pkg.sv" "$rtl/hub_regs.sv" \
  "$here/tb_hub_regs.sv"
build_icarus tb_hub_regs "$rtl/hub_pkg.sv" "$rtl/hub_regs.sv" \
  "$here/tb_hub_regs.sv"
run hub_regs_verilator pass "$out/tb_hub_regs/tb_hub_regs"
run hub_regs_icarus pass vvp -n "$out/tb_hub_regs.vvp"
run hub_regs_merge_silent "fail:merge forwarding" "$out/tb_hub_regs/tb_hub_regs" +merge_silent
run hub_regs_plant_group2 "fail:CONTROL bit 2 kept beside a counter clear" "$out/tb_hub_regs/tb_hub_regs" +plant_group2

# Whole hub start-up with both divider phases
top_files=("$rtl/hub_pkg.sv" "$rtl/host_eth_pkg.sv" "$rtl/link_code_pkg.sv")
for file in "$rtl"/*.sv; do
  case "$file" in *_pkg.sv) ;; *) top_files+=("$file") ;; esac
done
build_verilator tb_hub_top_smoke "${top_files[@]}" "${models[@]}" "$here/tb_hub_top_smoke.sv"
for phase in 0 1; do
  run "hub_top_smoke_phase$phase" pass "$out/tb_hub_top_smoke/tb_hub_top_smoke" "+clkdivf_phase=$phase"
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures unit test runs failed"
  exit 1
fi
echo "PASS all unit test runs"
