#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
database=$1
ir=$2
work=$(mktemp -d /tmp/check_power_fault.XXXXXX)
trap 'rm -rf "$work"' EXIT
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
platform=$FLOW_HOME/platforms/ihp-sg13g2
caught=0
missed=0

# GOOD COPY
# The measured files may fail on their own, so the cases start from a copy scaled to a hundredth of the drop and
# current, with each clock trunk given a wide routed wire. That copy must pass.
mkdir -p "$work/geometry"
CHECK_DB=$database EM_WORK=$work/geometry openroad -no_splash -no_init -exit -threads 2 scripts/power_geometry.tcl \
  > "$work/geometry.log" 2>&1
python3 - "$ir" "$work" <<'PYTHON'
import csv, pathlib, re, sys
source, work = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
good = work / "good"
good.mkdir()
(work / "power").mkdir()
rows = list(csv.reader(open(source.parent / "power/instances.tsv"), delimiter="\t"))
for row in rows[1:]:
    row[-1] = f"{float(row[-1]) / 100:.6e}"
csv.writer(open(work / "power/instances.tsv", "w", newline=""), delimiter="\t").writerows(rows)
for net in ("VDD", "VSS"):
    rows = list(csv.reader(open(source / f"{net}.voltage.csv")))
    for row in rows[1:]:
        voltage = float(row[5])
        row[5] = f"{1.2 - (1.2 - voltage) / 100:.6f}" if net == "VDD" else f"{voltage / 100:.6f}"
    csv.writer(open(good / f"{net}.voltage.csv", "w", newline="")).writerows(rows)
    rows = list(csv.reader(open(source / f"{net}.current.csv")))
    for row in rows[1:]:
        row[6] = f"{float(row[6]) / 100:.4e}"
    csv.writer(open(good / f"{net}.current.csv", "w", newline="")).writerows(rows)
    log = (source / f"{net}.log").read_text()
    log = re.sub(r"(Total power\s*:\s*)(\S+)", lambda match: f"{match.group(1)}{float(match.group(2)) / 100:.6e}", log)
    (good / f"{net}.log").write_text(log)
trunks = list(csv.reader(open(work / "geometry/trunks.csv")))
routed = [trunks[0]]
for row in trunks[1:]:
    if row[3] == "unrouted":
        routed.append(row[:3] + ["wire", "Metal4", "2.000", "400.000", "0", row[8]])
        routed.append(row[:3] + ["via", "Via3", "0", "0", "16", row[8]])
    else:
        routed.append(row)
csv.writer(open(work / "geometry/trunks.good.csv", "w", newline="")).writerows(routed)
PYTHON
cp "$work/geometry/trunks.csv" "$work/geometry/trunks.measured.csv"

run() {
  python3 scripts/check_power.py --ir "$1" --geometry "$work/geometry" --lef "$platform/lef/sg13g2_tech.lef" \
    --rc "$platform/setRC.tcl" --instances "${2:-$work/power/instances.tsv}"
}

# A case may name the text that its failure must show.
expect_failure() {
  local name=$1 folder=$2 instances=${3:-} pattern=${4:-}
  if run "$folder" $instances > "$work/$name.log" 2>&1; then
    echo "check_power passed on $name"
    missed=$((missed + 1))
  elif [ -n "$pattern" ] && ! grep -q -e "$pattern" "$work/$name.log"; then
    echo "check_power failed on $name, but not with '$pattern': $(grep -m1 -e '^FAIL' -e 'cannot run' "$work/$name.log")"
    missed=$((missed + 1))
  else
    echo "check_power failed on $name: $(grep -m1 -e "${pattern:-^FAIL}" -e 'cannot run' "$work/$name.log")"
    caught=$((caught + 1))
  fi
}

# Copy the good folder and change one file with a line of Python.
damage() {
  local name=$1 file=$2 code=$3
  cp -r "$work/good" "$work/$name"
  python3 - "$work/$name/$file" "$code" <<'PYTHON'
import csv, sys
path, code = sys.argv[1], sys.argv[2]
rows = list(csv.reader(open(path)))
exec(code)
csv.writer(open(path, "w", newline="")).writerows(rows)
PYTHON
}

cp "$work/geometry/trunks.good.csv" "$work/geometry/trunks.csv"
if run "$work/good" > "$work/good.log" 2>&1; then
  echo "check_power passes the good copy"
else
  echo "check_power fails the good copy: $(grep -m1 -e '^FAIL' -e 'cannot run' "$work/good.log")"
  missed=$((missed + 1))
fi

# DAMAGED COPIES
damage hot_segment VDD.current.csv 'top = max(rows[1:], key=lambda row: abs(float(row[6]))); top[6] = "0.5"'
expect_failure hot_segment "$work/hot_segment"
damage deep_drop VSS.voltage.csv 'rows[1][5] = "0.05"'
expect_failure deep_drop "$work/deep_drop"
damage garbled_line VDD.current.csv 'rows[5][6] = "n/a"'
expect_failure garbled_line "$work/garbled_line"
damage stray_segment VSS.current.csv 'rows[3][1:3] = ["-50.0", "-50.0"]; rows[3][4:6] = ["-40.0", "-50.0"]'
expect_failure stray_segment "$work/stray_segment"
damage short_file VDD.voltage.csv 'del rows[1:]'
expect_failure short_file "$work/short_file"
cp -r "$work/good" "$work/power_mismatch"
sed -i -E 's/(Total power *: *)[0-9.e+-]+/\19.99e-01/' "$work/power_mismatch/VDD.log"
expect_failure power_mismatch "$work/power_mismatch"
cp -r "$work/good" "$work/missing_log"
rm "$work/missing_log/VSS.log"
expect_failure missing_log "$work/missing_log"
cp -r "$work/good" "$work/missing_file"
rm "$work/missing_file/VSS.current.csv"
expect_failure missing_file "$work/missing_file"

# The own solve takes the power table, so a standard cell that draws 5 mA must fail its Metal1 rail there, and a
# table that leaves an instance out must stop the check.
python3 - "$work/power/instances.tsv" "$work/geometry/grid.csv" "$work/hot_cell.tsv" "$work/short_table.tsv" <<'PYTHON'
import csv, sys
rows = list(csv.reader(open(sys.argv[1]), delimiter="\t"))
cells = {row[0].replace("\\", "") for row in csv.reader(open(sys.argv[2])) if row[1] == "cell"}
name = rows[0].index("instance")
hot = [list(row) for row in rows]
target = next(row for row in hot[1:] if row[name] in cells)
target[-1] = "6.0e-03"
csv.writer(open(sys.argv[3], "w", newline=""), delimiter="\t").writerows(hot)
csv.writer(open(sys.argv[4], "w", newline=""), delimiter="\t").writerows(rows[:1] + rows[2:])
PYTHON
expect_failure hot_cell "$work/good" "$work/hot_cell.tsv" "Metal1: .* own solve"
expect_failure short_table "$work/good" "$work/short_table.tsv"

# A rail whose stacks are gone leaves its cells without a path to a tap, which must stop the check.
cp "$work/geometry/grid.csv" "$work/geometry/grid.measured.csv"
python3 - "$work/geometry/grid.measured.csv" "$work/geometry/grid.csv" <<'PYTHON'
import csv, sys
rows = list(csv.reader(open(sys.argv[1])))
rails = sorted({row[4] for row in rows[1:] if row[0] == "VDD" and row[1] == "wire" and row[2] == "Metal1"})
rail = rails[len(rails) // 2]
bottom = next(float(row[4]) for row in rows[1:] if row[0] == "VDD" and row[2] == "Metal1" and row[4] == rail)
top = next(float(row[6]) for row in rows[1:] if row[0] == "VDD" and row[2] == "Metal1" and row[4] == rail)
kept = [row for row in rows if not (row[0] == "VDD" and row[1] == "via" and row[2] == "Via1"
                                    and bottom <= (float(row[4]) + float(row[6])) / 2 <= top)]
csv.writer(open(sys.argv[2], "w", newline="")).writerows(kept)
PYTHON
expect_failure unfed_rail "$work/good" "" "reach no tap"
cp "$work/geometry/grid.measured.csv" "$work/geometry/grid.csv"

python3 - "$work/geometry/trunks.good.csv" "$work/geometry/trunks.csv" <<'PYTHON'
import csv, sys
rows = list(csv.reader(open(sys.argv[1])))
for row in rows[1:]:
    if row[3] == "wire":
        row[5] = "0.010"
csv.writer(open(sys.argv[2], "w", newline="")).writerows(rows)
PYTHON
expect_failure narrow_trunk "$work/good"
cp "$work/geometry/trunks.measured.csv" "$work/geometry/trunks.csv"
if grep -q ',unrouted,' "$work/geometry/trunks.csv"; then
  expect_failure unrouted_trunk "$work/good"
fi

echo "check_power faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
