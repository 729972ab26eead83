#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
database=${1:?usage: check_power.sh DATABASE IR_FOLDER [EXCERPT]}
ir=${2:?usage: check_power.sh DATABASE IR_FOLDER [EXCERPT]}
excerpt=${3:-}
work=${POWER_WORK:-$(mktemp -d /tmp/check_power.XXXXXX)}
mkdir -p "$work"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
platform=$FLOW_HOME/platforms/ihp-sg13g2

for tool in openroad python3 timeout; do
  command -v "$tool" > /dev/null || { echo "check_power: missing tool $tool"; exit 1; }
done
python3 -c "import numpy, scipy.sparse.linalg" 2> /dev/null || { echo "check_power: missing Python module numpy or scipy"; exit 1; }
[ -d "$ir" ] || { echo "check_power: no folder $ir"; exit 1; }

# GEOMETRY
rm -f "$work/grid.csv" "$work/trunks.csv"
CHECK_DB=$database EM_WORK=$work timeout 900 openroad -no_splash -no_init -exit -threads 2 scripts/power_geometry.tcl \
  > "$work/geometry.log" 2>&1 || { tail -5 "$work/geometry.log"; echo "check_power: geometry failed"; exit 2; }

# DROP AND CURRENT
# The sign-off run's figures lie beside its IR folder.
figures=${POWER_FIGURES:-}
if [ -z "$figures" ] && [ -f "$(dirname "$ir")/report.json" ]; then
  figures=$(dirname "$ir")/report.json
fi
timeout 900 python3 scripts/check_power.py --ir "$ir" --geometry "$work" --lef "$platform/lef/sg13g2_tech.lef" \
  --rc "$platform/setRC.tcl" --source "${POWER_SOURCE:-$ir on $database}" ${excerpt:+--excerpt "$excerpt"} \
  ${figures:+--figures "$figures"} ${POWER_TITLE:+--title "$POWER_TITLE"}
[ -n "${POWER_WORK:-}" ] || rm -rf "$work"
