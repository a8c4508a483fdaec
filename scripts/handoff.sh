#!/bin/bash
# Hand-off views of voltri_group and voltri_lag, from the final databases,
# the partition's abstract and the ECO sign-off runs. Every view is tried,
# and the run fails at the end, naming each view that was missing or empty.
set -u
cd "$(dirname "$0")/.."

for name in HANDOFF HANDOFF_GROUP_RESULTS HANDOFF_TOP_RESULTS HANDOFF_GROUP_SIGNOFF HANDOFF_TOP_SIGNOFF HANDOFF_VIEWS; do
    if [ -z "${!name:-}" ]; then
        echo "handoff: FAIL, $name is not set"
        exit 1
    fi
done
out=$HANDOFF
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift"
problems=()
manifest=()

# Only the two levels' folders are cleared, so that flat/ of make
# flat-timing and htree.txt of make htree-report stay.
rm -rf "$out/voltri_group" "$out/voltri_lag" "$out/README.txt"
mkdir -p "$out/voltri_group" "$out/voltri_lag"

# One view: copied when its source has content, otherwise named
view() {
    local label=$1 source=$2 target=$out/$3
    if [ ! -s "$source" ]; then
        problems+=("$label missing or empty, $source")
        return 1
    fi
    cp "$source" "$target"
    manifest+=("$3|$label|$source")
}

# Layouts
view "partition GDS" "$HANDOFF_GROUP_RESULTS/6_final.gds" voltri_group/voltri_group.gds
if view "top GDS, partitions merged" "$HANDOFF_TOP_RESULTS/6_final.gds" voltri_lag/voltri_lag.gds \
    && [ -s "$out/voltri_group/voltri_group.gds" ]; then
    if ! klayout -b -r scripts/check_gds_merge.py -rd top="$out/voltri_lag/voltri_lag.gds" \
        -rd partition="$out/voltri_group/voltri_group.gds" > "$out/voltri_lag/check_gds_merge.log" 2>&1; then
        grep '^FAIL' "$out/voltri_lag/check_gds_merge.log"
        problems+=("top GDS does not hold the partition's layout, see $out/voltri_lag/check_gds_merge.log")
    fi
fi

# Partition abstract and its Liberty at each corner
# The views must come from the partition's final database, since views of
# a placed partition are estimates.
view "partition abstract" "$HANDOFF_VIEWS/voltri_group.lef" voltri_group/voltri_group.lef
for corner in slow typ fast; do
    view "partition Liberty, $corner" "$HANDOFF_VIEWS/voltri_group_$corner.lib" voltri_group/voltri_group_$corner.lib
done
views_source=$(cat "$HANDOFF_VIEWS/source.txt" 2>/dev/null)
case $views_source in
    */6_final.odb) ;;
    *) problems+=("partition views not from a final database, $HANDOFF_VIEWS/source.txt names '${views_source:-nothing}'") ;;
esac

# Netlists, as the sign-off runs wrote them with the antenna diodes that
# their SPEF names
view "partition netlist" "$HANDOFF_GROUP_SIGNOFF/layout/final.v" voltri_group/voltri_group.v
view "top netlist" "$HANDOFF_TOP_SIGNOFF/layout/final.v" voltri_lag/voltri_lag.v
flat=$out/voltri_lag/voltri_lag_flat.v
if [ -s "$out/voltri_lag/voltri_lag.v" ] && [ -s "$out/voltri_group/voltri_group.v" ]; then
    cat "$out/voltri_lag/voltri_lag.v" "$out/voltri_group/voltri_group.v" > "$flat"
    modules=$(grep -oE '^module [A-Za-z_0-9]+' "$flat" | sort | uniq -c | awk '{printf "%s%s %s", (NR > 1 ? ", " : ""), $3, $1}')
    instances=$(grep -cE '^ *voltri_group [^ ]+ \(' "$out/voltri_lag/voltri_lag.v")
    if [ "$modules" = "voltri_group 1, voltri_lag 1" ] && [ "$instances" = 4 ]; then
        manifest+=("voltri_lag/voltri_lag_flat.v|flat netlist, both levels|the two netlists above")
    else
        problems+=("flat netlist is not one voltri_lag over four voltri_group: modules ${modules:-none}, $instances instances")
    fi
else
    problems+=("flat netlist not written, for want of both netlists")
fi

# Parasitics and constraints of each level
# The SDC takes its mode from SIGNOFF_MODE and its budgets' reference
# register from the extraction, so each level gets the copy that its
# sign-off run resolved for each mode and corner.
for level in voltri_group:$HANDOFF_GROUP_SIGNOFF voltri_lag:$HANDOFF_TOP_SIGNOFF; do
    name=${level%%:*}
    signoff=${level#*:}
    for corner in $corners; do
        view "$name SPEF, $corner" "$signoff/parasitics/$corner.spef" $name/${name}_$corner.spef
        for mode in $modes; do
            view "$name SDC, $mode, $corner" "$signoff/timing/$mode/$corner/effective.sdc" \
                $name/${name}_${mode}_$corner.sdc
        done
    done
done

# Orientation of the partition
# The top's DEF gives each copy's orientation and origin.
note=$out/voltri_group/orientation.txt
def=$HANDOFF_TOP_SIGNOFF/layout/final.def
lef=$out/voltri_group/voltri_group.lef
if [ -s "$def" ] && [ -s "$lef" ]; then
    {
        echo "Orientation of voltri_group, written by scripts/handoff.sh from the abstract and the top's DEF"
        echo
        echo "The abstract is drawn as the northwest copy (R0): receive pins on the west edge,"
        echo "every other pin and the clk tap (Metal5) in one cluster at the middle of the east"
        echo "edge. It declares SYMMETRY X Y, so the copies may stand mirrored. Each copy is"
        echo "turned so that its receive pins face the die edge and its cluster faces the"
        echo "spine. The Liberty views and the SPEF hold for every orientation."
        echo
        awk '$1 == "SIZE" {printf "size: %s x %s um\n", $2, $4} $1 == "SYMMETRY" {print "symmetry: " $2 " " $3}' "$lef"
        echo
        echo "instance   orientation  origin (um)"
        awk 'BEGIN {split("N R0 S R180 FN MY FS MX", pairs); for (i = 1; i < 8; i += 2) orient[pairs[i]] = pairs[i + 1]}
            /^DESIGN / {design = $2} /^UNITS DISTANCE MICRONS/ {dbu = $4}
            $1 == "-" && $3 == "voltri_group" {
                for (i = 4; i < NF; i++) if ($i == "(") {x = $(i + 1); y = $(i + 2); o = $(i + 4)}
                printf "%-10s %-12s %.2f, %.2f\n", $2, orient[o], x / dbu, y / dbu; count++}
            END {if (design != "voltri_lag" || count != 4) exit 1}' "$def"
    } > "$note" && manifest+=("voltri_group/orientation.txt|orientation note|$HANDOFF_VIEWS/voltri_group.lef, $def") \
        || problems+=("orientation note not written, $def holds no four voltri_group instances of voltri_lag")
else
    problems+=("orientation note not written, for want of the abstract or $def")
fi

# Contents
{
    echo "Hand-off views of voltri_lag, written by scripts/handoff.sh (make handoff)"
    echo "Corners: slow_1p08V_125C (Liberty slow), typ_1p20V_25C (typ), fast_1p32V_m40C (fast)."
    echo "SPEF at slow has maximum RC, at fast minimum RC. Each SDC is the sign-off run's"
    echo "resolved copy for one mode and one corner."
    echo
    printf '%-52s %-13s %-42s %s\n' file md5 view source
    for entry in "${manifest[@]}"; do
        IFS='|' read -r file label source <<< "$entry"
        printf '%-52s %-13s %-42s %s\n' "$file" "$(md5sum "$out/$file" | cut -c1-12)" "$label" "$source"
    done
} > "$out/README.txt"

if [ ${#problems[@]} -gt 0 ]; then
    printf 'handoff: FAIL, %s\n' "${problems[@]}"
    exit 1
fi
echo "handoff: ${#manifest[@]} views in $out"
