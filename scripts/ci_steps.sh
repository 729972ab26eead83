#!/usr/bin/env bash
# Runs the CI steps in three side-by-side lanes and prints each step's log in order.
set -uo pipefail
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.status

step() {
  local name=$1
  shift
  if make --no-print-directory "$name" "$@" > "$logs/$name.log" 2>&1; then
    echo pass > "$logs/$name.status"
  else
    echo fail > "$logs/$name.status"
  fi
}

# LANES
# The flow lane holds the long path: synthesis to placement. The fault cases run their own sessions at four threads,
# so that they fit beside global placement's eight. NUM_CORES stays as it is, because the stages' stamps hold it.
flow_lane() {
  step grid
  step check-sources
  step check-sources-fault
  FAULT_THREADS=4 step check-flow-fault &
  step detail_place
  step check-floorplan
  step early &
  FAULT_THREADS=4 step check-floorplan-fault
  wait
}

simulation_lane() {
  step check-assertions
  step check-xprop
  step check-solve-product
  step check-solve-product-fault
  step check-antenna-fault
}

flow_lane &
simulation_lane &
step sources
wait

# REPORT
passed=0
failed=0
for name in sources check-assertions check-xprop check-solve-product check-solve-product-fault check-antenna-fault grid detail_place check-flow-fault check-floorplan \
  check-floorplan-fault check-sources check-sources-fault early; do
  echo "== $name"
  cat "$logs/$name.log"
  status=$(cat "$logs/$name.status" 2> /dev/null || echo missing)
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "== $name failed ($status)"
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
