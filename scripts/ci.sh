#!/bin/bash
# Landing checks: each step runs even when an earlier one fails, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Reference model
step model python3 -m pytest -q model

# Bench, coverage and mutants on the RTL
step bench signoff run signoff/upwind_fec.toml --only lock,design,bench,coverage,mutants -j 8

# No unknown control output after reset
step xcheck bash scripts/xcheck/xcheck.sh

# Flow through placement, with the flow, floorplan and scan checks
step flow make check-flow

# Constraints and taps on the placed block
step early make early

# Shift through every chain of the placed block
step scan bash scripts/scan_flush/run.sh build/flow/4_place.odb build/scan

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
