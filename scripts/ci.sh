#!/bin/bash
# Runs the continuous-integration steps in lanes side by side. Steps within a lane run in order
# and go on after a failure; every step's result is counted at the end.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
results=$log_dir/results.txt
: > "$results"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name $((SECONDS - start))" >> "$results"
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name $((SECONDS - start))" >> "$results"
    echo "FAIL  $name ($((SECONDS - start)) s)"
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

# LANES
# The three sign-off runs take four threads each, and the flows four (pinned in their make include).
lane_signoff_top() {
  step signoff-top signoff_step "$log_dir/signoff_top.txt" signoff/opm_top.toml --only "$SIGNOFF_CHECKS" -j 4 \
    --out build/signoff/ci_top
}

lane_signoff_monitor() {
  step signoff-monitor signoff_step "$log_dir/signoff_monitor.txt" signoff/opm_monitor.toml --only "$SIGNOFF_CHECKS" \
    -j 4 --out build/signoff/ci_monitor
}

# Stepping B1 runs on the copy of the RTL, bench and model that its patches make.
lane_top_b1() {
  step top-b1-source make top-b1-source
  step model-b1 python3 -m pytest -q build/opm_top_b1/source/tests/test_model.py
  step signoff-top-b1 signoff_step "$log_dir/signoff_top_b1.txt" signoff/opm_top_b1.toml --only lock,design,bench -j 4 \
    --out build/signoff/ci_top_b1
}

lane_checks() {
  step model python3 -m pytest -q tests/test_model.py
  step check-floorplan-bad make check-floorplan-bad
  step check-spares-bad make check-spares-bad
  step check-eco-metal-bad make check-eco-metal-bad
  step check-eco-count-bad make check-eco-count-bad
  step check-eco-except-bad make check-eco-except-bad
  step check-top-b-base-bad make check-top-b-base-bad
  step check-splice-def-bad make check-splice-def-bad
  step check-compare-layers-bad make check-compare-layers-bad
  step check-remove-ports-bad make check-remove-ports-bad
}

# The partition's placement feeds both flow lanes, so it is built first.
lane_partition() {
  step check-floorplan make check-floorplan
  step monitor-equivalence make monitor-equivalence
  step monitor-equivalence-placed make monitor-equivalence-placed
  step monitor-early make monitor-early
  step check-scan-monitor make check-scan-monitor check-scan-monitor-bad
}

lane_top() {
  step top-early make top-early
  step check-scan-top make check-scan-top check-scan-top-bad
  step check-reset-x make check-reset-x check-reset-x-bad
}

lane_flow() {
  step monitor-place make monitor-place
  lane_partition &
  lane_top &
  wait
}

started=$SECONDS
lane_signoff_top &
lane_signoff_monitor &
lane_top_b1 &
lane_checks &
lane_flow &
wait

# SUMMARY
expected=24
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
while read -r verdict name seconds; do
  echo "FAIL  $name ($seconds s), last lines of $log_dir/$name.log:"
  tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
done < <(grep '^FAIL' "$results")
if [ "$failed" -eq 0 ]; then
  echo "ci: no step failed"
else
  echo "ci: failed: $(grep '^FAIL' "$results" | awk '{print $2}' | xargs)"
fi
echo "$passed passed, $failed failed, of $expected steps, in $((SECONDS - started)) s"
[ "$passed" -eq "$expected" ] && [ "$failed" -eq 0 ]
