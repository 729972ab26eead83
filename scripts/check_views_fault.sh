#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
views=${1:?usage: check_views_fault.sh VIEWS DATABASE}
database=${2:?usage: check_views_fault.sh VIEWS DATABASE}
design=${DESIGN_NAME:-mvem}
python=${PYTHON_EXE:-python3}
work=$(mktemp -d /tmp/check_views_fault.XXXXXX)
trap 'rm -rf "$work"' EXIT
caught=0
missed=0

# Each case links the good views into a folder of its own, replaces one file by a damaged copy and runs the part
# of the check that reads that file. The part must fail.
damage() {
  local name=$1 file=$2
  mkdir -p "$work/$name"
  for view in "$views"/*; do
    ln -s "$(realpath "$view")" "$work/$name/$(basename "$view")"
  done
  rm "$work/$name/$file"
}
expect_failure() {
  local name=$1 parts=$2 corners=${3:-slow fast typ}
  if VIEW_PARTS=$parts VIEW_CORNERS=$corners bash scripts/check_views.sh "$work/$name" "$database" \
    > "$work/$name.log" 2>&1; then
    echo "check_views passed on $name"
    missed=$((missed + 1))
  else
    echo "check_views failed on $name: $(grep -m1 -A1 -e '^FAIL' -e 'missing' "$work/$name.log" | tr -s ' \n' ' ')"
    caught=$((caught + 1))
  fi
}

# ABSTRACT
damage lef_missing_pin "$design.lef"
sed '/^  PIN act_valid$/,/^  END act_valid$/d' "$views/$design.lef" > "$work/lef_missing_pin/$design.lef"
expect_failure lef_missing_pin abstract

damage lef_topmetal2 "$design.lef"
sed 's/^  OBS$/  OBS\n    LAYER TopMetal2 ;\n      RECT 0 0 100 100 ;/' "$views/$design.lef" > "$work/lef_topmetal2/$design.lef"
expect_failure lef_topmetal2 abstract

damage lef_notch_covered "$design.lef"
awk '/^    LAYER Metal4 ;$/ {print; print "      RECT 0 0 2376.96 2381.4 ;"; next} {print}' "$views/$design.lef" \
  > "$work/lef_notch_covered/$design.lef"
expect_failure lef_notch_covered abstract

# TIMING VIEWS
damage lib_truncated "${design}_fast.lib"
head -c 60000 "$views/${design}_fast.lib" > "$work/lib_truncated/${design}_fast.lib"
expect_failure lib_truncated timing

damage lib_missing "${design}_typ.lib"
expect_failure lib_missing timing

# PARASITICS
# One name of the SPEF's name map is changed, so its net is not found.
damage spef_renamed_net "${design}_slow.spef"
awk '!done && /^\*[0-9]+ / {$2 = $2 "_lost"; done = 1} {print}' "$views/${design}_slow.spef" \
  > "$work/spef_renamed_net/${design}_slow.spef"
expect_failure spef_renamed_net parasitics slow

# CONSTRAINTS AND NETLIST
damage sdc_unknown_port "${design}_shift.sdc"
{ cat "$views/${design}_shift.sdc"; echo "set_input_delay 1.0 -clock clk [get_ports scan_input]"; } \
  > "$work/sdc_unknown_port/${design}_shift.sdc"
expect_failure sdc_unknown_port constraints

damage netlist_truncated "$design.v"
head -c 2000000 "$views/$design.v" > "$work/netlist_truncated/$design.v"
expect_failure netlist_truncated constraints

# LAYOUT
damage gds_truncated "$design.gds"
head -c 50000000 "$views/$design.gds" > "$work/gds_truncated/$design.gds"
expect_failure gds_truncated layout

damage gds_renamed_top "$design.gds"
"$python" - "$views/$design.gds" "$work/gds_renamed_top/$design.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.top_cell().name = "mvem_old"
layout.write(sys.argv[2])
PYTHON
expect_failure gds_renamed_top layout

echo "check_views faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
