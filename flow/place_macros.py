# ----------------------------------------------------------------------
# place_macros.py   Hard macros placed from the floorplan plan
# ----------------------------------------------------------------------

import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_stage import Stage, fail

stage = Stage()
block = stage.block
core = block.getCoreArea()
halo = stage.dbu_of(stage.number("macro_halo"))
row_height = stage.dbu_of(3.78)
site_width = stage.dbu_of(0.48)

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def snap(value, origin, pitch):
    """The next grid point at or above value."""
    return origin + -(-(value - origin) // pitch) * pitch


def snap_down(value, origin, pitch):
    return origin + (value - origin) // pitch * pitch


def place(inst, orient, x, y):
    """Fixes a macro with the lower-left corner of its turned outline at x, y."""
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = inst.getBBox()
    inst.setLocation(2 * x - box.xMin(), 2 * y - box.yMin())
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{inst.getName():<32}{inst.getMaster().getName():<36}{orient:<4}"
          f"{stage.um(box.xMin()):9.2f}{stage.um(box.yMin()):9.2f}"
          f"{stage.um(box.xMax()):9.2f}{stage.um(box.yMax()):9.2f}")


def matching(master_pattern, name_pattern):
    found = [inst for inst in macros
             if fnmatch.fnmatch(inst.getMaster().getName(), master_pattern)
             and fnmatch.fnmatch(inst.getName(), name_pattern)]
    if len(found) != 1:
        fail(f"{len(found)} macros match {master_pattern} {name_pattern}, expected one")
    macros.remove(found[0])
    return found[0]


# Macros at given places, on the site and row grid
if stage.tcl("info exists macro_places") == "1":
    for master_pattern, name_pattern, orient, x, y in stage.rows("macro_places"):
        x = snap_down(stage.dbu_of(float(x)), core.xMin(), site_width)
        y = snap_down(stage.dbu_of(float(y)), core.yMin(), row_height)
        place(matching(master_pattern, name_pattern), orient, x, y)
    if macros:
        fail("macros without a place: " + " ".join(inst.getName() for inst in macros))
    stage.save()
    sys.exit(0)

# Otherwise a column on the west, matched to the column's entries
column = stage.rows("macro_column")
channel = stage.dbu_of(stage.number("column_channel"))

entries = []
for entry in column:
    if entry[0] == "band":
        entries.append(("band", entry[1]))
        continue
    _, master_pattern, name_pattern, orient = entry
    entries.append(("macro", matching(master_pattern, name_pattern), orient))
if macros:
    fail("macros outside the column: " + " ".join(inst.getName() for inst in macros))

# Heights: the rest band takes what the others leave, with the last macro
# against the north core edge
fixed = 0
for index, entry in enumerate(entries):
    if entry[0] == "band":
        if entry[1] != "rest":
            fixed += stage.dbu_of(float(entry[1]))
    else:
        fixed += entry[1].getMaster().getHeight() + halo
        if index != len(entries) - 1:
            fixed += halo
rest = core.dy() - fixed
if rest < 0:
    fail(f"macro column is {stage.um(-rest):.2f} um taller than the core")

y = core.yMin()
below = core.yMin() - halo
for index, entry in enumerate(entries):
    if entry[0] == "band":
        y += rest if entry[1] == "rest" else stage.dbu_of(float(entry[1]))
        continue
    _, inst, orient = entry
    master = inst.getMaster()
    y += halo
    last = index == len(entries) - 1
    if last:
        y = core.yMax() - master.getHeight()
        if y - below < 2 * halo:
            fail(f"{inst.getName()} leaves {stage.um(y - below):.2f} um to the macro below")
    else:
        y = snap(y, core.yMin(), row_height)
    x = snap(core.xMin() + channel, core.xMin(), site_width)

    place(inst, orient, x, y)
    y += master.getHeight()
    below = y
    y += halo

print(f"pairer band {stage.um(rest):.2f} um")
stage.save()
