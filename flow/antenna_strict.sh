#!/bin/bash
# Antenna rules on a GDS with a diode counted only where it joins the gate at the layer being checked.
# The kit's antenna deck takes a net as protected when a diode joins it on any layer, so a gate whose diode is
# reached only through a higher metal passes while that lower metal is etched. This check writes a stricter
# copy of the installed deck into the output folder at run time (no kit file is kept in the repository):
# each layer's ratio counts as 0 only where a diode is already connected at that layer, and no net is taken
# as diode-protected as a whole. Sign-off's own antenna check reads the database, not the GDS.
# Usage: flow/antenna_strict.sh GDS TOPCELL OUT_DIR   (fails on any marker, or when the deck does not end)
set -euo pipefail
gds=$(realpath "$1")
top=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -s "$gds" || { echo "antenna_strict: no GDS $gds"; exit 1; }
test -s "$deck_dir/antenna.drc" || { echo "antenna_strict: no kit deck $deck_dir/antenna.drc"; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/antenna.log"

# The three edits; each must change the copy, or the kit's deck has changed and the check is not what it says
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    grep -q -F "$edit" "$out/strict.drc" || { echo "antenna_strict: the deck copy lacks the edit: $edit"; exit 1; }
done

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd log="$out/antenna_deck.log" -rd threads="${ANTENNA_THREADS:-4}" > "$out/antenna.log" 2>&1 \
    || { tail -20 "$out/antenna.log"; echo "antenna_strict: KLayout failed"; exit 1; }
echo "antenna_strict: deck ended in $(( $(date +%s) - start )) s"
"$PYTHON_EXE" "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" "$top" "$out/antenna.log"
