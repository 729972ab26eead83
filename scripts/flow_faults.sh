#!/usr/bin/env bash
set -euo pipefail
work=$(mktemp -d /tmp/flow_faults.XXXXXX)
trap 'rm -rf "$work"' EXIT
openroad="openroad -no_splash -no_init -exit -threads ${FAULT_THREADS:-${NUM_CORES:-8}}"
caught=0
missed=0

# Each case must stop the flow: the command has to fail and print the expected words.
expect_failure() {
  local name=$1 words=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "flow passed on $name"
    missed=$((missed + 1))
  elif grep -q -e "$words" "$work/$name.log"; then
    echo "flow stopped on $name: $(grep -m1 -e "$words" "$work/$name.log" | cut -c1-150)"
    caught=$((caught + 1))
  else
    echo "flow failed on $name without '$words'"
    tail -5 "$work/$name.log"
    missed=$((missed + 1))
  fi
}

# CONSTRAINTS
# The floorplan stage reads the constraints first, so damaged copies of them are tried on it alone.
mkdir -p "$work/constraints"
cp constraints/*.sdc "$work/constraints/"
sed -i 's|source constraints/|source '"$work"'/constraints/|' "$work"/constraints/*.sdc
cp "$work/constraints/mvem_func.sdc" "$work/unmatched.sdc"
echo 'set_false_path -hold -to [get_pins {u_ring.no_such_register*/D}]' >> "$work/unmatched.sdc"
grep -v 'step_tick' "$work/constraints/mvem_func.sdc" > "$work/unconstrained.sdc"
for case in unmatched unconstrained; do
  mkdir -p "$work/$case/flow"
  cp "$FLOW_BUILD/1_synth.odb" "$work/$case/flow/"
done
expect_failure unmatched_constraint "not found" env FLOW_BUILD="$work/unmatched/flow" MODE_SDC="$work/unmatched.sdc" \
  python3 scripts/stage.py 2_1_floorplan --dir "$work/unmatched/flow" --input flow/floorplan.tcl -- $openroad flow/floorplan.tcl
expect_failure unconstrained_endpoint "unconstrained endpoint" env FLOW_BUILD="$work/unconstrained/flow" MODE_SDC="$work/unconstrained.sdc" \
  python3 scripts/stage.py 2_1_floorplan --dir "$work/unconstrained/flow" --input flow/floorplan.tcl -- $openroad flow/floorplan.tcl

# LAYOUT
expect_failure illegal_macro "illegal macros" env DAMAGE=illegal_macro DAMAGE_DB="$FLOW_BUILD/2_1_floorplan.odb" \
  $openroad scripts/damage_flow.tcl
expect_failure unconnected_supply "supply pins are unconnected" env DAMAGE=unconnected_supply \
  DAMAGE_DB="$FLOW_BUILD/2_4_grid.odb" $openroad scripts/damage_flow.tcl
expect_failure bare_port "ports meet no buffer: step_tick" env DAMAGE=bare_port DAMAGE_DB="$FLOW_BUILD/2_4_grid.odb" \
  $openroad scripts/damage_flow.tcl

echo "flow faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
