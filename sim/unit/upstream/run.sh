#!/usr/bin/env bash
# Unit tests of the upstream port's receive side, parent clocks and FIFO
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/upstream/unit}
here=$root/sim/unit/upstream
. "$root/sim/unit/catch.sh"
rtl=$root/rtl
failures=0

. "$root/sim/unit/catch.sh"

for tool in verilator timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
mkdir -p "$out"

sources=("$root"/sim/models/ecp5/*.sv "$rtl/hub_pkg.sv" "$rtl/link_code_pkg.sv" "$rtl/link_receiver.sv"
         "$rtl/link_eye_tracker.sv" "$rtl/parent_clocks.sv" "$rtl/upstream_fifo.sv"
         "$rtl/late_gate.sv" "$rtl/upstream_receiver.sv" "$here/tb_upstream_receive.sv")

build() {
  local name=$1; shift
  rm -rf "${out:?}/$name"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -O2 -j 2 \
    --Mdir "$out/$name" --top-module "$name" -o "$name" "$@" > "$out/$name.verilator.log" 2>&1 \
    || { echo "FAIL $name does not build, see $out/$name.verilator.log"; exit 1; }
}

build tb_upstream_receive "${sources[@]}"

# build_plant NAME EXPRESSION: the receive bench on a copy of
# upstream_receiver.sv changed by the sed expression, which must change it
build_plant() {
  local name=$1 expression=$2 dir=$out/$1 source
  local planted=()
  mkdir -p "$dir"
  sed "$expression" "$rtl/upstream_receiver.sv" > "$dir/upstream_receiver.sv"
  if cmp -s "$rtl/upstream_receiver.sv" "$dir/upstream_receiver.sv"; then
    echo "FAIL the $name plant found nothing to change in upstream_receiver.sv"; exit 1
  fi
  for source in "${sources[@]}"; do
    if [ "$source" = "$rtl/upstream_receiver.sv" ]; then
      planted+=("$dir/upstream_receiver.sv")
    else
      planted+=("$source")
    fi
  done
  rm -rf "$dir/obj"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -O2 -j 2 \
    --Mdir "$dir/obj" --top-module tb_upstream_receive -o tb_upstream_receive "${planted[@]}" \
    > "$dir/verilator.log" 2>&1 || { echo "FAIL the $name plant does not build, see $dir/verilator.log"; exit 1; }
}

# A tracker that takes the align request bit of window frames as clear
# only, and one whose sample lag leaves out the slip stage
build_plant plain_request "s/\.EITHER_REQUEST(1'b1)/.EITHER_REQUEST(1'b0)/"
build_plant unslipped_lag "s|TRACKER_LAG = SAMPLE_LAG + SLIP_START / 4;|TRACKER_LAG = SAMPLE_LAG;|"
# A receiver that skips the windows a merged slot moved past their boundary
build_plant moved_skipped "s/: moved_here);/: 1'b0);/"
# A receiver that hands over bit 6 of the type byte as the align request,
# and one that hands the type byte over only with its whole frame
build_plant type_bit "s/assign rx_type_align = type_byte\[7\];/assign rx_type_align = type_byte[6];/"
build_plant type_late "s/assign rx_type_valid = type_done && locked/assign rx_type_valid = frame_done \&\& locked/"
# A receiver that marks the frame after the window's second one as lost
build_plant type_lost_late "s/renumber_late\[15:0\] : candidate\[15:0\]) == window_first;/renumber_late[15:0] : candidate[15:0]) == window_second;/"
# A receiver that reports every spoiled type symbol while up, in windows or
# not, and one that never reports one
build_plant type_lost_everywhere "s/assign rx_type_lost = type_done && locked && !type_ok && type_window;/assign rx_type_lost = type_done \&\& locked \&\& !type_ok \&\& rx_up;/"
build_plant type_lost_never "s/assign rx_type_lost = type_done && locked && !type_ok && type_window;/assign rx_type_lost = 1'b0;/"

build tb_clock_registers "$rtl/clock_registers.sv" "$here/tb_clock_registers.sv"
build tb_upstream_registers "$root"/sim/models/ecp5/*.sv "$rtl/hub_pkg.sv" "$rtl/link_code_pkg.sv" \
  "$rtl/link_receiver.sv" "$rtl/link_eye_tracker.sv" "$rtl/link_report.sv" "$rtl/link_to_sys.sv" \
  "$rtl/sys_to_link.sv" "$rtl/upstream_fifo.sv" "$rtl/late_gate.sv" "$rtl/upstream_receiver.sv" "$rtl/upstream_transmitter.sv" \
  "$rtl/upstream_crate_side.sv" "$rtl/upstream_port.sv" "$here/tb_upstream_registers.sv"

# run LABEL EXPECT ARGS...: a passing run ends with its PASS line and no
# FAIL line; a run that must fail reports MESSAGE from EXPECT (fail:MESSAGE)
bench=tb_upstream_receive
bench_binary=
passed_receive_logs=()

run() {
  local label=$1 expect=$2; shift 2
  local log=$out/$label.log status=0
  timeout 600 "${bench_binary:-$out/$bench/$bench}" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL $label timed out"; failures=$((failures + 1)); return
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q '^PASS ' "$log" && ! grep -q '^FAIL' "$log"; then
      echo "pass $label $(grep -E '^arrival' "$log" || true)"
      if [ "$bench" = tb_upstream_receive ] && [ -z "$bench_binary" ]; then
        echo "  $(grep -E '^type hand-overs checked' "$log")"
        echo "  $(grep -E '^type losses' "$log")"
        echo "  $(grep -E '^lost type symbols' "$log")"
        passed_receive_logs+=("$log")
      fi
    else
      echo "FAIL $label, see $log"; failures=$((failures + 1))
    fi
  else
    catch_check "$label" "$expect" "$log" || failures=$((failures + 1))
  fi
}

quiet=(+quiet_training)

# Random parent, cleaner and data phases
for seed in 1 2 3 4; do
  run "phases_$seed" pass "${quiet[@]}" +verilator+seed+$seed +ticks=30000
done

# Cable drift across an eye change in both directions
run drift_later pass "${quiet[@]}" +verilator+seed+3 +ticks=80000 +drift=0.035
run drift_earlier pass "${quiet[@]}" +verilator+seed+5 +ticks=70000 +drift=-0.035

# The shortest epochs at ALIGN_PERIOD = 16, where every boundary of E = 4
# and three in five of E = 5 hold a merged slot, with drift both ways
for length in 4 5; do
  short=(+epoch_length=$length +align_period=16)
  run "windows_e$length" pass "${quiet[@]}" +verilator+seed+2 +ticks=30000 "${short[@]}"
  run "drift_later_e$length" pass "${quiet[@]}" +verilator+seed+3 +ticks=200000 +drift=0.03 \
    +min_eye_changes=3 "${short[@]}"
  run "drift_earlier_e$length" pass "${quiet[@]}" +verilator+seed+5 +ticks=240000 +drift=-0.03 \
    +min_eye_changes=3 "${short[@]}"
done

# An origin change at the parent, told to the receive side four slots
# after it is taken, before the receive side works out the next boundary
run origin_change pass "${quiet[@]}" +verilator+seed+2 +ticks=40000 +epoch_length=4 +align_period=16 \
  +origin_change_at=520 +origin_notice=4

# Each reset alone, a retrain and a parent clock loss, all in traffic
run reset_parent pass "${quiet[@]}" +verilator+seed+6 +ticks=40000 +reset_parent_at=20000
run reset_link pass "${quiet[@]}" +verilator+seed+7 +ticks=40000 +reset_link_at=20000
run retrain pass "${quiet[@]}" +verilator+seed+8 +ticks=40000 +retrain_at=20000
run parent_loss pass "${quiet[@]}" +verilator+seed+9 +ticks=60000 +loss_at=20000 +loss_ticks=500

# Window frames that carry the align request, through a drift
run window_request pass "${quiet[@]}" +verilator+seed+3 +ticks=80000 +drift=0.035 +window_request

# Type symbols spoiled outside windows too, one idle frame in seven
run spoil_outside pass "${quiet[@]}" +verilator+seed+2 +ticks=30000 +spoil_type=7

# Scans with one of the parent's configuration frames in them, which the
# scan passes over, and wrong .7 pairings in live frames
run spoiled_scan_2 pass +verilator+seed+2 +ticks=30000
run spoiled_scan_8 pass +verilator+seed+8 +ticks=30000
run bad_pairing pass "${quiet[@]}" +verilator+seed+2 +ticks=30000 +bad_pairing=5

# The parent's port toward us restarting its training every 41 slots while
# we are down, which puts its return-delay, configuration and merged frames
# into our scan, with the data 655 ps after its clock, over five trainings.
# The same cable without restarts comes first.
trainings=(+data_skew=655 +trainings=5 +retrain_after=5000 +ticks=100000)
run trainings_quiet pass "${quiet[@]}" +verilator+seed+1 "${trainings[@]}"
for seed in 1 2 3 4; do
  run "parent_restarts_$seed" pass +verilator+seed+$seed +restart_every=41 +training_merged_off "${trainings[@]}"
done
for seed in 1 2; do
  run "parent_restarts_merged_$seed" pass +verilator+seed+$seed +restart_every=41 "${trainings[@]}"
done

# Planted faults that the checks must catch
run plant_latency "fail:arrival time off the pin time by" "${quiet[@]}" +verilator+seed+1 +ticks=30000 +plant=latency
run plant_window "fail:window at parent slot [0-9]+ holds" "${quiet[@]}" +verilator+seed+1 +ticks=30000 +plant=window
run plant_errors "fail:frame rejected at tick [0-9]+, up since" "${quiet[@]}" +verilator+seed+1 +ticks=30000 +plant=errors
run plant_schedule "fail:window schedule [01], registered copy" "${quiet[@]}" +verilator+seed+1 +ticks=30000 +plant=schedule
run plant_search "fail:parent clock-seen flag lags" "${quiet[@]}" +verilator+seed+1 +ticks=30000 +plant=search
run plant_residual "fail:sub-bit residual" "${quiet[@]}" +verilator+seed+1 +ticks=30000 +plant=residual
run plant_loss "fail:parent clock loss not flagged" "${quiet[@]}" +verilator+seed+9 +ticks=60000 +loss_at=20000 +loss_ticks=500 +plant=loss
run plant_stable "fail:FIFO restarted [0-9]+ ticks after the parent returned, before a stable phase" "${quiet[@]}" +verilator+seed+9 +ticks=60000 +loss_at=20000 +loss_ticks=500 +plant=stable

# The tracker that takes the request bit as clear only, and the one whose
# tags run ahead of the words by the slip stage's delay
bench_binary=$out/plain_request/obj/tb_upstream_receive
run plant_request "fail:frame rejected at tick [0-9]+, up since" "${quiet[@]}" +verilator+seed+3 +ticks=80000 +drift=0.035 +window_request
bench_binary=$out/unslipped_lag/obj/tb_upstream_receive
run plant_sample_lag "fail:tick [0-9]+: word tagged [0-9]+ at tap [0-9]+ was sampled at taps" "${quiet[@]}" +verilator+seed+1 +ticks=30000
bench_binary=$out/moved_skipped/obj/tb_upstream_receive
run plant_moved_skipped "fail:parent window at slot [0-9]+ not used" "${quiet[@]}" +verilator+seed+3 \
  +ticks=200000 +drift=0.03 +epoch_length=5 +align_period=16
bench_binary=$out/type_bit/obj/tb_upstream_receive
run plant_type_bit "fail:type hand-over at tick [0-9]+: align" "${quiet[@]}" +verilator+seed+3 +ticks=30000 +window_request
bench_binary=$out/type_late/obj/tb_upstream_receive
run plant_type_late "fail:type hand-over missing 36 ticks before" "${quiet[@]}" +verilator+seed+1 +ticks=30000
bench_binary=$out/type_lost_late/obj/tb_upstream_receive
run plant_type_lost "fail:type loss [01] at tick [0-9]+, frame done" "${quiet[@]}" +verilator+seed+3 +ticks=80000 +drift=0.035
run plant_type_marks "fail:type symbol's window marks lag the candidate" "${quiet[@]}" +verilator+seed+3 +ticks=80000 +drift=0.035
bench_binary=$out/type_lost_everywhere/obj/tb_upstream_receive
run plant_type_lost_everywhere "fail:type loss at tick [0-9]+ for a frame not rejected in a window" "${quiet[@]}" \
  +verilator+seed+2 +ticks=30000 +spoil_type=7
bench_binary=$out/type_lost_never/obj/tb_upstream_receive
run plant_type_lost_never "fail:window frame rejected at tick [0-9]+ without rx_type_lost" "${quiet[@]}" +verilator+seed+1 +ticks=30000
run plant_type_lost_none "fail:no rx_type_lost in a run with [0-9]+ windows used" "${quiet[@]}" +verilator+seed+2 +ticks=30000
bench_binary=
# The bench's own arithmetic for the losses: a lead and a time one bit
# off, and the aligner's count one frame off
run plant_lost_lead "fail:type loss lead" "${quiet[@]}" +verilator+seed+1 +ticks=30000 +plant=lost_lead
run plant_lost_time "fail:type loss at tick [0-9]+: time" "${quiet[@]}" +verilator+seed+1 +ticks=30000 +plant=lost_time
run plant_count "fail:aligner count names parent frame" "${quiet[@]}" +verilator+seed+1 +ticks=30000 +plant=count
# The second of five trainings a bit off
run plant_training_edge "fail:trainings put T_pin on different grid edges" "${quiet[@]}" +verilator+seed+1 \
  "${trainings[@]}" +plant=edge
run plant_training_limit "fail:training 2: arrival time off the pin time by" "${quiet[@]}" +verilator+seed+1 \
  "${trainings[@]}" +plant=edge

# Type symbol's last bit at the pin to rx_type_valid over the passing
# receive runs, by slip
if [ "${#passed_receive_logs[@]}" -eq 0 ] ||
   ! grep -q "^type symbol's last bit .* at slip 32 " "${passed_receive_logs[@]}"; then
  echo "FAIL no type hand-over timed at slip 32"; failures=$((failures + 1))
else
  grep -h "^type symbol's last bit" "${passed_receive_logs[@]}" | awk '
    { slip = $(NF - 3); low = $(NF - 9); high = $(NF - 7)
      if (!(slip in lowest) || low < lowest[slip]) lowest[slip] = low
      if (!(slip in highest) || high > highest[slip]) highest[slip] = high
      frames[slip] += $(NF - 1) }
    END { for (slip in frames)
            printf "type symbol'"'"'s last bit at the pin to rx_type_valid: %.1f to %.1f bits at slip %d over %d frames\n",
                   lowest[slip], highest[slip], slip, frames[slip] }' | sort -t" " -k16n
fi

# The same lead to rx_type_lost, for the window frames whose type symbol
# was spoiled
if [ "${#passed_receive_logs[@]}" -ne 0 ]; then
  grep -h "^lost type symbol's last bit" "${passed_receive_logs[@]}" | awk '
    { slip = $(NF - 7); low = $(NF - 13); high = $(NF - 11)
      if (!(slip in lowest) || low < lowest[slip]) lowest[slip] = low
      if (!(slip in highest) || high > highest[slip]) highest[slip] = high
      frames[slip] += $(NF - 5) }
    END { for (slip in frames)
            printf "type symbol'"'"'s last bit at the pin to rx_type_lost: %.1f to %.1f bits at slip %d over %d frames\n",
                   lowest[slip], highest[slip], slip, frames[slip] }' | sort -t" " -k16n
fi

# Clock and loss registers
bench=tb_clock_registers
run clock_registers pass
run plant_clock_counter "fail:parent losses: 0x0061 reads" +plant=counter

# Upstream port registers through their crossings, each reset alone
bench=tb_upstream_registers
run upstream_registers pass
run plant_upstream_state "fail:state without a parent: 0x0080 reads" +plant=state
run plant_upstream_answer_in_reset "fail:crate-side access during a clk_link reset not answered" +plant=answer_in_reset

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures upstream unit runs"
  exit 1
fi
echo "PASS upstream unit runs"
