#!/usr/bin/env bash
# ============================================================================
# synth.sh
# Synthesize the whole board for the ECP5
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/synth}
mkdir -p "$out"

yosys -l "$out/yosys.log" -q -p "
  read_slang --empty-blackboxes rtl/synth/ecp5_stubs.sv -F rtl/files.f --top boulia_sf_top;
  synth_ecp5 -nowidelut -top boulia_sf_top -json $out/boulia_sf_yosys.json;
  tee -o $out/utilization.txt stat
"

python3 scripts/trim_carry.py "$out/boulia_sf_yosys.json" "$out/boulia_sf.json" boulia_sf_top

grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO|DELAYF|IDDRX2F|ODDRX2F" \
  "$out/utilization.txt" | sed 's/^ */  /'
