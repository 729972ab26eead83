#!/usr/bin/env bash
# Usage: check_antenna_fault.sh
# An inverter input with 150 um2 of Metal2 must fail on Metal2 without a diode and with a diode that only Metal3
# joins, and pass with a diode joined on Metal1.
set -uo pipefail
here=$(dirname "$0")
out=build/checks/antenna-fault
mkdir -p "$out"

failed=0
for case in bare high diode; do
  python3 "$here/../tests/cases/antenna/antenna_case.py" $case "$out/$case.gds" || { echo "antenna case $case not written"; exit 1; }
  ANTENNA_THREADS=2 bash "$here/check_antenna.sh" "$out/$case.gds" antenna_case "$out/$case" > "$out/$case.txt"
  status=$?
  cat "$out/$case.txt"
  if [ $case = diode ]; then
    [ $status -eq 0 ] && verdict=right || verdict=wrong
  else
    [ $status -eq 1 ] && grep -q "^  Ant.b_Metal2 " "$out/$case.txt" && verdict=right || verdict=wrong
  fi
  echo "check_antenna: case $case exit $status, $verdict"
  [ $verdict = right ] || failed=1
done
exit $failed
