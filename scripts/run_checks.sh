#!/usr/bin/env bash
# ============================================================================
# run_checks.sh
# Run the named checks side by side and report known misses
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Each argument is name=command, started in the order given, at most
# CHECK_JOBS at once. A check listed in tests/known_failures.txt still runs:
# its failure is reported as a known miss only when its log holds the line
# of the listing's third column, and its pass or any other failure fails.
log_dir=build/checks
mkdir -p "$log_dir"
jobs=${CHECK_JOBS:-4}
names=()

for spec in "$@"; do
  name=${spec%%=*}
  command=${spec#*=}
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    start=$(date +%s)
    if bash -c "$command" > "$log_dir/$name.log" 2>&1; then
      echo pass > "$log_dir/$name.result"
    else
      echo fail > "$log_dir/$name.result"
    fi
    echo $(( $(date +%s) - start )) > "$log_dir/$name.seconds"
  ) &
  echo "started $name"
done
wait

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
passed=0
failed=0
missed=0
for name in "${names[@]}"; do
  result=$(cat "$log_dir/$name.result" 2>/dev/null || echo fail)
  seconds=$(cat "$log_dir/$name.seconds" 2>/dev/null || echo 0)
  known=$(grep -E "^$name[[:space:]]" tests/known_failures.txt 2>/dev/null || true)

  if [ "$result" = pass ] && [ -z "$known" ]; then
    passed=$((passed + 1))
    printf '%-16s pass        %5ds  %s\n' "$name" "$seconds" "$(tail -1 "$log_dir/$name.log" | cut -c1-60)"
  elif [ "$result" = pass ]; then
    failed=$((failed + 1))
    printf '%-16s FAIL        %5ds  listed as a known miss but passed: update tests/known_failures.txt\n' "$name" "$seconds"
  elif [ -n "$known" ] && { [ -z "$(echo "$known" | cut -s -f3)" ] \
         || ! grep -qF -- "$(echo "$known" | cut -s -f3)" "$log_dir/$name.log"; }; then
    failed=$((failed + 1))
    printf '%-16s FAIL        %5ds  not the listed miss, no line "%s"\n' "$name" "$seconds" "$(echo "$known" | cut -s -f3)"
    tail -40 "$log_dir/$name.log" | sed 's/^/    /'
  elif [ -n "$known" ]; then
    missed=$((missed + 1))
    printf '%-16s known miss  %5ds  %s\n' "$name" "$seconds" "$(echo "$known" | cut -f2)"
    tail -5 "$log_dir/$name.log" | sed 's/^/    /'
  else
    failed=$((failed + 1))
    printf '%-16s FAIL        %5ds\n' "$name" "$seconds"
    tail -40 "$log_dir/$name.log" | sed 's/^/    /'
  fi
done

echo "checks: $passed passed, $failed failed, $missed known misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
