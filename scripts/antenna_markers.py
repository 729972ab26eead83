# Usage: antenna_markers.py REPORT.lyrdb LAYOUT.gds
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIA_KEYS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]

# CATEGORIES
# Each rule of the deck, with the value that holds a marker's cumulative ratio.
ratio_keys = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for index, metal in enumerate(METALS):
    key = "m1_ratio" if index == 0 else f"sum_m1_{METAL_KEYS[index]}"
    ratio_keys[f"Ant.b_{metal}"] = key
    ratio_keys[f"Ant.e_{metal}"] = key
for index, via in enumerate(VIAS):
    key = "sum_v1" if index == 0 else f"sum_v1_{VIA_KEYS[index]}"
    ratio_keys[f"Ant.d_{via}"] = key
    ratio_keys[f"Ant.f_{via}"] = key

report_path, layout_path = sys.argv[1], sys.argv[2]
try:
    root = ElementTree.parse(report_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"antenna_markers: cannot read {report_path}: {error}")

names = {category.findtext("name") for category in root.iter("category")}
missing = sorted(set(ratio_keys) - names)
if missing:
    sys.exit(f"antenna_markers: the report lacks rules {' '.join(missing)}")

# MARKERS
markers = []
for item in root.find("items").findall("item"):
    category = item.findtext("category").strip("'")
    if category not in ratio_keys:
        sys.exit(f"antenna_markers: marker of unknown rule {category}")
    polygon = None
    values = {}
    for value in item.find("values").findall("value"):
        text = value.text or ""
        if text.startswith("polygon: "):
            points = [tuple(float(number) for number in point.split(",")) for point in text[10:-1].split(";")]
            polygon = points
        else:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if not match:
                sys.exit(f"antenna_markers: unparsed value '{text}' in {category}")
            values[match.group(1)] = float(match.group(2))
    if polygon is None:
        sys.exit(f"antenna_markers: a marker of {category} has no polygon")
    key = ratio_keys[category]
    if key is not None and key not in values:
        sys.exit(f"antenna_markers: a marker of {category} has no {key}")
    layers = tuple(sorted((name, value) for name, value in values.items() if re.match(r"t?[mv]\d_ratio$", name)))
    markers.append((category, polygon, values.get(key) if key else None, layers))

if not markers:
    print(f"check_antenna: PASS, no marker in {len(ratio_keys)} rules")
    sys.exit(0)

# Gates that share every layer's ratio are taken as one net, reported at the lowest layer that it fails.
nets = {}
for category, polygon, ratio, values in markers:
    nets.setdefault(values, []).append((category, polygon, ratio))

import klayout.db as db

layout = db.Layout()
layout.read(layout_path)
top = layout.top_cell()


def cells_at(polygon):
    xs = [x for x, y in polygon]
    ys = [y for x, y in polygon]
    box = db.DBox(min(xs), min(ys), max(xs), max(ys)).to_itype(layout.dbu)
    return sorted({instance.cell.name for instance in top.each_overlapping_inst(box)})


print(f"check_antenna: FAIL, {len(markers)} markers on {len(nets)} net{'' if len(nets) == 1 else 's'}")
order = METALS + VIAS
for values, entries in sorted(nets.items(), key=lambda net: -max(entry[2] or 0 for entry in net[1])):
    first = min(entries, key=lambda entry: order.index(entry[0].split("_", 1)[1]) if "_" in entry[0] else -1)
    category, polygon, ratio = first
    x = sum(point[0] for point in polygon) / len(polygon)
    y = sum(point[1] for point in polygon) / len(polygon)
    gates = len({tuple(entry[1]) for entry in entries})
    figure = f"{ratio:.0f}" if ratio is not None else "-"
    print(f"  {category:18s} ratio {figure:>6s}  {gates} gates  at ({x:.2f}, {y:.2f})  in {' '.join(cells_at(polygon))}")
sys.exit(1)
