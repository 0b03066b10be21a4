#!/usr/bin/env bash
# Upstream receiver proven equal to that of a base commit with Yosys's equiv passes
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/formal_receiver}
base=${BASE:-db99e94}
units=(hub_pkg link_code_pkg host_eth_pkg late_gate upstream_receiver link_receiver link_eye_tracker replica_register replica_reset)
# Units whose function has changed since the base on purpose are read from
# this tree on both sides, so that the rest is still proven equal
same=" ${SAME-link_code_pkg link_receiver link_eye_tracker} "

for tool in yosys git timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
case "${1:-}" in
  ""|--plant) ;;
  *) echo "FAIL unknown option $1 (none or --plant)"; exit 1 ;;
esac

rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"

for unit in "${units[@]}"; do
  cp "$root/rtl/$unit.sv" "$out/gate/$unit.sv"
  # A unit that the base did not have yet is read from this tree
  git -C "$root" cat-file -e "$base:rtl/$unit.sv" 2>/dev/null || { cp "$root/rtl/$unit.sv" "$out/gold/$unit.sv"; continue; }
  if [[ "$same" == *" $unit "* ]]; then
    cp "$root/rtl/$unit.sv" "$out/gold/$unit.sv"
    continue
  fi
  git -C "$root" show "$base:rtl/$unit.sv" > "$out/gold/$unit.sv" \
    || { echo "FAIL $unit.sv not found at $base"; exit 1; }
done

# A base receiver that does not set the tracker's ALIGN_FRAMES_ONLY gets a
# tracker from this tree with that scan as its default, which this tree's
# receiver selects by the parameter
if [[ "$same" == *" link_eye_tracker "* ]] && ! grep -q 'ALIGN_FRAMES_ONLY' "$out/gold/upstream_receiver.sv"; then
  sed -i "s/parameter logic ALIGN_FRAMES_ONLY = 1'b0/parameter logic ALIGN_FRAMES_ONLY = 1'b1/" \
    "$out/gold/link_eye_tracker.sv"
  cmp -s "$root/rtl/link_eye_tracker.sv" "$out/gold/link_eye_tracker.sv" \
    && { echo "FAIL the tracker's ALIGN_FRAMES_ONLY default was not found"; exit 1; }
fi

# The loss report of a type symbol spoiled in a window (rx_type_lost) is
# newer than release 2.2, so that output is excluded from the gate and
# every other output is compared, rx_type_valid, rx_type_align and
# rx_type_time among them
sed -i -e '/^  output logic  *rx_type_lost,$/d' -e '/^  assign rx_type_lost = /d' \
  "$out/gate/upstream_receiver.sv"
[ "$(grep -c 'rx_type_lost' "$out/gate/upstream_receiver.sv")" -eq 0 ] \
  || { echo "FAIL rx_type_lost was not taken out whole"; exit 1; }
cmp -s "$root/rtl/upstream_receiver.sv" "$out/gate/upstream_receiver.sv" \
  && { echo "FAIL rx_type_lost was not found"; exit 1; }

# --plant drops the change_pending term from the window decision, which
# must leave cells unproven
if [ "${1:-}" = "--plant" ]; then
  cp "$out/gate/upstream_receiver.sv" "$out/unplanted.sv"
  sed -i 's/command_tick && !tracker_busy && !change_pending && schedule_use;/command_tick \&\& !tracker_busy \&\& schedule_use;/' \
    "$out/gate/upstream_receiver.sv"
  cmp -s "$out/unplanted.sv" "$out/gate/upstream_receiver.sv" \
    && { echo "FAIL the plant did not change the receiver"; exit 1; }
fi

{
  for side in gold gate; do
    files=()
    for unit in "${units[@]}"; do files+=("$out/$side/$unit.sv"); done
    echo "read_slang --top upstream_receiver ${files[*]}"
    echo "hierarchy -top upstream_receiver"
    echo "setattr -mod -unset keep_hierarchy"
    echo "prep -flatten -top upstream_receiver"
    echo "memory_map"
    echo "rename upstream_receiver $side"
    echo "design -stash $side"
  done
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "async2sync"
  echo "equiv_simple -seq 2"
  echo "equiv_induct -seq 2"
  echo "equiv_status -assert"
} > "$out/equiv.ys"

if timeout 900 yosys -q -l "$out/yosys.log" "$out/equiv.ys" > "$out/yosys.out" 2>&1 \
   && grep -q "Equivalence successfully proven" "$out/yosys.log"; then
  echo "PASS $(grep -m1 'are proven' "$out/yosys.log" | sed 's/^ *//') against $base, with${same% } from this tree"
elif [ "$(grep -c '^ERROR: ' "$out/yosys.log")" -eq 1 ] \
     && grep -q "^ERROR: Found [0-9]* unproven \$equiv cells in 'equiv_status -assert'" "$out/yosys.log"; then
  # Only the status check may stop the run, because an earlier error
  # would leave the cells unproven without a proof being tried
  echo "FAIL upstream receiver not proven equal to $base: $(grep -m1 'Found a total of' "$out/yosys.log" | sed 's/^ *//')"
  exit 1
else
  echo "FAIL upstream receiver not compared with $base, see $out/yosys.log"
  exit 1
fi
