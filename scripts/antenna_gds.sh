#!/bin/bash
# Antenna check of a GDS in which a driver or diode counts only from the
# metal that joins it
#
# The kit's antenna deck takes a net as protected at every metal once a
# diffusion joins it at any metal, so a gate whose driver or diode only a
# higher metal reaches passes at the lower ones. A copy of the deck made
# here at run time, in the output folder, counts a layer's area as zero
# only where a diode or driver diffusion is joined through that layer and
# those below it, and treats every net as one without a diode. It reads the
# metal and gates inside the macros as well, which the router's
# check_antennas does not see.
#
# Usage: antenna_gds.sh GDS TOPCELL OUTPUT_FOLDER
# Writes OUTPUT_FOLDER/antenna.lyrdb, the KLayout log and summary.txt, and
# fails on any violation, on a missing input or deck, on a deck that the
# edits no longer fit, and on a report that cannot be read.
set -euo pipefail

fail() {
    echo "antenna_gds: $*" >&2
    exit 1
}

[ $# -eq 3 ] || fail "usage: antenna_gds.sh GDS TOPCELL OUTPUT_FOLDER"
gds=$1
topcell=$2
out=$3
threads=${ANTENNA_THREADS:-4}
[ -f "$gds" ] || fail "no GDS $gds"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"
command -v klayout > /dev/null || fail "no klayout on PATH"
python=${PYTHON_EXE:-python3}

mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/summary.txt"
deck=$out/strict.drc

# The deck's diode flag is set to 0 everywhere, each layer's ratio is
# evaluated with the diffusions that the connectivity up to that layer
# joins, and is 0 where their area passes the deck's own 0.16 um2, and the
# rule files are read from the kit's folder.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck"
# Each edit must have taken, once.
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    count=$(grep -cF -- "$pattern" "$deck" || true)
    [ "$count" = 1 ] || fail "the deck edit '$pattern' took $count times, not once: the kit's deck changed"
done

start=$(date +%s)
klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$topcell" \
    -rd report="$(realpath "$out")/antenna.lyrdb" -rd threads="$threads" \
    -rd log="$(realpath "$out")/antenna_klayout.log" > "$out/klayout.out" 2>&1 \
    || fail "klayout failed, see $out/klayout.out"
minutes=$(( ($(date +%s) - start + 30) / 60 ))

"$python" "$(dirname "$0")/antenna_gds_report.py" "$out/antenna.lyrdb" "$gds" "$topcell" "$minutes" \
    > "$out/summary.txt" || { cat "$out/summary.txt"; fail "violations or an unreadable report"; }
cat "$out/summary.txt"
