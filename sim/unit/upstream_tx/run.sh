#!/usr/bin/env bash
# Unit test of the upstream port's crate side, with runs that must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/upstream_tx}
here=$root/sim/unit/upstream_tx
. "$root/sim/unit/catch.sh"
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

# build_plant NAME EXPRESSION: the bench on a copy of upstream_crate_side.sv
# changed by the sed expression, which must change it
build_plant() {
  local name=$1 expression=$2 dir=$out/$1
  mkdir -p "$dir"
  sed "$expression" "$rtl/upstream_crate_side.sv" > "$dir/upstream_crate_side.sv"
  if cmp -s "$rtl/upstream_crate_side.sv" "$dir/upstream_crate_side.sv"; then
    echo "FAIL the $name plant found nothing to change in upstream_crate_side.sv"; exit 1
  fi
  rm -rf "$dir/obj"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j 2 -O2 \
    --Mdir "$dir/obj" --top-module tb_upstream_crate_side -o tb_upstream_crate_side \
    "$rtl/hub_pkg.sv" "$rtl/link_code_pkg.sv" "$root/sim/models/model_pkg.sv" \
    "$rtl/link_to_sys.sv" "$rtl/sys_to_link.sv" "$rtl/trigger_queue.sv" "$rtl/trigger_scheduler.sv" "$rtl/replica_register.sv" "$rtl/time_base.sv" \
    "$rtl/upstream_transmitter.sv" "$dir/upstream_crate_side.sv" \
    "$root/sim/models/ecp5/ODDRX2F.sv" "$here/tb_upstream_crate_side.sv" \
    > "$dir/build.log" 2>&1 || { echo "FAIL the $name plant does not build, see $dir/build.log"; exit 1; }
}

# A type byte written to the ring entry of the frame before its own, and
# no type byte written at all
build_plant early_entry "s/early_index <= type_here ? type_seq : type_seq + 3'd1;/early_index <= type_here ? type_seq + 3'd1 : type_seq;/"
build_plant early_off "s/early_write <= !rst_link/early_write <= 1'b0 \&\& !rst_link/"
# A crate side that ignores a lost type symbol, and one that takes it as an
# intact type byte with its request bit
build_plant lost_ignored "s/type_valid_q <= !rst_link && (rx_type_valid || rx_type_lost) && rx_up;/type_valid_q <= !rst_link \&\& rx_type_valid \&\& rx_up;/"
build_plant lost_plain "s/type_align_q <= rx_type_align && !rx_type_lost;/type_align_q <= rx_type_align;/; s/type_lost_q <= rx_type_lost;/type_lost_q <= 1'b0;/"

# run LABEL EXPECT ARGS...: a pass needs the PASS line and no FAIL line, a
# planted fault must report MESSAGE from EXPECT (fail:MESSAGE)
bench_binary=$out/obj/tb_upstream_crate_side
run() {
  local label=$1 expect=$2; shift 2
  local log=$out/$label.log status=0
  timeout 600 "$bench_binary" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL $label timed out"; failures=$((failures + 1)); return
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q '^PASS ' "$log" && ! grep -q '^FAIL' "$log"; then
      echo "pass $label: $(grep '^arrival' "$log")"
      echo "  $(grep '^hand-over' "$log")"
      echo "  $(grep '^align requests honoured' "$log")"
      if grep -q '^spoiled type symbols' "$log"; then
        echo "  $(grep '^spoiled type symbols' "$log")"
      fi
    else
      echo "FAIL $label, see $log"; failures=$((failures + 1))
    fi
  else
    catch_check "$label" "$expect" "$log" || failures=$((failures + 1))
  fi
}

run seed_1 pass +verilator+seed+1
run seed_2 pass +verilator+seed+2
run seed_3 pass +verilator+seed+3
run link_reset pass +verilator+seed+4 +link_reset
run probe_loss pass +verilator+seed+5 +probe_loss

# Frames handed over 84 to 87 bits after their last bit, as the receive
# side does, at the four arrival phases
for seed in 1 5 11 6; do
  run "receive_lag_$seed" pass +verilator+seed+$seed +accept_lag=76
done

# Window losses whose type symbol was spoiled, across the sweep of R: with
# the loss also reported at the frame's end, then at the receive side's lag
# and the four arrival phases with the type symbol's report alone
run spoiled_type pass +verilator+seed+2 +probe_loss +spoiled_type
for seed in 1 5 11 6; do
  run "spoiled_type_$seed" pass +verilator+seed+$seed +accept_lag=76 +spoiled_type +type_loss_only
done

for fault in "turnaround:frame [0-9]+ decodes at bit" "echo:echo wait [0-9]+ for ping in frame" \
             "delta:adoption [0-9]+ delta" "boundary:adoption [0-9]+ boundary slot" "hold:line held at bit" \
             "align:frame [0-9]+ is type 0x48, expected 0x41" "register:UP_ECHOES" "slot:parent slot [0-9]+ for frame"; do
  name=${fault%%:*}
  run "plant_$name" "fail:${fault#*:}" +verilator+seed+1 "+plant=$name"
done
run plant_reset_delta "fail:adoption [0-9]+ delta" +verilator+seed+4 +link_reset +plant=delta
run plant_probe "fail:frame [0-9]+ is type 0x41, expected 0x48" +verilator+seed+5 +probe_loss +plant=probe
run stale_decision "fail:registers behind the decision at cycle" +verilator+seed+1 +stale_decision
run every_epoch_tick "fail:last epoch position at cycle" +verilator+seed+1 +every_epoch_tick
bench_binary=$out/early_entry/obj/tb_upstream_crate_side
run plant_early_entry "fail:early align request [01] of frame [0-9]+" +verilator+seed+1
bench_binary=$out/early_off/obj/tb_upstream_crate_side
run plant_early_off "fail:align request of frame [0-9]+ known in time" +verilator+seed+1
spoiled=(+verilator+seed+1 +accept_lag=76 +spoiled_type +type_loss_only)
bench_binary=$out/lost_ignored/obj/tb_upstream_crate_side
run plant_lost_ignored "fail:spoiled type symbol of frame [0-9]+ lost in a window" "${spoiled[@]}"
bench_binary=$out/lost_plain/obj/tb_upstream_crate_side
run plant_lost_plain "fail:spoiled type symbol of frame [0-9]+ lost in a window" "${spoiled[@]}"
# With the window hidden nothing reaches the crate side, which leaves the
# sweep without a spoiled type symbol to check
bench_binary=$out/obj/tb_upstream_crate_side
run plant_spoiled_coverage "fail:coverage of spoiled type symbols" "${spoiled[@]}" +plant=probe

if [ "$failures" -ne 0 ]; then
  echo "FAIL upstream_tx: $failures runs"
  exit 1
fi
echo "PASS upstream_tx"
