#!/bin/bash
# Stage stamps of the physical flow
#
# A stage's manifest lists the stamp of the stage before it, the values that
# ORFS gives the variables that the stage's own file exports
# (flow/LEVEL/STAGE.mk, and config.mk for synthesis), and the content of
# every file that those values name, with the Tcl files that each of them
# sources. Results made under another manifest, or under none, are cleared
# with every later stage. ORFS gets the kept results as old files (make -o),
# so it builds only what is missing and never goes by file dates.
set -uo pipefail
shopt -s nullglob

root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-}
shift

fail() {
    echo "stages: $*" >&2
    exit 1
}

# Content of a file and of the Tcl files that it sources
declare -A seen
list_file() {
    local path=$1 dir source
    [ -z "${seen[$path]:-}" ] || return 0
    seen[$path]=1
    if [ ! -f "$path" ]; then
        echo "file ${path/#"$root"/.} missing"
        return
    fi
    echo "file ${path/#"$root"/.} $(sha256sum < "$path" | cut -d ' ' -f 1)"
    [[ $path == *.tcl ]] || return 0
    dir=$(dirname "$path")
    while read -r source; do
        list_file "$(realpath -m "$source")"
    done < <(sed -nE -e "s|^\s*source \[file join \[file dirname \[info script\]\] (.*)\]\s*$|$dir \1|p" \
        -e 's|^\s*source (/\S+)\s*$|\1|p' "$path" | tr ' ' '/')
}

# The first line of a manifest that its stamp lacks, or the other way round
change() {
    local line state=changed
    [ -f "$1" ] || { echo "no stamp"; return; }
    line=$(grep -vxF -f "$1" "$2" | head -n 1)
    if [ -z "$line" ]; then
        line=$(grep -vxF -f "$2" "$1" | head -n 1)
        state=dropped
    fi
    case $line in
        file*) line="${line% *} $state" ;;
        *) [ $state = changed ] || line="$line dropped" ;;
    esac
    echo "$line"
}

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Under make -n, what is out of date is only listed.
flags=${MAKEFLAGS:-}
cleared=cleared
[[ $flags != -* && ${flags%% *} == *n* ]] && cleared="to be cleared"

case $mode in
# ORFS level: flow ORFS-COMMAND... -- GOALS..., or adopt ORFS-COMMAND...
flow|adopt)
    orfs=()
    while [ $# -gt 0 ] && [ "$1" != -- ]; do
        orfs+=("$1")
        shift
    done
    shift
    goals=("$@")

    # Stages, their results and their settings
    config=
    for word in "${orfs[@]}"; do
        [[ $word == DESIGN_CONFIG=* ]] && config=${word#DESIGN_CONFIG=}
    done
    [ -f "$config" ] || fail "no DESIGN_CONFIG in: ${orfs[*]}"
    stages=(synth floorplan place cts grt route final)
    declare -A outputs=(
        [synth]='1_* clock_period.txt mem*.json synth_*'
        [floorplan]='2_* power_feeds.txt'
        [place]='3_* scan_chains.txt'
        [cts]='4_*'
        [grt]='5_1_* 5_global* route.guide congestion*.rpt grt_antennas.log'
        [route]='5_2_* 5_3_* 5_route* 5_detail* maze.log drt_antennas.log'
        [final]='6_*'
    )
    declare -A names
    for stage in "${stages[@]}"; do
        files=("$(dirname "$config")/$stage.mk")
        [ $stage = synth ] && files+=("$config")
        names[$stage]=$(sed -nE 's/^\s*export\s+([A-Za-z_][A-Za-z0-9_]*)\s*[?+:]?=.*/\1/p' "${files[@]}" \
            2> /dev/null | sort -u | tr '\n' ' ')
    done

    # Values as ORFS reads them
    declare -A value
    asked="DESIGN_NAME SCRIPTS_DIR RESULTS_DIR LOG_DIR REPORTS_DIR ${names[*]}"
    while IFS= read -r line; do
        name=${line%%: *}
        [[ " $asked " == *" $name "* ]] && value[$name]=${line#*: }
    done < <("${orfs[@]}" $(printf 'print-%s ' $asked) 2>&1)
    results=${value[RESULTS_DIR]:-}
    logs=${value[LOG_DIR]:-}
    reports=${value[REPORTS_DIR]:-}
    [[ $results == /* && $logs == /* && $reports == /* ]] || fail "ORFS gave no result folders"
    design=${value[DESIGN_NAME]:-}

    # A setting that ORFS reads in an earlier stage than its file's would
    # not redo that stage.
    declare -A first
    while read -r name stage rest; do
        for index in "${!stages[@]}"; do
            if [ "$stage" = All ] || [ "$stage" = "${stages[$index]}" ]; then
                [ "${first[$name]:-9}" -le $index ] || first[$name]=$index
            fi
        done
    done < <(awk '/^[A-Za-z0-9_]+:/ {name = $1; sub(/:$/, "", name); listing = 0; next}
        /^  stages:/ {listing = 1; next}
        listing && /^    - / {sub(/^    - /, ""); print name, $0; next}
        /^  [^ ]/ {listing = 0}' "${value[SCRIPTS_DIR]}/variables.yaml")
    for index in "${!stages[@]}"; do
        for name in ${names[${stages[$index]}]}; do
            [ "${first[$name]:-9}" -ge $index ] ||
                fail "$name is set for ${stages[$index]}, but ORFS reads it from ${stages[${first[$name]}]} on"
        done
    done

    # Manifests
    previous=
    for stage in "${stages[@]}"; do
        {
            echo "after $previous"
            for name in ${names[$stage]}; do
                echo "setting $name=${value[$name]//"$root"/.}"
            done
            for name in ${names[$stage]}; do
                read -ra words <<< "${value[$name]}"
                for word in "${words[@]}"; do
                    [[ $word == /* && ! -d $word ]] && list_file "$word"
                done
            done
        } > "$work/$stage"
        previous=$(sha256sum < "$work/$stage" | cut -d ' ' -f 1)
    done

    # Files of a stage's results in the given folders
    stage_files() {
        local stage=$1 folder pattern patterns file
        shift
        read -ra patterns <<< "${outputs[$stage]}"
        for folder in "$@"; do
            for pattern in "${patterns[@]}"; do
                for file in "$folder"/$pattern; do
                    [ -e "$file" ] && echo "$file"
                done
            done
        done
    }
    built() {
        [ -n "$(stage_files $1 "$results")" ]
    }

    # Stamps for results that the caller knows were made from these files
    if [ $mode = adopt ]; then
        for stage in "${stages[@]}"; do
            built $stage || continue
            if cmp -s "$work/$stage" "$results/$stage.stamp"; then
                echo "stages: $design $stage already stamped"
            else
                cp "$work/$stage" "$results/$stage.stamp"
                echo "stages: $design $stage stamped, $results/$stage.stamp"
            fi
        done
        exit 0
    fi

    # Clear from the first stage that changed
    old=()
    changed=
    for stage in "${stages[@]}"; do
        stamp=$results/$stage.stamp
        if [ -z "$changed" ] && built $stage && cmp -s "$work/$stage" "$stamp"; then
            echo "stages: $design $stage kept"
            while read -r file; do
                old+=(-o "$file")
            done < <(stage_files $stage "$results" "$logs")
            continue
        fi
        if built $stage; then
            if [ -z "$changed" ]; then
                echo "stages: $design $stage $cleared, $(change "$stamp" "$work/$stage")"
            else
                echo "stages: $design $stage $cleared after $changed"
            fi
        fi
        changed=${changed:-$stage}
        [ "$cleared" = cleared ] || continue
        stage_files $stage "$results" "$logs" "$reports" | xargs -r -d '\n' rm -rf
        rm -f "$stamp"
    done
    [ "$cleared" = cleared ] || exit 0

    "${orfs[@]}" "${old[@]}" "${goals[@]}"
    status=$?

    # Whatever ORFS built came from these files, even if it failed later.
    for stage in "${stages[@]}"; do
        if built $stage && [ ! -f "$results/$stage.stamp" ]; then
            cp "$work/$stage" "$results/$stage.stamp"
            echo "stages: $design $stage stamped"
        fi
    done
    exit $status
    ;;

# Stage outside ORFS (an ECO, the partition abstract): step STAMP INPUT...
# -- COMMAND..., or adopt-step STAMP INPUT... The inputs are files and
# NAME=VALUE settings, and the stamp's folder holds the step's results alone.
step|adopt-step)
    stamp=${1:-}
    shift
    folder=$(dirname "$stamp")
    [[ $stamp == /* && $folder != "$root" ]] || fail "a step's stamp needs a results folder of its own: $stamp"
    name=$(basename "$stamp" .stamp)
    while [ $# -gt 0 ] && [ "$1" != -- ]; do
        if [[ $1 == *=* ]]; then
            echo "setting ${1//"$root"/.}"
        else
            [ -f "$1" ] || fail "$name has no input $1"
            list_file "$1"
        fi
        shift
    done > "$work/manifest"
    shift

    results=$(ls -A "$folder" 2> /dev/null | grep -vx "$name.stamp")

    # Stamp for results that the caller knows were made from these inputs
    if [ $mode = adopt-step ]; then
        [ -n "$results" ] || fail "$name has no results in $folder"
        if cmp -s "$work/manifest" "$stamp"; then
            echo "stages: $name already stamped"
        else
            cp "$work/manifest" "$stamp"
            echo "stages: $name stamped, $stamp"
        fi
        exit 0
    fi

    if [ -n "$results" ] && cmp -s "$work/manifest" "$stamp"; then
        echo "stages: $name kept"
        exit 0
    fi
    if [ -n "$results" ]; then
        echo "stages: $name $cleared, $(change "$stamp" "$work/manifest")"
    fi
    [ "$cleared" = cleared ] || exit 0
    rm -f "$folder"/*
    "$@" || exit
    mkdir -p "$folder"
    cp "$work/manifest" "$stamp"
    ;;

*)
    fail "mode is flow, adopt, step or adopt-step"
    ;;
esac
