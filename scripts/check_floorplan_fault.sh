#!/usr/bin/env bash
set -euo pipefail
source=$1
work=$(mktemp -d /tmp/check_floorplan.XXXXXX)
trap 'rm -rf "$work"' EXIT
openroad="openroad -no_splash -no_init -exit -threads ${FAULT_THREADS:-${NUM_CORES:-8}}"
caught=0
missed=0

# Each damaged copy of a good database must fail the check, and so must a missing one.
expect_failure() {
  local name=$1
  if CHECK_DB=$2 $openroad scripts/check_floorplan.tcl > "$work/$name.log" 2>&1; then
    echo "check_floorplan passed on $name"
    missed=$((missed + 1))
  else
    echo "check_floorplan failed on $name: $(grep -m1 -e '^FAIL' -e 'no database' "$work/$name.log")"
    caught=$((caught + 1))
  fi
}

expect_failure missing_database "$work/none.odb"
for damage in macro_orientation result_pin_side extra_supply_pin broken_chain outline bare_port; do
  CHECK_SOURCE=$source CHECK_DB=$work/$damage.odb DAMAGE=$damage $openroad scripts/damage_floorplan.tcl > "$work/make_$damage.log" 2>&1
  expect_failure "$damage" "$work/$damage.odb"
done

echo "check_floorplan faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
