#!/bin/bash
# Checks run on every landing. Each step is counted, and any failure fails CI.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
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

# The verdict line must be OPEN, PARTIAL or PASS; FAIL and ERROR exit non-zero.
signoff_step() {
  signoff run "$@"
}

step model-check make model-check
step group-function signoff_step signoff/voltri_group.toml --only lock,design,bench
step top-function signoff_step signoff/voltri_lag.toml --only lock,design,bench
step group-place make ci-place
step group-floorplan make check-floorplan
step group-early make group-early
step top-early make top-early

echo "ci: ${failures[*]:-none failed}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
