# Writes a small layout for the strict antenna check: an inverter whose input carries 150 um2 of Metal2, with
# a diode joined on Metal1 (case diode), joined only through Metal3 (case high) or with none (case bare).
# Run as: python3 antenna_case.py CASE OUT.gds
import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

case, out = sys.argv[1], sys.argv[2]
if case not in ("bare", "diode", "high"):
    sys.exit(f"antenna_case: unknown case {case}")

layout = db.Layout()
layout.dbu = 0.001
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
top = layout.create_cell("antenna_case")


def place(name, x):
    cell = layout.cell(name)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, 0))))


def draw(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


# INVERTER INPUT
# Via1 on pin A, a Metal2 stub over the cell and the plate to its right.
place("sg13g2_inv_1", 0)
draw(VIA1, 0.375, 1.59, 0.565, 1.78)
draw(METAL2, 0.3, 1.5, 3.0, 1.87)
draw(METAL2, 3.0, 0.5, 103.0, 2.0)

# DIODE
if case == "diode":
    place("sg13g2_antennanp", -3)
    draw(METAL1, -2.62, 1.52, 0.625, 1.85)
elif case == "high":
    place("sg13g2_antennanp", -3)
    draw(VIA1, -2.6, 2.3, -2.41, 2.49)
    draw(METAL2, -2.7, 2.2, -2.3, 2.6)
    draw(VIA2, -2.6, 2.3, -2.41, 2.49)
    draw(METAL3, -2.7, 2.2, 2.0, 2.6)
    draw(METAL3, 1.6, 1.5, 2.0, 2.6)
    draw(VIA2, 1.7, 1.6, 1.89, 1.79)

# Only the case's own cells are written.
keep = {top.cell_index()} | set(top.called_cells())
for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
    layout.delete_cell(index)
layout.write(out)
