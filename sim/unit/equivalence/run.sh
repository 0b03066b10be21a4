#!/usr/bin/env bash
# Time base, upstream receive and crate sides and parent clock block compared tick by tick with those of a base commit
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/equivalence}
base=${BASE:-db99e94}
parent_base=${PARENT_BASE:-db99e94}
rtl=$root/rtl
known_list=$root/tests/known_failures.txt
failures=0
known=0
labels=" "

for tool in verilator timeout git python3; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/reference"

for unit in time_base upstream_receiver upstream_crate_side upstream_transmitter; do
  git -C "$root" show "$base:rtl/$unit.sv" > "$out/reference/$unit.sv" \
    || { echo "FAIL $unit.sv not found at $base"; exit 1; }
done

git -C "$root" show "$parent_base:rtl/parent_clocks.sv" > "$out/reference/parent_clocks.sv" \
  || { echo "FAIL parent_clocks.sv not found at $parent_base"; exit 1; }

[ -r "$known_list" ] || { echo "FAIL $known_list is missing"; exit 1; }

# pair NAME ARGS...: writes a pair with lockstep.py. A pair that cannot be
# written is left out, so its runs fail as not built.
pair() {
  local name=$1; shift
  python3 "$root/sim/unit/equivalence/lockstep.py" "$@" > "$out/$name.lockstep.log" 2>&1 \
    || echo "pair $name not written: $(cat "$out/$name.lockstep.log")"
  grep '^lockstep: ' "$out/$name.lockstep.log" | sed "s/^lockstep: /note $name: /" || true
}

# A build that fails leaves no binary, so every run of it fails as not built
build() {
  local name=$1 top=$2; shift 2
  rm -f "$out/$name/$top"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -O2 -j 2 \
    --Mdir "$out/$name" --top-module "$top" -o "$top" "$@" > "$out/$name.verilator.log" 2>&1 \
    || { echo "FAIL $name does not build, see $out/$name.verilator.log"; rm -f "$out/$name/$top"; }
}

# A failing run listed as equivalence/LABEL in the known failures is
# reported and let through. A listed run that passes is a failure, so that
# the list is kept to the runs that differ.
known_reason() {
  awk -v name="equivalence/$1" '$1 == name { $1 = ""; sub(/^ /, ""); print; exit }' "$known_list"
}

missed() {
  local label=$1 message=$2 reason
  reason=$(known_reason "$label")
  if [ -n "$reason" ]; then
    echo "KNOWN FAILURE $label: $reason"; known=$((known + 1))
  else
    echo "FAIL $label $message"; failures=$((failures + 1))
  fi
}

# run LABEL EXPECT BINARY ARGS...: a pass needs the bench's PASS line and no
# mismatch. EXPECT differ:OUTPUT:PLAIN is for a planted change, which must
# show mismatches on OUTPUT in other ticks than the same run on the
# unplanted pair (run PLAIN), so that a pair that differs anyway does not
# hide a plant that changes nothing.
run() {
  local label=$1 expect=$2 binary=$3; shift 3
  local log=$out/$label.log status=0 summary outputs
  labels+="$label "
  if [ ! -x "$binary" ]; then
    missed "$label" "not built"; return
  fi
  timeout 900 "$binary" "$@" > "$log" 2>&1 || status=$?
  summary=$(grep -E '^equivalence: ' "$log" || true)
  outputs=$(sed -n 's/^mismatched \([a-z_0-9]*\):.*/\1/p' "$log" | paste -sd ' ' -)
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q '^PASS ' "$log" && ! grep -q '^FAIL' "$log" \
       && echo "$summary" | grep -Eq '^equivalence: [1-9][0-9]* (ticks|inputs) compared, 0 mismatches$'; then
      if [ -n "$(known_reason "$label")" ]; then
        echo "FAIL $label passes but is listed in $known_list"; failures=$((failures + 1))
      else
        echo "pass $label: $summary$(grep '^excluded ' "$log" | sed 's/^/, /' | paste -sd '' -)"
      fi
    else
      missed "$label" "${summary:-no comparison}${outputs:+ on $outputs}$(grep -m1 '^FAIL' "$log" | sed 's/^/, /' || true), see $log"
    fi
  elif [ "$status" -eq 124 ]; then
    echo "FAIL $label timed out"; failures=$((failures + 1))
  else
    local output plain planted unplanted
    IFS=: read -r _ output plain <<< "$expect"
    planted=$(grep "^mismatched $output: " "$log" || true)
    unplanted=$(grep "^mismatched $output: " "$out/$plain.log" 2> /dev/null || echo "mismatched $output: none")
    if [ ! -r "$out/$plain.log" ]; then
      echo "FAIL $label has no unplanted run $plain to compare with"; failures=$((failures + 1))
    elif [ -n "$planted" ] && [ "$planted" != "$unplanted" ]; then
      echo "pass $label (differs on $output: ${planted#*: }, unplanted ${unplanted#*: })"
    else
      echo "FAIL $label did not differ on $output from $plain: ${summary:-no comparison}, see $log"
      failures=$((failures + 1))
    fi
  fi
}

# Time base, on the trigger queue and scheduler of this tree
time_base_sources=("$rtl/hub_pkg.sv" "$rtl/replica_register.sv" "$rtl/trigger_queue.sv"
                   "$rtl/trigger_scheduler.sv")
pair time_base_pair --unit time_base --clock clk_link \
  --new "$rtl/time_base.sv" --reference "$out/reference/time_base.sv" \
  --out "$out/time_base_pair.sv"
build time_base tb_time_base "${time_base_sources[@]}" "$out/time_base_pair.sv" \
  "$root/sim/unit/top/tb_time_base.sv"

# The same pair with the align period's last position one lower
sed "s/align_last <= new_period - 16'd1;/align_last <= new_period - 16'd2;/" \
  "$rtl/time_base.sv" > "$out/planted_time_base.sv"
if cmp -s "$rtl/time_base.sv" "$out/planted_time_base.sv"; then
  echo "FAIL the time base plant found nothing to change"; exit 1
fi
pair planted_time_base_pair --unit time_base --clock clk_link \
  --new "$out/planted_time_base.sv" --reference "$out/reference/time_base.sv" \
  --out "$out/planted_time_base_pair.sv"
build time_base_plant tb_time_base "${time_base_sources[@]}" "$out/planted_time_base_pair.sv" \
  "$root/sim/unit/top/tb_time_base.sv"

# Receive side
# The type symbol's loss report (rx_type_lost) is newer than release 2.2,
# so it is excluded by name and every other output is compared.
receive_sources=("$root"/sim/models/ecp5/*.sv "$rtl/hub_pkg.sv" "$rtl/link_code_pkg.sv"
                 "$rtl/link_receiver.sv" "$rtl/link_eye_tracker.sv" "$rtl/parent_clocks.sv"
                 "$rtl/upstream_fifo.sv" "$rtl/late_gate.sv")
pair receiver_pair --unit upstream_receiver --clock clk_link \
  --new "$rtl/upstream_receiver.sv" --reference "$out/reference/upstream_receiver.sv" \
  --excluded rx_type_lost --out "$out/receiver_pair.sv"
build receive tb_upstream_receive "${receive_sources[@]}" "$out/receiver_pair.sv" \
  "$root/sim/unit/upstream/tb_upstream_receive.sv"

# The same pair with E - 1 taken one lower in the new receiver
sed "s/epoch_last <= parent_epoch_length - 16'd1;/epoch_last <= parent_epoch_length - 16'd2;/" \
  "$rtl/upstream_receiver.sv" > "$out/planted_receiver.sv"
if cmp -s "$rtl/upstream_receiver.sv" "$out/planted_receiver.sv"; then
  echo "FAIL the receive plant found nothing to change"; exit 1
fi
pair planted_receiver_pair --unit upstream_receiver --clock clk_link \
  --new "$out/planted_receiver.sv" --reference "$out/reference/upstream_receiver.sv" \
  --excluded rx_type_lost --out "$out/planted_receiver_pair.sv"
build receive_plant tb_upstream_receive "${receive_sources[@]}" "$out/planted_receiver_pair.sv" \
  "$root/sim/unit/upstream/tb_upstream_receive.sv"

# Crate side
# Release 2.2 has no rx_type_lost input, which is the same as holding it
# low, so the pair is tied there and a run that reports a loss differs.
crate_sources=("$rtl/hub_pkg.sv" "$rtl/link_code_pkg.sv" "$root/sim/models/model_pkg.sv"
               "$rtl/link_to_sys.sv" "$rtl/sys_to_link.sv" "$rtl/trigger_queue.sv"
               "$rtl/trigger_scheduler.sv" "$rtl/replica_register.sv" "$rtl/time_base.sv"
               "$root/sim/models/ecp5/ODDRX2F.sv")
pair crate_pair --unit upstream_crate_side --clock clk_link \
  --new "$rtl/upstream_crate_side.sv" "$rtl/upstream_transmitter.sv" \
  --reference "$out/reference/upstream_crate_side.sv" "$out/reference/upstream_transmitter.sv" \
  --inner upstream_transmitter --tied "rx_type_lost=1'b0" --out "$out/crate_pair.sv"
build crate tb_upstream_crate_side "${crate_sources[@]}" "$out/crate_pair.sv" \
  "$root/sim/unit/upstream_tx/tb_upstream_crate_side.sv"

# The same pair with the largest arrival offset taken on a tie
sed 's/ >= arrival_largest\[7:0\]/ > arrival_largest[7:0]/' "$rtl/upstream_crate_side.sv" \
  > "$out/planted_crate_side.sv"
if cmp -s "$rtl/upstream_crate_side.sv" "$out/planted_crate_side.sv"; then
  echo "FAIL the crate plant found nothing to change"; exit 1
fi
pair planted_crate_pair --unit upstream_crate_side --clock clk_link \
  --new "$out/planted_crate_side.sv" "$rtl/upstream_transmitter.sv" \
  --reference "$out/reference/upstream_crate_side.sv" "$out/reference/upstream_transmitter.sv" \
  --inner upstream_transmitter --tied "rx_type_lost=1'b0" --out "$out/planted_crate_pair.sv"
build crate_plant tb_upstream_crate_side "${crate_sources[@]}" "$out/planted_crate_pair.sv" \
  "$root/sim/unit/upstream_tx/tb_upstream_crate_side.sv"

# Parent clock block
parent_parameters=(LOSS_TICKS=64 PRESENT_TICKS=64 MEASURE_INTERVAL_TICKS=1024 STABLE_MEASUREMENTS=64
                   RETRY_TICKS=1024 NULL_PAUSE_TICKS=256)
parent_sources=("$root"/sim/models/ecp5/*.sv "$rtl/replica_reset.sv" "$rtl/replica_register.sv" "$rtl/clock_reset.sv")
pair parent_pair --unit parent_clocks --clock clk_link \
  --new "$rtl/parent_clocks.sv" --reference "$out/reference/parent_clocks.sv" \
  --parameter "${parent_parameters[@]}" --out "$out/parent_pair.sv"
build parent tb_clock_reset "${parent_sources[@]}" "$out/parent_pair.sv" "$root/sim/unit/top/tb_clock_reset.sv"

parent_receive_sources=("$root"/sim/models/ecp5/*.sv "$rtl/hub_pkg.sv" "$rtl/link_code_pkg.sv"
                        "$rtl/link_receiver.sv" "$rtl/link_eye_tracker.sv" "$rtl/upstream_receiver.sv"
                        "$rtl/upstream_fifo.sv" "$rtl/late_gate.sv")
build parent_receive tb_upstream_receive "${parent_receive_sources[@]}" "$out/parent_pair.sv" \
  "$root/sim/unit/upstream/tb_upstream_receive.sv"

# The same pair with the edge clock started a tick late
sed "s/if (timer == TIMER_BITS'(16))/if (timer == TIMER_BITS'(17))/" \
  "$rtl/parent_clocks.sv" > "$out/planted_parent_clocks.sv"
if cmp -s "$rtl/parent_clocks.sv" "$out/planted_parent_clocks.sv"; then
  echo "FAIL the parent plant found nothing to change"; exit 1
fi
pair planted_parent_pair --unit parent_clocks --clock clk_link \
  --new "$out/planted_parent_clocks.sv" --reference "$out/reference/parent_clocks.sv" \
  --parameter "${parent_parameters[@]}" --out "$out/planted_parent_pair.sv"
build parent_plant tb_clock_reset "${parent_sources[@]}" "$out/planted_parent_pair.sv" "$root/sim/unit/top/tb_clock_reset.sv"

# 8b/10b encoder, which both sides of each pair share
git -C "$root" show "$base:rtl/link_code_pkg.sv" > "$out/reference/link_code_pkg.sv" \
  || { echo "FAIL link_code_pkg.sv not found at $base"; exit 1; }
sed -i 's/^package link_code_pkg;/package link_code_reference_pkg;/' "$out/reference/link_code_pkg.sv"
grep -q '^package link_code_reference_pkg;' "$out/reference/link_code_pkg.sv" \
  || { echo "FAIL link_code_pkg.sv not renamed at $base"; exit 1; }
build encode tb_encode_pair "$rtl/hub_pkg.sv" "$rtl/link_code_pkg.sv" "$out/reference/link_code_pkg.sv" \
  "$root/sim/unit/equivalence/tb_encode_pair.sv"

# A port of the new version only that is neither excluded nor tied must
# stop the pair from being written
if python3 "$root/sim/unit/equivalence/lockstep.py" --unit upstream_receiver --clock clk_link \
     --new "$rtl/upstream_receiver.sv" --reference "$out/reference/upstream_receiver.sv" \
     --out "$out/unnamed_pair.sv" > "$out/unnamed_port.log" 2>&1; then
  echo "FAIL unnamed_port: a pair was written with rx_type_lost unnamed"; failures=$((failures + 1))
elif grep -q '^lockstep: ports of the new version only, neither excluded nor tied: rx_type_lost$' \
       "$out/unnamed_port.log"; then
  echo "pass unnamed_port ($(cat "$out/unnamed_port.log"))"
else
  echo "FAIL unnamed_port stopped for another reason, see $out/unnamed_port.log"; failures=$((failures + 1))
fi

run encode pass "$out/encode/tb_encode_pair"
run encode_plant "differ:encode:encode" "$out/encode/tb_encode_pair" +flip_data

run time_base pass "$out/time_base/tb_time_base"
run time_base_plant "differ:time_info:time_base" "$out/time_base_plant/tb_time_base"

quiet=(+quiet_training)
receive=$out/receive/tb_upstream_receive
for seed in 1 2 3 4; do
  run "receive_phases_$seed" pass "$receive" "${quiet[@]}" +verilator+seed+$seed +ticks=30000
done
run receive_drift_later pass "$receive" "${quiet[@]}" +verilator+seed+3 +ticks=80000 +drift=0.035
run receive_drift_earlier pass "$receive" "${quiet[@]}" +verilator+seed+5 +ticks=70000 +drift=-0.035
run receive_reset_parent pass "$receive" "${quiet[@]}" +verilator+seed+6 +ticks=40000 +reset_parent_at=20000
run receive_reset_link pass "$receive" "${quiet[@]}" +verilator+seed+7 +ticks=40000 +reset_link_at=20000
run receive_retrain pass "$receive" "${quiet[@]}" +verilator+seed+8 +ticks=40000 +retrain_at=20000
run receive_parent_loss pass "$receive" "${quiet[@]}" +verilator+seed+9 +ticks=60000 +loss_at=20000 +loss_ticks=500
run receive_window_request pass "$receive" "${quiet[@]}" +verilator+seed+3 +ticks=80000 +drift=0.035 +window_request
run receive_spoil_outside pass "$receive" "${quiet[@]}" +verilator+seed+2 +ticks=30000 +spoil_type=7
run receive_plant "differ:rx_align_window:receive_phases_1" "$out/receive_plant/tb_upstream_receive" "${quiet[@]}" +verilator+seed+1 +ticks=30000

parent=$out/parent/tb_clock_reset
for phase in 0 1; do
  run "parent_phase_$phase" pass "$parent" "+clkdivf_phase=$phase"
done
run parent_blocked pass "$parent" +clkdivf_phase=1 +block_steps +expect_fault
run parent_plant "differ:clk_parent:parent_phase_1" "$out/parent_plant/tb_clock_reset" +clkdivf_phase=1
parent_receive=$out/parent_receive/tb_upstream_receive
for seed in 1 2; do
  run "parent_receive_phases_$seed" pass "$parent_receive" "${quiet[@]}" +verilator+seed+$seed +ticks=30000
done
run parent_receive_drift pass "$parent_receive" "${quiet[@]}" +verilator+seed+3 +ticks=80000 +drift=0.035
run parent_receive_reset_link pass "$parent_receive" "${quiet[@]}" +verilator+seed+7 +ticks=40000 +reset_link_at=20000
run parent_receive_retrain pass "$parent_receive" "${quiet[@]}" +verilator+seed+8 +ticks=40000 +retrain_at=20000
run parent_receive_loss pass "$parent_receive" "${quiet[@]}" +verilator+seed+9 +ticks=60000 +loss_at=20000 +loss_ticks=500

crate=$out/crate/tb_upstream_crate_side
run crate_seed_1 pass "$crate" +verilator+seed+1
run crate_seed_2 pass "$crate" +verilator+seed+2
run crate_seed_3 pass "$crate" +verilator+seed+3
run crate_link_reset pass "$crate" +verilator+seed+4 +link_reset
run crate_probe_loss pass "$crate" +verilator+seed+5 +probe_loss
run crate_probe_loss_unreported pass "$crate" +verilator+seed+5 +probe_loss +type_loss_unreported
run crate_plant "differ:reg_rdata:crate_seed_1" "$out/crate_plant/tb_upstream_crate_side" +verilator+seed+1

# A listed run that is no longer run would keep its entry unchecked
for label in $(awk '$1 ~ /^equivalence\// { sub(/^equivalence\//, "", $1); print $1 }' "$known_list"); do
  if [[ "$labels" != *" $label "* ]]; then
    echo "FAIL $label is listed in $known_list but not run"; failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures equivalence runs"
  exit 1
fi
echo "PASS equivalence against $base, $known known failures"
