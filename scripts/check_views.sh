#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
views=${1:?usage: check_views.sh VIEWS DATABASE}
database=${2:?usage: check_views.sh VIEWS DATABASE}
parts=${VIEW_PARTS:-abstract timing parasitics constraints layout}
work=$(mktemp -d /tmp/check_views.XXXXXX)
trap 'rm -rf "$work"' EXIT
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export DESIGN_NAME=${DESIGN_NAME:-mvem}
export VIEW_CORNERS=${VIEW_CORNERS:-slow fast typ}
export VIEWS=$views CHECK_DB=$database
platform=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export TECH_LEF=$platform/lef/sg13g2_tech.lef
export SLOW_LIB_FILES="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $srams/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
export FAST_LIB_FILES="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $srams/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"
export TYP_LIB_FILES="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib $srams/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
python=${PYTHON_EXE:-python3}
failed=0

for tool in openroad sta timeout "$python"; do
  command -v "$tool" > /dev/null || { echo "check_views: missing tool $tool"; exit 1; }
done
for file in $SLOW_LIB_FILES $FAST_LIB_FILES $TYP_LIB_FILES "$TECH_LEF" "$database"; do
  [ -f "$file" ] || { echo "check_views: missing $file"; exit 1; }
done

# A part fails on its exit status, and also on any warning or error line in its log, because a reader that skips
# an object it cannot place only warns.
judge() {
  local name=$1 log=$2 status=$3
  local faults
  faults=$(grep -E -e '^FAIL' -e '\[(WARNING|ERROR) ' -e '^(Warning|Error)' -e 'cannot run' "$log" | head -3)
  if [ "$status" -ne 0 ] || [ -n "$faults" ]; then
    echo "FAIL $name (exit $status)"
    [ -n "$faults" ] && echo "$faults" | sed 's/^/  /'
    [ -z "$faults" ] && tail -3 "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  else
    echo "ok   $name"
  fi
}
openroad_part() {
  local name=$1
  shift
  env "$@" timeout 900 openroad -no_splash -no_init -exit -threads 1 scripts/check_views.tcl > "$work/$name.log" 2>&1
  local status=$?
  grep -v -e '^\[INFO' -e '^FAIL' -e '^check_views' "$work/$name.log" | grep -E 'slack|abstract:|unannotated' | sed 's/^/     /'
  judge "$name" "$work/$name.log" "$status"
}

for part in $parts; do
  case $part in
    abstract)
      openroad_part abstract PART=abstract
      ;;
    timing)
      openroad_part timing PART=timing
      ;;

    # Nets that the router left without a wire (ties and unloaded outputs) have no parasitics, so the reader's
    # count of unannotated drivers must equal the database's count of driven nets without a wire.
    parasitics)
      for corner in $VIEW_CORNERS; do
        openroad_part "parasitics_$corner" PART=parasitics CORNER=$corner
      done
      ;;

    constraints)
      for mode in func shift; do
        cat > "$work/$mode.tcl" <<EOF
foreach library {$SLOW_LIB_FILES} {
  read_liberty \$library
}
read_verilog $views/$DESIGN_NAME.v
link_design $DESIGN_NAME
read_sdc $views/${DESIGN_NAME}_$mode.sdc
set clocks [lsort [lmap clock [all_clocks] {get_full_name \$clock}]]
puts "$mode clocks: \$clocks"
if {\$clocks ne {clk ring_clk}} {
  puts "FAIL $mode constraints give clocks {\$clocks}"
}
EOF
        timeout 900 sta -no_splash -exit "$work/$mode.tcl" > "$work/constraints_$mode.log" 2>&1
        status=$?
        grep 'clocks:' "$work/constraints_$mode.log" | sed 's/^/     /'
        judge "constraints_$mode" "$work/constraints_$mode.log" "$status"
      done
      ;;

    layout)
      timeout 900 "$python" scripts/check_views_gds.py "$views/$DESIGN_NAME.gds" "$views/$DESIGN_NAME.lef" "$DESIGN_NAME" \
        > "$work/layout.log" 2>&1
      status=$?
      grep -v '^FAIL' "$work/layout.log" | sed 's/^/     /'
      judge layout "$work/layout.log" "$status"
      ;;

    *)
      echo "check_views: unknown part $part"
      exit 1
      ;;
  esac
done

echo "check_views: $failed failed of the parts: $parts"
[ "$failed" -eq 0 ]
