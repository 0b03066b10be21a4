#!/usr/bin/env bash
# Parent clock logic proven equal to that of a base commit with Yosys's equiv passes
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/formal_parent_clocks}
base=${BASE:-db99e94}
primitives=$(yosys-config --datdir)/ecp5/cells_bb.v

for tool in yosys yosys-config git timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
[ -f "$primitives" ] || { echo "FAIL $primitives not found"; exit 1; }
rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"

cp "$root/rtl/parent_clocks.sv" "$out/gate/parent_clocks.sv"
git -C "$root" show "$base:rtl/parent_clocks.sv" > "$out/gold/parent_clocks.sv" \
  || { echo "FAIL parent_clocks.sv not found at $base"; exit 1; }

# --plant makes the cleaner flag rise a tick early, which must fail
if [ "${1:-}" = "--plant" ]; then
  sed -i "s/cleaner_on_parent <= cleaner_count == 7'd126;/cleaner_on_parent <= cleaner_count == 7'd125;/" \
    "$out/gate/parent_clocks.sv"
  cmp -s "$root/rtl/parent_clocks.sv" "$out/gate/parent_clocks.sv" \
    && { echo "FAIL the plant did not change parent_clocks"; exit 1; }
fi

{
  for side in gold gate; do
    echo "read_slang --best-effort-hierarchy -v $primitives --top parent_clocks $out/$side/parent_clocks.sv"
    echo "hierarchy -top parent_clocks"
    echo "prep -flatten -top parent_clocks"
    echo "rename parent_clocks $side"
    echo "design -stash $side"
  done
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "async2sync"
  echo "equiv_simple -seq 2"
  # The primitives have no SAT model, so induction uses the internal cells
  # alone and leaves the primitives' outputs free
  echo "equiv_induct -seq 2 equiv/t:\$*"
  echo "equiv_status -assert"
} > "$out/equiv.ys"

if timeout 900 yosys -q -l "$out/yosys.log" "$out/equiv.ys" > "$out/yosys.out" 2>&1 \
   && grep -q "Equivalence successfully proven" "$out/yosys.log"; then
  echo "PASS $(grep -m1 'are proven' "$out/yosys.log" | sed 's/^ *//') against $base"
elif [ "$(grep -c '^ERROR: ' "$out/yosys.log")" -eq 1 ] \
     && grep -q "^ERROR: Found [0-9]* unproven \$equiv cells in 'equiv_status -assert'" "$out/yosys.log"; then
  echo "FAIL parent_clocks not proven equal to $base: $(grep -m1 'Found a total of' "$out/yosys.log" | sed 's/^ *//')"
  exit 1
else
  echo "FAIL parent_clocks not compared with $base, see $out/yosys.log"
  exit 1
fi
