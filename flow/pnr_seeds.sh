#!/usr/bin/env bash
# ============================================================================
# pnr_seeds.sh
# Place and route several seeds and check every one
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

synth=${1:?synthesis directory}
out=${2:?output directory}
shift 2
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || { echo "pnr_seeds: no seed given"; exit 1; }
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Seeds side by side
# ----------------------------------------------------------------------------
# PNR_SCRIPT replaces flow/pnr.sh in the test of this script.
pnr=${PNR_SCRIPT:-flow/pnr.sh}
pids=()
for seed in "${seeds[@]}"; do
  "$pnr" "$seed" "$synth" "$out/seed$seed" > "$out/seed$seed.out" 2>&1 &
  pids+=($!)
done

failed=0
for index in "${!seeds[@]}"; do
  if wait "${pids[$index]}"; then
    echo "seed ${seeds[$index]}: place and route finished"
  else
    echo "seed ${seeds[$index]}: place and route FAILED, see $out/seed${seeds[$index]}.out"
    failed=1
  fi
done

# ----------------------------------------------------------------------------
# Checks of every seed, the first being the committed one
# ----------------------------------------------------------------------------
runs=()
for seed in "${seeds[@]}"; do
  runs+=("$out/seed$seed")
done
python3 scripts/check_timing.py "${runs[@]}" || failed=1

for run in "${runs[@]}"; do
  echo "== $run"
  python3 scripts/check_crossings.py "$run" || failed=1
done

echo "pnr_seeds: ${#seeds[@]} seeds, $([ $failed -eq 0 ] && echo "every check passed" || echo "FAILED")"
exit $failed
