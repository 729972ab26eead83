import re
import sys

import klayout.db as db

gds, lef, design = sys.argv[1:4]
failures = []

# OUTLINE FROM THE ABSTRACT
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.M)
polygon = re.search(r"LAYER OVERLAP ;\s*POLYGON\s+([^;]+);", open(lef).read())
if not size or not polygon:
    print(f"FAIL {lef} gives no SIZE or OVERLAP polygon")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))
points = [float(value) for value in polygon.group(1).split()]
outline = db.DPolygon([db.DPoint(x, y) for x, y in zip(points[0::2], points[1::2])])

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print(f"FAIL top cells are {tops}, not {design} alone")
    sys.exit(1)
top = layout.top_cell()
box = top.dbbox()
print(f"top cell {design}, {box.width():.2f} x {box.height():.2f} um, {top.child_cells()} child cells")
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or \
        abs(box.height() - height) > 0.001:
    failures.append(f"layout spans {box}, the abstract {width} x {height}")

# NOTCH
# Cells at the notch's west edge carry their well and implant 0.24 um past their boundary, so the notch is judged
# from 0.5 um inside its edges. Only the placement boundary crosses it.
notch = db.Region(db.DBox(0, 0, width, height).to_itype(layout.dbu)) - \
    db.Region(outline.to_itype(layout.dbu))
inner = notch.sized(-round(0.5 / layout.dbu))
for index in layout.layer_indexes():
    info = layout.get_info(index)
    found = db.Region(top.begin_shapes_rec_overlapping(index, notch.bbox())) & notch
    if found.is_empty():
        continue
    if info.layer == 189 and info.datatype == 4:
        continue
    if not (found & inner).is_empty():
        failures.append(f"layer {info} has {found.count()} shapes in the notch")
    else:
        print(f"layer {info} enters the notch by at most {min(found.bbox().width(), found.bbox().height()) * layout.dbu:.2f} um")

# CHILD CELLS
# A master whose GDS was not merged is left as an empty cell.
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()})
if empty:
    failures.append(f"empty child cells: {', '.join(empty[:5])}")
sram = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).name.startswith("RM_IHPSG13")]
print(f"SRAM masters: {', '.join(sorted(sram))}")
if len(sram) != 2:
    failures.append(f"{len(sram)} SRAM masters, not 2")

for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
