#!/usr/bin/env bash
# Upstream receiver proven equal to that of a base commit with Yosys's equiv passes
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/formal_receiver}
base=${BASE:-c5915ef}
units=(hub_pkg link_code_pkg host_eth_pkg late_gate upstream_receiver link_receiver link_eye_tracker replica_register replica_reset)

for tool in yosys git timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"

for unit in "${units[@]}"; do
  cp "$root/rtl/$unit.sv" "$out/gate/$unit.sv"
  # A unit that the base did not have yet is read from this tree
  git -C "$root" cat-file -e "$base:rtl/$unit.sv" 2>/dev/null || { cp "$root/rtl/$unit.sv" "$out/gold/$unit.sv"; continue; }
  git -C "$root" show "$base:rtl/$unit.sv" > "$out/gold/$unit.sv" \
    || { echo "FAIL $unit.sv not found at $base"; exit 1; }
done

# The type symbol's hand-over to the crate side, and its loss in a window,
# are newer than every base, so their outputs are taken out of the gate and
# the rest is compared
sed -i -e '/^  output logic  *\(\[23:0\] *\)\{0,1\}rx_type_\(valid\|lost\|align\|time\),$/d' -e '/^  assign rx_type_/d' \
  "$out/gate/upstream_receiver.sv"
[ "$(grep -c 'rx_type_' "$out/gate/upstream_receiver.sv")" -eq 0 ] \
  || { echo "FAIL the type hand-over outputs were not all taken out"; exit 1; }

# --without-moved ties the moved-window term to 0 and takes every window
# as predicted with a known schedule, which must prove the receiver equal
# to one that skipped moved windows and did not wait for key 0x01 (the
# default base). --plant does the same first, so that only its own change
# can fail the proof.
if [ "${1:-}" = "--without-moved" ] || [ "${1:-}" = "--plant" ]; then
  sed -i 's/assign moved_here = candidate_ahead/assign moved_here = 1'"'"'b0 \&\& candidate_ahead/' \
    "$out/gate/upstream_receiver.sv"
  cmp -s "$root/rtl/upstream_receiver.sv" "$out/gate/upstream_receiver.sv" \
    && { echo "FAIL the moved-window term was not found"; exit 1; }
  cp "$out/gate/upstream_receiver.sv" "$out/moved_tied.sv"
  sed -i -e 's/assign schedule_use = schedule_current;/assign schedule_use = 1'"'"'b1;/' \
    -e '/input  logic         parent_epoch_known,/d' -e '/input  logic         parent_epoch_loaded,/d' \
    -e 's/if (rst_link || parent_epoch_loaded)/if (rst_link)/' \
    -e 's/schedule_current <= parent_epoch_known;/schedule_current <= 1'"'"'b1;/' "$out/gate/upstream_receiver.sv"
  cmp -s "$out/moved_tied.sv" "$out/gate/upstream_receiver.sv" \
    && { echo "FAIL the schedule term was not found"; exit 1; }
fi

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
  echo "PASS $(grep -m1 'are proven' "$out/yosys.log" | sed 's/^ *//') against $base"
elif grep -q "unproven \$equiv cells" "$out/yosys.log"; then
  echo "FAIL upstream receiver not proven equal to $base: $(grep -m1 'unproven \$equiv cells' "$out/yosys.log" |
        sed 's/^ *//')"
  exit 1
else
  echo "FAIL upstream receiver not compared with $base, see $out/yosys.log"
  exit 1
fi
