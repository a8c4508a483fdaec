#!/bin/bash
# Checks run on every landing. The four lanes below run side by side, each
# step is counted, and any failure fails CI. SIGNOFF OPEN and PARTIAL exit 0,
# FAIL and ERROR exit non-zero.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: pass in $((SECONDS - start)) s"
    echo "pass $name" >> "$logs/steps"
  else
    echo "=== $name: FAIL in $((SECONDS - start)) s"
    echo "FAIL $name" >> "$logs/steps"
  fi
}

# reference model, four-state check and the top's function
lane_top() {
  step model-check make model-check
  step xcheck make xcheck
  step xcheck-faults make xcheck-faults
  step antenna-gds-cases make antenna-gds-cases
  step top-function signoff run signoff/voltri_lag.toml -j 4 --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci-voltri_lag
}

# the partition's function
lane_group() {
  step group-function signoff run signoff/voltri_group.toml -j 4 --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci-voltri_group
}

# the partition through global placement, its checks, and its early sign-off
lane_place() {
  step group-ci-place make ci-place
  step group-early signoff run signoff/voltri_group.toml \
    --early build/flow-group/results/ihp-sg13g2/voltri_group/base/3_3_place_gp.odb \
    --out build/signoff/ci-voltri_group.early
}

# the top's synthesized netlist and its early sign-off
lane_top_early() {
  step top-netlist make top-netlist
  step top-early signoff run signoff/voltri_lag.toml \
    --early build/ci-top/results/ihp-sg13g2/voltri_lag/base/1_2_yosys.v \
    --out build/signoff/ci-voltri_lag.early
}

lane_top > "$logs/top.log" 2>&1 &
lane_group > "$logs/group.log" 2>&1 &
lane_place > "$logs/place.log" 2>&1 &
lane_top_early > "$logs/top_early.log" 2>&1 &
wait

for lane in top group place top_early; do
  echo "##### $lane"
  cat "$logs/$lane.log"
done

passed=$(grep -c '^pass' "$logs/steps")
failed=$(grep -c '^FAIL' "$logs/steps")
echo "$passed passed, $failed failed"
[ "$passed" -eq 10 ] && [ "$failed" -eq 0 ]
