# ----------------------------------------------------------------------
# fill_overlap.py   Two-level layout with overlapping TopMetal2 fill
# ----------------------------------------------------------------------

import argparse

import klayout.db as db

TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)
FILLER = (134, 22)

parser = argparse.ArgumentParser(description="Writes the DRC cut check's test layouts")
parser.add_argument("out")
parser.add_argument("--clean", action="store_true", help="leave the partition's TopMetal2 fill out")
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
partition = layout.create_cell("shp_sensor")
top = layout.create_cell("turbot_shp")
metal = layout.layer(*TOPMETAL2)
filler = layout.layer(*FILLER)


def fill(cell, x0, y0, x1, y1, step_x, step_y, keep_out):
    x = x0
    while x + 5.0 <= x1:
        y = y0
        while y + 10.0 <= y1:
            box = db.DBox(x, y, x + 5.0, y + 10.0)
            if not any(box.enlarged(4.9, 4.9).overlaps(other) for other in keep_out):
                cell.shapes(filler).insert(box)
            y += step_y
        x += step_x


# Partition of 100 x 100 um with two TopMetal1 straps, filled on its own
# grid. Placed, each of its fillers overlaps one of the top's shifted by
# (0.5, 9.5) um and lies 2.5 um from the next, and a row ends 1.5 um below
# the top's strap, so that TM2Fil.a, a1, b and c all break.
for y in (10.0, 85.0):
    partition.shapes(layout.layer(*TOPMETAL1)).insert(db.DBox(0, y, 100.0, y + 5.0))
if not arguments.clean:
    fill(partition, 5.0, 8.0, 99.0, 99.0, 8.0, 13.0, [])

# Top of 200 x 160 um with one TopMetal2 strap across the partition and
# its own fill on another grid, blind to the partition's
top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(db.DVector(30.0, 30.0))))
strap = db.DBox(0, 62.5, 200.0, 67.5)
top.shapes(metal).insert(strap)
fill(top, 2.5, 2.5, 198.0, 158.0, 8.0, 13.0, [strap])
layout.write(arguments.out)
