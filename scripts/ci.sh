#!/usr/bin/env bash
# runs each step, goes on after a failure, and ends on one summary line
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# an own check that fails stays open while signoff/pending lists its key
own() {
  local key=$1
  shift
  if "$@"; then
    return 0
  fi
  if [ -f signoff/pending ] && grep -q "^$key[[:space:]]" signoff/pending; then
    echo "open, listed in signoff/pending: $(grep "^$key[[:space:]]" signoff/pending)"
    return 0
  fi
  return 1
}

# The lane's mutants take longest, so they run beside the other steps and
# are collected at the end.
mkdir -p build/ci
signoff run signoff/eos_lane.toml --only mutants -j 8 --out build/ci/eos_lane.mutants > build/ci/eos_lane.mutants.log 2>&1 &
lane_mutants=$!

collect() {
  local pid=$1 log=$2
  wait "$pid"
  local status=$?
  tail -n 30 "$log"
  return $status
}

step lock signoff lock
step model-tests python3 -m pytest -q model/tests
step top-function signoff run signoff/eos_top.toml --only lock,design,bench --out build/ci/eos_top.function
step lane-function signoff run signoff/eos_lane.toml --only lock,design,bench --out build/ci/eos_lane.function
step top-coverage signoff run signoff/eos_top.toml --only coverage -j 4 --out build/ci/eos_top.coverage
step lane-coverage signoff run signoff/eos_lane.toml --only coverage -j 4 --out build/ci/eos_lane.coverage
step lane-flow make --no-print-directory lane-place
step lane-early signoff run signoff/eos_lane.toml --early build/eos_lane/results/asap7/eos_lane/base/3_place.odb --out build/ci/eos_lane.early
step lane-floorplan own floorplan_lane make --no-print-directory lane-check
step lane-scan own scan_shift_lane make --no-print-directory check-scan-lane
step lane-measures own measures_lane make --no-print-directory check-slvt-lane check-utilization-lane check-gray-lane
step fourstate own fourstate make --no-print-directory check-fourstate
step cut-through own cut_through make --no-print-directory check-cut-through CHECK_THREADS=4
step top-synth make --no-print-directory top-synth
step top-early signoff run signoff/eos_top.toml --early build/eos_top/results/asap7/eos_top/base/1_2_yosys.v --out build/ci/eos_top.early
step lane-mutants collect $lane_mutants build/ci/eos_lane.mutants.log

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
