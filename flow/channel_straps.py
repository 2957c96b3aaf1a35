# ----------------------------------------------------------------------
# channel_straps.py   Supply straps down the channels between partitions
# ----------------------------------------------------------------------

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_stage import Stage, fail

stage = Stage()
if stage.tcl("info exists channel_strap_width") != "1":
    stage.save()
    sys.exit(0)

block = stage.block
tech = block.getTech()
tm1 = tech.findLayer("TopMetal1")
tm2 = tech.findLayer("TopMetal2")
width = stage.dbu_of(stage.number("channel_strap_width"))
gap = stage.dbu_of(stage.number("channel_strap_gap"))
partition = stage.setting("partition")


def shapes(net, layer):
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer.getName():
                found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# The channels: gaps between horizontally adjacent partitions
boxes = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == partition),
               key=lambda box: box.xMin())
if len(boxes) < 2:
    fail("fewer than two partitions")
nets = {name: block.findNet(name) for name in ("VSS", "VDD")}
# The first TopMetal2 strap of each net above the partitions bounds the straps
first_above = {name: min((box for box in shapes(net, tm2) if box[1] > boxes[0].yMax()), key=lambda box: box[1])
               for name, net in nets.items()}
y_top = max(box[3] for box in first_above.values())
y_bottom = boxes[0].yMin()

# The grid's own TopVia2 array for a TopMetal1 strap of this width
size = f"_{width}_"
via = next((candidate for candidate in block.getVias()
            if candidate.getBottomLayer().getName() == "TopMetal1"
            and candidate.getTopLayer().getName() == "TopMetal2"
            and size in candidate.getName()), None)
if via is None:
    fail("no TopVia2 array of the strap width in the database")

added = 0
for west, east in zip(boxes, boxes[1:]):
    middle = (west.xMax() + east.xMin()) // 2
    places = {"VSS": middle - gap // 2 - width, "VDD": middle + gap // 2}
    for name, x in places.items():
        net = nets[name]
        strap = (x, y_bottom, x + width, y_top)
        other = nets["VDD" if name == "VSS" else "VSS"]
        if any(overlaps(strap, box) for box in shapes(other, tm1)):
            fail(f"a {name} channel strap at {stage.um(x):.2f} um would touch the other net")
        wire = odb.dbSWire.create(net, "ROUTED")
        odb.dbSBox.create(wire, tm1, *strap, "STRIPE")
        for box in shapes(net, tm2):
            if overlaps(strap, box):
                centre_x = x + width // 2
                centre_y = (box[1] + box[3]) // 2
                odb.dbSBox.create(wire, via, centre_x, centre_y, "STRIPE")
        added += 1
    print(f"channel {stage.um(west.xMax()):9.2f} to {stage.um(east.xMin()):9.2f}: VSS and VDD straps")

print(f"{added} channel straps")
stage.save()
