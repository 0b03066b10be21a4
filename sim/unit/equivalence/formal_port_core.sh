#!/usr/bin/env bash
# Crate port core proven equal to that of a base commit with Yosys's equiv passes
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/formal_port_core}
base=${BASE:-69cb02a}
units=(hub_pkg link_code_pkg link_receiver link_byte_mux link_transmitter link_eye_tracker link_port_core replica_reset)
# Units whose function has changed since the base on purpose are read from
# this tree on both sides, so that the rest is still proven equal
same=" ${SAME-link_code_pkg link_receiver link_eye_tracker} "
# Registers that moved into a generate block keep their function under a
# longer name, given as base:tree pairs, so that equiv_make pairs them
renames=(${RENAMES-})
models=("$root"/sim/models/ecp5/{LUT4,PFUMX,L6MUX21}.sv)

for tool in yosys git timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "FAIL $model not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"

for unit in "${units[@]}"; do
  cp "$root/rtl/$unit.sv" "$out/gate/$unit.sv"
  if [[ "$same" == *" $unit "* ]]; then
    cp "$root/rtl/$unit.sv" "$out/gold/$unit.sv"
    continue
  fi
  git -C "$root" show "$base:rtl/$unit.sv" > "$out/gold/$unit.sv" \
    || { echo "FAIL $unit.sv not found at $base"; exit 1; }
done

# --plant reports the sync step as the grid check, which must fail
if [ "${1:-}" = "--plant" ]; then
  sed -i 's/({4{state == SYNC}} & LS_SYNC)/({4{state == SYNC}} \& LS_GRID_CHECK)/' "$out/gate/link_port_core.sv"
  cmp -s "$root/rtl/link_port_core.sv" "$out/gate/link_port_core.sv" \
    && { echo "FAIL the plant did not change link_port_core"; exit 1; }
fi

# The slice cells of the byte multiplexer are read as their behavioural
# models, and memories are mapped to flops, because equiv_induct has no
# model of a memory cell
{
  for side in gold gate; do
    files=()
    for unit in "${units[@]}"; do files+=("$out/$side/$unit.sv"); done
    echo "read_slang --top link_port_core ${models[*]} ${files[*]}"
    echo "hierarchy -top link_port_core"
    echo "setattr -mod -unset keep_hierarchy"
    echo "prep -flatten -top link_port_core"
    echo "memory_map"
    echo "opt_clean"
    if [ "$side" = gold ] && [ "${#renames[@]}" -gt 0 ]; then
      echo "cd link_port_core"
      for pair in "${renames[@]}"; do
        echo "rename \\${pair%%:*} \\${pair#*:}"
      done
      echo "cd .."
    fi
    echo "rename link_port_core $side"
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
elif grep -q "unproven \$equiv cells" "$out/yosys.log"; then
  echo "FAIL port core not proven equal to $base: $(grep 'unproven \$equiv cells' "$out/yosys.log" | tail -n 1 |
        sed 's/^ *//')"
  exit 1
else
  echo "FAIL port core not compared with $base, see $out/yosys.log"
  exit 1
fi
