#!/usr/bin/env bash
# ============================================================================
# ooc.sh
# Out-of-context synthesis and place and route of one unit
# ============================================================================
#
# usage: flow/ooc/ooc.sh [-o DIR] [-f MHZ] [-s "SEEDS"] [-p PLACER] [-j JOBS]
#                        [-G NAME=VALUE]... TOP FILE...
#
# Exit status: 0 when at least one seed meets the frequency, 1 when none does,
# 2 when a tool fails or a report line cannot be read.

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=""
FREQ=107
SEEDS="1 2 3"
PLACER=""
JOBS=3
PARAMS=()

while getopts "o:f:s:p:j:G:" option; do
  case $option in
    o) OUT=$OPTARG ;;
    f) FREQ=$OPTARG ;;
    s) SEEDS=$OPTARG ;;
    p) PLACER=$OPTARG ;;
    j) JOBS=$OPTARG ;;
    G) PARAMS+=("-G" "$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [ $# -lt 2 ]; then
  echo "ooc.sh: need a top module and at least one source file" >&2
  exit 2
fi
TOP=$1
shift
OUT=${OUT:-$ROOT/build/ooc/$TOP}
mkdir -p "$OUT"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SOURCES=()
for file in "$@"; do
  SOURCES+=("$(cd "$(dirname "$file")" && pwd)/$(basename "$file")")
done

cat > "$OUT/synth.ys" <<EOF
read_slang ${PARAMS[*]} ${SOURCES[*]} --top $TOP
synth_ecp5 -nowidelut -top $TOP -json $OUT/${TOP}_yosys.json
tee -o $OUT/synth_stat.txt stat
EOF

if ! yosys -q -l "$OUT/synth.log" "$OUT/synth.ys" > /dev/null; then
  echo "ooc.sh: synthesis failed, see $OUT/synth.log" >&2
  exit 2
fi

if ! python3 "$ROOT/scripts/trim_carry.py" "$OUT/${TOP}_yosys.json" "$OUT/$TOP.json" "$TOP"; then
  exit 2
fi

# ----------------------------------------------------------------------------
# Place and route, seeds side by side
# ----------------------------------------------------------------------------
PLACER_OPTION=()
if [ -n "$PLACER" ]; then
  PLACER_OPTION=(--placer "$PLACER")
fi

running=0
for seed in $SEEDS; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$OUT/$TOP.json" --freq "$FREQ" --seed "$seed" "${PLACER_OPTION[@]}" \
    --report "$OUT/report_$seed.json" --log "$OUT/pnr_$seed.log" \
    > /dev/null 2>&1 &
  running=$((running + 1))
  if [ "$running" -ge "$JOBS" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
status=1
summary="$OUT/summary.txt"
: > "$summary"
for seed in $SEEDS; do
  log="$OUT/pnr_$seed.log"
  fmax=$(grep -E "Max frequency for clock" "$log" 2>/dev/null | tail -1 |
         sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
  if [ -z "$fmax" ]; then
    echo "seed $seed: no frequency report, see $log" | tee -a "$summary" >&2
    exit 2
  fi
  verdict=FAIL
  if awk -v f="$fmax" -v t="$FREQ" 'BEGIN { exit !(f >= t) }'; then
    verdict=PASS
    status=0
  fi
  echo "seed $seed: $fmax MHz ($verdict at $FREQ MHz)" >> "$summary"
done

for cell in TRELLIS_COMB TRELLIS_FF TRELLIS_RAMW DP16KD MULT18X18D; do
  grep -E "^Info:[[:space:]]+$cell:" "$OUT/pnr_${SEEDS%% *}.log" | tail -1 |
    sed -E 's/^Info:[[:space:]]+//' >> "$summary"
done
cat "$summary"
exit $status
