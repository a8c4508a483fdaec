#!/bin/bash
# File dates from the history
#
# A fresh checkout dates every file at the time of the checkout, so the
# flow would rebuild a level whose results stand in a build folder kept from
# an earlier checkout. Each tracked file that matches HEAD takes the date of
# the commit that last changed it, and a file with local changes keeps its
# own date. Merges count at their own date (first parent), so merge branches
# with --no-ff: a fast-forward would bring in commits older than a build made
# before it.

cd "$(dirname "$0")/.." || exit 1
git rev-parse --is-inside-work-tree > /dev/null 2>&1 || exit 0

declare -A skip
while IFS= read -r -d '' path; do
    skip[$path]=1
done < <(git diff --name-only -z HEAD)

declare -A files_at
time=
while IFS= read -r line; do
    case $line in
        '') ;;
        @*) time=${line#@} ;;
        *)
            if [ -z "${skip[$line]:-}" ]; then
                skip[$line]=1
                [ -f "$line" ] && files_at[$time]+="$line"$'\n'
            fi
            ;;
    esac
done < <(git -c core.quotePath=false log --first-parent -m --no-renames --format='@%ct' --name-only HEAD)

for time in "${!files_at[@]}"; do
    printf '%s' "${files_at[$time]}" | tr '\n' '\0' | xargs -0 touch -m -d "@$time"
done
