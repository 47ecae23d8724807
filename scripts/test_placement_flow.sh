#!/usr/bin/env bash
# ============================================================================
# test_placement_flow.sh
# Two-pass placement on a small design, passing and failing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/placement_case
rm -rf "$work"
mkdir -p "$work"
failures=0
device=(--85k --package CABGA554 --speed 8 --lpf-allow-unconstrained)

expect() {
  local want=$1 name=$2
  shift 2
  if "$@" > "$work/last.txt" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "ok    $name ($got)"
  else
    echo "WRONG $name: expected $want, got $got"
    tail -5 "$work/last.txt"
    failures=$((failures + 1))
  fi
}

# ----------------------------------------------------------------------------
# Sixteen lanes of 18 flip-flops, each with a reset net of its own
# ----------------------------------------------------------------------------
yosys -q -l "$work/yosys.log" -p "read_verilog -sv tests/cases/reset_groups/lanes.v;
  synth_ecp5 -nowidelut -top lanes -json $work/lanes.json" > /dev/null \
  || { echo "placement flow: synthesis failed"; exit 1; }

expect fail "mask, no such module"   python3 scripts/mask_resets.py $work/lanes.json $work/masked.json other 24
expect pass "mask, sixteen groups"   python3 scripts/mask_resets.py $work/lanes.json $work/masked.json lanes 24
expect pass "mask, LSR tied off"     python3 -c "
import json, sys
cells = json.load(open('$work/masked.json'))['modules']['lanes']['cells'].values()
resets = [c['connections']['LSR'] for c in cells if c['type'] == 'TRELLIS_FF']
sys.exit(not (len(resets) == 594 and all(r == ['0'] for r in resets)))"

expect pass "first placement"        nextpnr-ecp5 "${device[@]}" --json $work/masked.json --seed 1 \
  --placer static --no-route --write $work/placed.json --log $work/place.log

# ----------------------------------------------------------------------------
# Real netlist at that placement
# ----------------------------------------------------------------------------
expect pass "legalise and route"     env PLACED_JSON=$work/placed.json LEGALISE_REPORT=$work/legalise.json \
  nextpnr-ecp5 "${device[@]}" --json $work/lanes.json --seed 1 --run flow/legalise_resets.py \
  --write $work/routed.json --log $work/pnr.log
expect pass "flip-flops were moved"  python3 -c "
import json, sys
summary = json.load(open('$work/legalise.json'))
sys.exit(not (summary['flip_flops_placed_again'] > 0 and summary['flip_flops_moved'] > 0))"
one_reset_per_tile() {
  python3 -c "
import json, sys
cells = next(iter(json.load(open('$1'))['modules'].values()))['cells'].values()
pairs = {}
for cell in cells:
    if cell['type'] != 'TRELLIS_FF':
        continue
    x, y, site = cell['attributes']['NEXTPNR_BEL'].split('/')
    pairs.setdefault((x, y), set()).add(str(cell['connections'].get('LSR')))
sys.exit(not pairs or any(len(resets) > 1 for resets in pairs.values()))"
}

# one flip-flop given another lane's reset while its tile holds its own
python3 -c "
import json
design = json.load(open('$work/routed.json'))
cells = next(iter(design['modules'].values()))['cells']
pairs = {}
for name, cell in cells.items():
    reset = cell['connections'].get('LSR') or ['0']
    if cell['type'] == 'TRELLIS_FF' and isinstance(reset[0], int):
        x, y, site = cell['attributes']['NEXTPNR_BEL'].split('/')
        pairs.setdefault((x, y), []).append(name)
shared = next(names for names in pairs.values() if len(names) > 1)
other = next(names[0] for names in pairs.values()
             if cells[names[0]]['connections']['LSR'] != cells[shared[0]]['connections']['LSR'])
cells[shared[0]]['connections']['LSR'] = cells[other]['connections']['LSR']
json.dump(design, open('$work/routed_mixed.json', 'w'))"

expect pass "one reset per tile"   one_reset_per_tile $work/routed.json
expect fail "two resets in a tile" one_reset_per_tile $work/routed_mixed.json
expect pass "bitstream"              nextpnr-ecp5 "${device[@]}" --json $work/routed.json \
  --no-pack --no-place --no-route --textcfg $work/lanes.config --log $work/bitstream.log

# a placement that has lost the site of one LUT
python3 -c "
import json
design = json.load(open('$work/placed.json'))
cells = next(iter(design['modules'].values()))['cells']
name = next(n for n, c in cells.items() if c['type'] == 'TRELLIS_COMB' and not n.startswith('$') and 'NEXTPNR_BEL' in c['attributes'])
del cells[name]['attributes']['NEXTPNR_BEL']
json.dump(design, open('$work/placed_lost.json', 'w'))"
expect fail "legalise, LUT without a site" env PLACED_JSON=$work/placed_lost.json LEGALISE_REPORT=$work/lost.json \
  nextpnr-ecp5 "${device[@]}" --json $work/lanes.json --seed 1 --run flow/legalise_resets.py \
  --write $work/routed_lost.json --log $work/pnr_lost.log
expect fail "legalise, no placement" env PLACED_JSON=$work/none.json LEGALISE_REPORT=$work/none_report.json \
  nextpnr-ecp5 "${device[@]}" --json $work/lanes.json --seed 1 --run flow/legalise_resets.py \
  --write $work/routed_none.json --log $work/pnr_none.log

echo "placement flow: $((11 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
