#!/usr/bin/env bash
# ============================================================================
# pnr.sh
# Place and route the board with one seed
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:?seed}
synth=${2:-build/synth}
out=${3:-build/pnr/seed$seed}
mkdir -p "$out"

device=(--85k --package CABGA554 --speed 8 --lpf constraints/boulia_sf.lpf)

# ----------------------------------------------------------------------------
# Placement with the small reset groups tied off
# ----------------------------------------------------------------------------
# The static placer does not finish legalising a board with many small
# reset groups, and does within minutes when they are tied off
# (runs/pnr_04.md). Groups of 24 to 63 flip-flops need masking too
# (runs/pnr_05.md), and PNR_MASK_BELOW sets the size.
mask_below=${PNR_MASK_BELOW:-64}
python3 scripts/mask_resets.py "$synth/boulia_sf.json" "$out/masked.json" boulia_sf_top "$mask_below"

# floorplan of flow/floorplan.py with PNR_FLOORPLAN=bands or multipliers
floorplan=()
if [ "${PNR_FLOORPLAN:-0}" != 0 ]; then
  export FLOORPLAN=$PNR_FLOORPLAN
  floorplan=(--pre-place flow/floorplan.py)
fi

# the first placement is kept while its netlist, seed, floorplan and tool are unchanged
stamp="$(cat "$out/masked.json" flow/floorplan.py | sha256sum | cut -c1-64) seed $seed"
stamp="$stamp floorplan ${PNR_FLOORPLAN:-0} $(nextpnr-ecp5 --version 2>&1 | tail -1)"
if [ ! -f "$out/placed_masked.json" ] || [ "$(cat "$out/place.stamp" 2> /dev/null)" != "$stamp" ]; then
  rm -f "$out/place.stamp"
  nextpnr-ecp5 "${device[@]}" \
    --json "$out/masked.json" \
    --seed "$seed" \
    --placer static \
    "${floorplan[@]}" \
    --no-route \
    --write "$out/placed_masked.json" \
    --log "$out/place.log" > "$out/place_stdout.txt" 2>&1
  echo "$stamp" > "$out/place.stamp"
fi

# ----------------------------------------------------------------------------
# Real netlist at that placement, reset groups legalised, routing
# ----------------------------------------------------------------------------
# router2 brings the overuse down where router1 stalls at this fill
# (runs/pnr_05.md). Its threads are the only parallel step of the flow.
threads=${PNR_THREADS:-3}
PLACED_JSON="$out/placed_masked.json" LEGALISE_REPORT="$out/legalise.json" \
nextpnr-ecp5 "${device[@]}" \
  --json "$synth/boulia_sf.json" \
  --seed "$seed" \
  --router router2 \
  --threads "$threads" \
  --router2-heatmap "$out/heat" \
  --run flow/legalise_resets.py \
  --report "$out/report.json" \
  --detailed-timing-report \
  --write "$out/routed.json" \
  --log "$out/pnr.log" > "$out/stdout.txt" 2>&1

# ----------------------------------------------------------------------------
# Bitstream
# ----------------------------------------------------------------------------
nextpnr-ecp5 "${device[@]}" \
  --json "$out/routed.json" \
  --no-pack --no-place --no-route \
  --textcfg "$out/boulia_sf.config" \
  --log "$out/bitstream.log" > "$out/bitstream_stdout.txt" 2>&1

ecppack --compress "$out/boulia_sf.config" "$out/boulia_sf.bit"
