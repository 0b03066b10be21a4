#!/usr/bin/env bash
# Generate, compile and run the Murphi models. Usage: run_models.sh [model.m ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
cc=${CC:-gcc}
threads=${MODEL_THREADS:-0}

for tool in rumur "$cc" timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_models: $tool not found" >&2
    exit 2
  fi
done

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$root"/model/*.m)
fi
if [ ! -e "${models[0]}" ]; then
  echo "run_models: no models found" >&2
  exit 2
fi

mkdir -p "$out"
failed=0

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log=$out/$name.log

  rumur --threads "$threads" "$model" --output "$out/$name.c"
  "$cc" -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  start=$(date +%s)
  status=0
  timeout "$limit" "$out/$name" >"$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  # A pass needs a zero exit, the verifier's own verdict and a state count.
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log")
  if [ "$status" -eq 124 ]; then
    verdict="FAIL (over ${limit} s)"
  elif [ "$status" -ne 0 ]; then
    verdict="FAIL (exit $status)"
  elif ! grep -q "No error found" "$log" || [ -z "$states" ]; then
    verdict="FAIL (no verdict in log)"
  else
    verdict="pass"
  fi

  printf '%-18s %-26s %4d s  %s\n' "$name" "${states:-no state count}" "$seconds" "$verdict"
  if [ "$verdict" != pass ]; then
    grep -m1 -A2 "error trace" "$log" || true
    failed=1
  fi
done

exit "$failed"
