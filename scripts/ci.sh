#!/bin/bash
# Runs each continuous-integration step, keeps going after a failure, and ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes when its verdict is PARTIAL (--only) and nothing failed.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && tail -n 1 "$log" | grep -q '^SIGNOFF PARTIAL'
}

step model python3 -m pytest -q tests/test_model.py
step signoff-top signoff_step "$log_dir/signoff_top.txt" signoff/opm_top.toml --only "$SIGNOFF_CHECKS" -j 8 --out build/signoff/ci_top
step signoff-monitor signoff_step "$log_dir/signoff_monitor.txt" signoff/opm_monitor.toml --only "$SIGNOFF_CHECKS" -j 8 --out build/signoff/ci_monitor
step monitor-place make monitor-place
step check-floorplan make check-floorplan
step check-floorplan-bad make check-floorplan-bad
step monitor-equivalence make monitor-equivalence
step monitor-equivalence-placed make monitor-equivalence-placed
step check-remove-ports-bad make check-remove-ports-bad
step monitor-early make monitor-early
step top-early make top-early
step check-scan-monitor make check-scan-monitor check-scan-monitor-bad
step check-scan-top make check-scan-top check-scan-top-bad
step check-reset-x make check-reset-x check-reset-x-bad

echo "ci: ${failed_steps[*]:-no step failed}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
