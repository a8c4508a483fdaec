#!/bin/bash
# Sign-off of both levels from the sources, with the project's own checks
set -u
cd "$(dirname "$0")/.."
out=build/signoff-all
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

# One step: its log, its time and its result
step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "=== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        result=pass
    else
        result=FAIL
        failed=1
    fi
    local minutes=$(( ($(date +%s) - start + 30) / 60 ))
    printf '%-22s %-5s %4d min  %s\n' "$name" "$result" "$minutes" "$*" | tee -a "$summary"
    [ "$result" = pass ]
}

# The verdict of a background step, from the last line of its log
verdict() {
    tail -n 1 "$out/$1.log" | tee -a "$summary"
}

# Whole sign-off runs and the antenna checks of the GDS go on beside the
# later steps, each in a folder of its own (build/signoff/NAME_whole,
# build/antenna/NAME), and are waited for at the end. The
# extraction alone (--only parasitics), which the next stage and the flat
# timing read, runs first in the usual folder.
background=()

# SIGNOFF_RECORD=1 makes the whole runs record their figures in
# runs/signoff.csv, for a build whose figures are meant to move.
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)

in_background() {
    local name=$1
    shift
    step "$name" "$@" &
    background+=("$name:$!")
}

# Partition, then its slew ECO on the base extraction
step group-final make group-final
step group-extraction signoff run signoff/voltri_group.toml --only parasitics
in_background group-signoff signoff run signoff/voltri_group.toml -j 3 --out build/signoff/voltri_group_whole "${record[@]}"
in_background group-antenna make antenna-gds-group
step group-eco make group-eco
step group-eco-extraction signoff run signoff/voltri_group_eco.toml --only parasitics
in_background group-eco-signoff signoff run signoff/voltri_group_eco.toml -j 3 --out build/signoff/voltri_group_eco_whole "${record[@]}"
in_background group-eco-antenna make antenna-gds-group-eco
in_background scan-sim-group make scan-sim-group
step group-sram-clock-slow make group-sram-clock SRAM_CORNER=slow
step group-sram-clock-fast make group-sram-clock SRAM_CORNER=fast

# Top, with the partition's views from its ECO database and its registers'
# latency from that run's extraction. Each top stage restarts from the one
# before it.
step group-abstract make group-abstract GROUP_ABSTRACT_STAGE=6_final
step top-place make top-place
step top-cts make top-cts
step top-grt make top-grt
step top-final make top-final
step top-extraction signoff run signoff/voltri_lag.toml --only parasitics
in_background top-signoff signoff run signoff/voltri_lag.toml -j 3 --out build/signoff/voltri_lag_whole "${record[@]}"
in_background top-antenna make antenna-gds-top
step top-eco make top-eco
step top-eco-extraction signoff run signoff/voltri_lag_eco.toml --only parasitics
in_background top-eco-signoff signoff run signoff/voltri_lag_eco.toml -j 8 --out build/signoff/voltri_lag_eco_whole "${record[@]}"
in_background top-eco-antenna make antenna-gds-top-eco
in_background scan-sim-top make scan-sim-top
step top-sram-clock-slow make top-sram-clock SRAM_CORNER=slow
step top-sram-clock-fast make top-sram-clock SRAM_CORNER=fast

# Own checks; the current density check follows the whole ECO runs below
step flat-timing make flat-timing
step xcheck make xcheck

# H-tree report and hand-off views
step htree-report make htree-report
step handoff make handoff

# Whole sign-off runs and the scan shift simulations
for job in "${background[@]}"; do
    wait "${job#*:}" || failed=1
    verdict "${job%%:*}"
done

# Own physical checks, current density from the whole ECO runs' drop
# analysis
step checks make checks \
    CHECKS_GROUP_SIGNOFF=$PWD/build/signoff/voltri_group_eco_whole \
    CHECKS_TOP_SIGNOFF=$PWD/build/signoff/voltri_lag_eco_whole

echo "make signoff: $([ $failed = 0 ] && echo all steps passed || echo some steps failed)" | tee -a "$summary"
exit $failed
