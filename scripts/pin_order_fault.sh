#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
source=${1:?usage: pin_order_fault.sh DATABASE}
work=$(mktemp -d /tmp/pin_order.XXXXXX)
trap 'rm -rf "$work"' EXIT
openroad="openroad -no_splash -no_init -exit -threads 1"
caught=0
missed=0

expect_failure() {
  local name=$1 database=$2 interface=$3
  if CHECK_DB=$database PIN_ORDER=$work/$name.csv INTERFACE=$interface $openroad scripts/pin_order.tcl \
    > "$work/$name.log" 2>&1; then
    echo "pin_order passed on $name"
    missed=$((missed + 1))
  else
    echo "pin_order failed on $name: $(grep -m1 -e '^FAIL' -e 'no file' -e 'unparsed' "$work/$name.log")"
    caught=$((caught + 1))
  fi
}

# DAMAGED INPUTS
expect_failure missing_database "$work/none.odb" doc/interface.rst

CHECK_SOURCE=$source CHECK_DB=$work/result_pin_side.odb DAMAGE=result_pin_side $openroad scripts/damage_floorplan.tcl \
  > "$work/make_result_pin_side.log" 2>&1
expect_failure result_pin_side "$work/result_pin_side.odb" doc/interface.rst

sed 's/^scan_en            in    1      clk /scan_enable        in    1      clk /' doc/interface.rst > "$work/renamed_port.rst"
expect_failure renamed_port "$source" "$work/renamed_port.rst"

sed 's/^res_data           out   64 /res_data           out   65 /' doc/interface.rst > "$work/wide_port.rst"
expect_failure wide_port "$source" "$work/wide_port.rst"

echo "pin_order faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
