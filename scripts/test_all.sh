#!/usr/bin/env bash
# every CI step runs even after a failure; the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "test: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "test: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "test: $name FAILED in $((SECONDS - start)) s"
  fi
}

step "model tests" make --no-print-directory model-test
step "sign-off function checks" make --no-print-directory function
step "flow through placement" make --no-print-directory place
step "floorplan check" make --no-print-directory check-floorplan
step "early sign-off" make --no-print-directory early
step "GDS antenna check cases" make --no-print-directory antenna-gds-cases

echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
