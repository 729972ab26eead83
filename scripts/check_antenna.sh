#!/usr/bin/env bash
# Usage: check_antenna.sh GDS TOP_CELL OUT_DIR
set -uo pipefail
gds=$1
top=$2
out=$3
threads=${ANTENNA_THREADS:-4}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[ -f "$gds" ] || { echo "check_antenna: no layout $gds"; exit 1; }
[ -f "$decks/antenna.drc" ] || { echo "check_antenna: no antenna deck in $decks"; exit 1; }
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/antenna.log"

# STRICT DECK
# The kit's deck takes a net as guarded once any diode or driver joins it, through whatever metal. The copy counts
# a layer's metal only while no diode or driver has joined the gate through that layer and those below, and
# clears the flag, so every ratio is held to the limit without a diode. The copy lives in the output folder.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
changed=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>')
if [ "$changed" -ne 4 ]; then
  echo "check_antenna: the strict copy changes $changed lines of the kit's deck, not 4"
  exit 1
fi

# RUN
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/antenna.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "Executing rule Ant.i" "$out/antenna.log"; then
  echo "check_antenna: the deck did not finish (exit $status), see $out/antenna.log"
  tail -5 "$out/antenna.log"
  exit 1
fi

python3 "$(dirname "$0")/antenna_markers.py" "$out/antenna.lyrdb" "$gds"
