#!/usr/bin/env bash
# ============================================================================
# test_timing_checks.sh
# Show the timing and crossing checks passing and failing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export CLOCKS_TSV=tests/cases/timing/clocks.tsv CROSSINGS_TSV=tests/cases/timing/crossings.tsv
cases=build/timing_cases
rm -rf "$cases"
mkdir -p "$cases"
failures=0

# ----------------------------------------------------------------------------
# Reports of two clocks and one crossing
# ----------------------------------------------------------------------------
python3 - "$cases" <<'PYTHON'
import json, os, sys

base = sys.argv[1]

def report(fmax, delay):
    path = [{"delay": 0.5, "type": "clk-to-q", "from": {"cell": "a", "loc": [1, 1], "port": "Q"},
             "to": {"cell": "a", "loc": [1, 1], "port": "Q"}},
            {"delay": delay - 0.5, "type": "routing", "from": {"cell": "a", "loc": [1, 1], "port": "Q"},
             "to": {"cell": "b", "loc": [2, 2], "port": "M"}}]
    return {"fmax": fmax, "utilization": {},
            "critical_paths": [{"from": "posedge $glbnet$c80", "to": "posedge $glbnet$c120", "path": path},
                               {"from": "posedge $glbnet$c80", "to": "posedge $glbnet$c80", "path": path}]}

good = {"$glbnet$c80": {"achieved": 95.0, "constraint": 80},
        "$glbnet$c120": {"achieved": 130.0, "constraint": 120}}
slow = dict(good, **{"$glbnet$c80": {"achieved": 75.0, "constraint": 80}})
hold = "ERROR: Hold/min time violation for clock 'posedge $glbnet$c120':\n"
for name, fmax, delay, extra in [("good", good, 3.0, ""), ("slow", slow, 3.0, ""),
                                 ("hold", good, 3.0, hold), ("long", good, 9.0, "")]:
    os.makedirs(f"{base}/{name}")
    json.dump(report(fmax, delay), open(f"{base}/{name}/report.json", "w"))
    open(f"{base}/{name}/pnr.log", "w").write(extra + "Info: Program finished normally.\n")

rows = {"over": 90000, "fits": 200}
for name, comb in rows.items():
    open(f"{base}/pack_{name}.log", "w").write(
        "Info: Device utilisation:\n"
        "Info: \t          TRELLIS_FF:   100/  83640    0%\n"
        f"Info: \t        TRELLIS_COMB: {comb:5d}/  83640    0%\n"
        "Info: \t              DP16KD:     1/    208    0%\n"
        "Info: \t          MULT18X18D:     1/    156    0%\n")

# adder whose carry output and upper half are read, and one whose are not
def ccu2c(carry_in, carry, upper):
    ports = ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]
    cell = {"type": "CCU2C", "parameters": {"INIT0": "1001011010101010", "INIT1": "1001011010101010",
                                            "INJECT1_0": "NO", "INJECT1_1": "NO"},
            "port_directions": dict({port: "input" for port in ports},
                                    S0="output", S1="output", COUT="output"),
            "connections": {"A0": [2], "B0": [9], "C0": ["0"], "D0": ["1"], "A1": [10], "B1": [11],
                            "C1": ["0"], "D1": ["1"], "CIN": [carry_in], "S0": [3], "S1": [upper],
                            "COUT": [carry]}}
    return cell
reader = {"type": "LUT4", "port_directions": {"A": "input", "B": "input", "Z": "output"},
          "connections": {"A": [4], "B": [7], "Z": [5]}}
netlist = {"modules": {"top": {"ports": {"s": {"direction": "output", "bits": [3, 5]}},
                               "cells": {"read": ccu2c("0", 4, 7), "unread": ccu2c("1", 6, 8),
                                         "lut": reader}}}}
json.dump(netlist, open(f"{base}/carry.json", "w"))

# two chains whose carry input is one ordinary net
shared = {"first": ccu2c(12, 13, 14), "second": ccu2c(12, 15, 16), "lut": reader}
netlist["modules"]["top"]["cells"] = shared
json.dump(netlist, open(f"{base}/carry_shared.json", "w"))
PYTHON

# ----------------------------------------------------------------------------
# Board of two clocks and a sampled reference, and bad tables for it
# ----------------------------------------------------------------------------
yosys -q -p "read_verilog tests/cases/timing/crossing_board.v;
             synth_ecp5 -top crossing_board -json $cases/board.json" > "$cases/board.log" 2>&1 ||
  { cat "$cases/board.log"; echo "test_timing_checks: yosys failed"; exit 1; }

grep -v "toggle_sync" "$CROSSINGS_TSV" > "$cases/crossings_row_removed.tsv"
cp "$CROSSINGS_TSV" "$cases/crossings_stale.tsv"
printf 'sram\tcore\t11.5\t2 flops\tseen\tnone such\n' >> "$cases/crossings_stale.tsv"
cp "$CROSSINGS_TSV" "$cases/crossings_window.tsv"
printf 'ref80\tcore\t11.5\t2 flops\tref_samples\tr80\n' >> "$cases/crossings_window.tsv"
sed 's/^\(ref80\t.*\t\)feed$/\1reg/' "$CLOCKS_TSV" > "$cases/clocks_ref80_reg.tsv"

# report with a routed path of a pair that the list lacks
python3 - "$cases" <<'PYTHON'
import json, os, sys
base = sys.argv[1]
report = json.load(open(f"{base}/good/report.json"))
path = report["critical_paths"][0]
report["critical_paths"].append(dict(path, **{"from": path["to"], "to": path["from"]}))
os.makedirs(f"{base}/unlisted")
json.dump(report, open(f"{base}/unlisted/report.json", "w"))
open(f"{base}/unlisted/pnr.log", "w").write("Info: Program finished normally.\n")
PYTHON

# place and route stand-in, FAKE_RUNS maps each seed to a report or to none
cat > "$cases/fake_pnr.sh" <<'SHELL'
#!/usr/bin/env bash
seed=$1 out=$3 run=none
for pair in $FAKE_RUNS; do
  [ "${pair%%=*}" = "$seed" ] && run=${pair#*=}
done
[ "$run" = none ] && exit 1
mkdir -p "$out" && cp "$FAKE_CASES/$run"/* "$out"/
SHELL
chmod +x "$cases/fake_pnr.sh"

seeds() {
  PNR_SCRIPT=$cases/fake_pnr.sh FAKE_CASES=$cases FAKE_RUNS="$1" \
    flow/pnr_seeds.sh "$cases/synth" "$cases/seeds_$2" 1 2 3 4
}

checks=0
expect() {
  local want=$1 name=$2
  shift 2
  checks=$((checks + 1))
  if "$@" > /dev/null 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "ok    $name ($got)"
  else
    echo "WRONG $name: expected $want, got $got"
    failures=$((failures + 1))
  fi
}

expect pass "timing, good run"            python3 scripts/check_timing.py $cases/good
expect fail "timing, clock below target"  python3 scripts/check_timing.py $cases/slow
expect fail "timing, hold violation"      python3 scripts/check_timing.py $cases/hold
expect fail "timing, missing report"      python3 scripts/check_timing.py $cases/none
expect pass "timing, one of three others" python3 scripts/check_timing.py $cases/good $cases/slow $cases/good
expect fail "timing, no other seed meets" python3 scripts/check_timing.py $cases/good $cases/slow $cases/hold
expect fail "timing, reference as reg"    env CLOCKS_TSV=$cases/clocks_ref80_reg.tsv \
                                          python3 scripts/check_timing.py $cases/good
expect pass "crossing within window"      python3 scripts/check_crossings.py $cases/good
expect fail "crossing too long"           python3 scripts/check_crossings.py $cases/long
expect fail "crossing, missing report"    python3 scripts/check_crossings.py $cases/none
expect fail "crossing, unlisted pair"     python3 scripts/check_crossings.py $cases/unlisted
expect pass "netlist, every crossing listed" python3 scripts/netlist_crossings.py $cases/board.json crossing_board
expect fail "netlist, row removed"        env CROSSINGS_TSV=$cases/crossings_row_removed.tsv \
                                          python3 scripts/netlist_crossings.py $cases/board.json crossing_board
expect fail "netlist, stale row"          env CROSSINGS_TSV=$cases/crossings_stale.tsv \
                                          python3 scripts/netlist_crossings.py $cases/board.json crossing_board
expect fail "netlist, window on a clock sampled as data" env CROSSINGS_TSV=$cases/crossings_window.tsv \
                                          python3 scripts/netlist_crossings.py $cases/board.json crossing_board
expect fail "netlist, reference as reg"   env CLOCKS_TSV=$cases/clocks_ref80_reg.tsv \
                                          python3 scripts/netlist_crossings.py $cases/board.json crossing_board
expect fail "netlist, missing netlist"    python3 scripts/netlist_crossings.py $cases/none.json crossing_board
expect pass "seeds, four reported"        seeds "1=good 2=slow 3=good 4=good" four
expect fail "seeds, missing seed result"  seeds "1=good 2=good 3=none 4=good" missing
expect fail "seeds, long crossing on one" seeds "1=good 2=good 3=good 4=long" long
expect fail "seeds, committed seed slow"  seeds "1=slow 2=good 3=good 4=good" slow
expect fail "fit, over the device"        python3 scripts/check_fit.py $cases/pack_over.log
expect pass "fit, within the device"      python3 scripts/check_fit.py $cases/pack_fits.log
expect fail "carry trim, no such module"  python3 scripts/trim_carry.py $cases/carry.json $cases/trim.json other
expect pass "carry trim, shared carry input" python3 scripts/trim_carry.py $cases/carry_shared.json $cases/trim_shared.json top
expect pass "carry trim, one of two"      python3 scripts/trim_carry.py $cases/carry.json $cases/trim.json top
expect pass "carry trim, unread one moved" python3 -c "
import json, sys
cells = json.load(open('$cases/trim.json'))['modules']['top']['cells']
read, unread = cells['read']['connections'], cells['unread']['connections']
kept = read['COUT'] == [4] and read['CIN'] == ['0'] and read['S0'] == [3]
moved = unread['COUT'] == ['x'] and unread['CIN'] == ['x'] and unread['S1'] == [3] \\
    and unread['A1'] == [2] and cells['unread']['parameters']['INIT0'] == '0' * 15 + '1'
sys.exit(not (kept and moved))"

echo "timing checks: $((checks - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
