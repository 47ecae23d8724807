#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the top-level testbench cases
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------
long=0
trace=0
selftest=0
cases=()
for arg in "$@"; do
  case "$arg" in
    --long)     long=1 ;;
    --trace)    trace=1 ;;
    --selftest) selftest=1 ;;
    -*)         echo "run.sh: unknown option $arg"; exit 2 ;;
    *)          cases+=("$arg") ;;
  esac
done
[ "${TB_LONG:-0}" = 1 ] && long=1

all_cases="nominal full_load thread_saturation finder_worst_case resync_in_flight
sector_crc_error training_drift link_errors reset_mid_traffic clock_loss configure_state
sector_phase_sweep latency_41 training_drift_slow counter_readback sector_clock_stop snapshot_restart
snapshot_seeds snapshot_overflow snapshot_reset output_reset refused_count alarm_clear
training_drift_steps training_drift_late sector_jitter sector_jitter_edge four_state"
[ ${#cases[@]} -eq 0 ] && cases=($all_cases)

# TB_BUILD moves the build and the logs, build/tb by default
build=${TB_BUILD:-$root/build/tb}
mkdir -p "$build/logs"
jobs=${TB_JOBS:-3}
failed_build=0

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
tables=$root/tables
if [ ! -f "$tables/root.hex" ]; then
  echo "run.sh: tables/ has no root.hex (run make tables)"
  failed_build=1
fi

# ----------------------------------------------------------------------------
# Self-test of the testbench
# ----------------------------------------------------------------------------
# The loopback stand-in sends the model's own frames: the clean run must pass,
# a flipped bit must fail as a mismatch, a dropped frame as a missing one and
# a frame starting 15 ns late as a start outside 6.25 to 22.92 ns.
if [ $selftest = 1 ]; then
  mdir=$build/obj_selftest
  if ! verilator --cc --exe --build --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --pins-inout-enables \
      --top-module boulia_sf_top -Mdir "$mdir" -o tb_top tb/top/selftest/loopback_top.sv \
      -CFLAGS "-std=c++17 -O2 -I$root/model/include -I$root/tb/top" \
      "$root"/tb/top/tb_main.cpp "$root"/tb/top/tb_links.cpp "$root"/tb/top/tb_scenario.cpp \
      "$root"/tb/top/tb_eth.cpp \
      "$root"/model/src/*.cpp > "$build/logs/selftest_build.log" 2>&1; then
    echo "run.sh: self-test build failed, see $build/logs/selftest_build.log"
    exit 1
  fi
  passed=0
  failed=0
  runs="nominal:clean nominal:flip:3700 nominal:drop:3800 nominal:late:3900 full_load:clean thread_saturation:clean
finder_worst_case:clean resync_in_flight:clean sector_crc_error:clean link_errors:clean
clock_loss:clean"
  for entry in $runs; do
    name=${entry%%:*}
    run=${entry#*:}
    inject=""
    [ "$run" != clean ] && inject=$run
    log=$build/logs/selftest_${name}_${run%%:*}.log
    TB_SELFTEST=1 TB_INJECT=$inject "$mdir/tb_top" "$name" --tables "$tables" > "$log" 2>&1
    status=$?
    summary=$(grep -E "frames compared" "$log")
    case $run in
      clean) expect_status=0; expect="mismatched 0, missing 0" ;;
      flip*) expect_status=1; expect="mismatched 1, missing 0" ;;
      drop*) expect_status=1; expect="mismatched 0, missing 1" ;;
      late*) expect_status=1; expect="mismatched 0, missing 0" ;;
    esac
    # a late first bit must be named
    if [ "${run%%:*}" = late ] && ! grep -q "outside 6.25 to 22.92 ns" "$log"; then expect="never"; fi
    if [ $status = $expect_status ] && echo "$summary" | grep -q "$expect"; then
      echo "selftest $name $run: pass ($summary)"
      passed=$((passed + 1))
    else
      echo "selftest $name $run: FAIL (exit $status, $summary)"
      failed=$((failed + 1))
    fi
  done
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------
# TB_PROBES=1 binds the receiver and store probes into the RTL for the
# diagnostics; they name RTL signals, so the plain run leaves them out.
# The SRAM data pins get separate output and enable ports, so that the
# testbench's memory model sees which side drives them.
mdir=$build/obj
trace_flags=""
probes=""
if [ "${TB_PROBES:-0}" = 1 ]; then
  mdir=${mdir}_probes
  probes=tb/top/tb_probes.sv
fi
if [ $trace = 1 ]; then
  mdir=${mdir}_trace
  trace_flags="--trace --trace-structs"
fi
binary=$mdir/tb_top

need_verilator=0
for name in "${cases[@]}"; do [ "$name" != four_state ] && need_verilator=1; done

if [ $need_verilator = 1 ] && [ $failed_build = 0 ]; then
  start=$(date +%s)
  if ! verilator --cc --exe --build --timing -j "$jobs" \
      -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --pins-inout-enables \
      --top-module boulia_sf_top -Mdir "$mdir" -o tb_top $trace_flags \
      -F rtl/sim/files.f -F rtl/files.f $probes \
      -CFLAGS "-std=c++17 -O2 -I$root/model/include -I$root/tb/top" \
      "$root"/tb/top/tb_main.cpp "$root"/tb/top/tb_links.cpp "$root"/tb/top/tb_scenario.cpp \
      "$root"/tb/top/tb_eth.cpp \
      "$root"/model/src/*.cpp \
      > "$build/logs/build.log" 2>&1; then
    echo "run.sh: Verilator build failed, see $build/logs/build.log"
    tail -20 "$build/logs/build.log"
    failed_build=1
  else
    echo "build: $(( $(date +%s) - start )) s"
  fi
fi

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
run_case() {
  local name=$1 log=$build/logs/$1.log
  if [ "$name" = four_state ]; then
    "$root/tb/top/four_state.sh" > "$log" 2>&1
  elif [ $failed_build = 1 ]; then
    echo "case $name: FAIL not built" > "$log"
    false
  else
    # a hung case fails instead of holding the run
    local extra=() limit=900
    [ $long = 1 ] && extra+=(--long) && limit=7200
    [ $trace = 1 ] && extra+=(--trace "$build/$name.vcd")
    timeout $limit "$binary" "$name" --tables "$tables" "${extra[@]}" \
      +verilator+rand+reset+2 +verilator+seed+7 > "$log" 2>&1
  fi
  local status=$?
  echo "$status" > "$build/logs/$name.status"
}
export -f run_case
export build root binary tables long trace failed_build

printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c 'run_case {}'

passed=0
failed=0
for name in "${cases[@]}"; do
  echo "----------------------------------------------------------------"
  cat "$build/logs/$name.log"
  status=$(cat "$build/logs/$name.status" 2>/dev/null || echo 1)
  if [ "$status" = 0 ] && grep -q "^case $name: pass" "$build/logs/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -q "^case $name: " "$build/logs/$name.log" || echo "case $name: FAIL (exit $status, no result line)"
  fi
done
echo "----------------------------------------------------------------"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
