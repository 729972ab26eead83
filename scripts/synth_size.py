#!/usr/bin/env python3
import os
import pathlib
import re
import sys

# Cell areas come from the Liberty files, because the synthesis report rounds them to three digits.
libraries = [
    pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    *pathlib.Path(os.environ["PDK_ROOT"]).glob("ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x*_c2_bm_bist_slow_1p08V_125C.lib"),
]
areas = {}
for library in libraries:
    cell = None
    for line in library.read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if found:
            cell = found.group(1)
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))

root = pathlib.Path(sys.argv[1])
rows = []
for stat in sorted(root.glob("reports/ihp-sg13g2/mvem/stages*/synth_stat.txt")):
    stages = int(re.search(r"stages(\d+)", str(stat)).group(1))
    counts = {}
    for line in stat.read_text().splitlines():
        found = re.match(r"\s+(\d+)\s+\S+\s+((?:sg13g2|RM_IHPSG13)\w+)$", line)
        if found:
            counts[found.group(2)] = counts.get(found.group(2), 0) + int(found.group(1))
    totals = {"logic": [0, 0.0], "flops": [0, 0.0], "buffers": [0, 0.0], "srams": [0, 0.0]}
    for name, count in counts.items():
        if name.startswith("RM_IHPSG13"):
            kind = "srams"
        elif name.startswith(("sg13g2_buf_", "sg13g2_tie")):
            kind = "buffers"
        else:
            kind = "logic"
        totals[kind][0] += count
        totals[kind][1] += count * areas[name]
        if kind == "logic" and re.match(r"sg13g2_s?df", name):
            totals["flops"][0] += count
    rows.append((stages, *totals["logic"], totals["flops"][0], *totals["buffers"], *totals["srams"]))

if not rows:
    sys.exit(f"no synthesis reports under {root}")
print("SOLVE_STAGES  cells  cell_area_um2  flops  abc_buffers  buffer_area_um2  srams  sram_area_um2")
for row in rows:
    print("%12d  %5d  %13.0f  %5d  %11d  %15.0f  %5d  %13.0f" % row)
print("cells and cell_area leave out the buffers and tie cells of synthesis, which the floorplan removes")
