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
# From the core's south edge, where the port buffer rows lie, to the first
# TopMetal2 strap of each net above the partitions
first_above = {name: min((box for box in shapes(net, tm2) if box[1] > boxes[0].yMax()), key=lambda box: box[1])
               for name, net in nets.items()}
y_top = max(box[3] for box in first_above.values())
y_bottom = block.getCoreArea().yMin()

# The grid's own TopVia2 arrays for a TopMetal1 strap of this width, by
# height: the southmost TopMetal2 strap is cut to 2.5 um by the core's
# edge, and takes the array that pdngen drew for that height
def tv2_array(height):
    size = f"_{width}_{height}_"
    via = next((candidate for candidate in block.getVias()
                if candidate.getBottomLayer().getName() == "TopMetal1"
                and candidate.getTopLayer().getName() == "TopMetal2"
                and size in candidate.getName()), None)
    if via is None:
        fail(f"no TopVia2 array of {stage.um(width):.2f} x {stage.um(height):.2f} um in the database")
    return via


def tv2_boxes(net):
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() and (box.getBlockVia() or box.getTechVia()).getTopLayer().getName() == "TopMetal2":
                found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found

# Below the partitions the core grid has straps of its own for the port
# buffer rows: a channel strap lies on one of its own net there, or else
# clear of the other net's, at least the TopMetal1 spacing away
clearance = stage.dbu_of(2.0)
step = stage.dbu_of(0.48)


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


added = 0
for west, east in zip(boxes, boxes[1:]):
    middle = (west.xMax() + east.xMin()) // 2
    places = {"VSS": middle - gap // 2 - width, "VDD": middle + gap // 2}
    low = west.xMax() + clearance
    high = east.xMin() - clearance - width
    taken = []
    for name, preferred in places.items():
        net = nets[name]
        other = nets["VDD" if name == "VSS" else "VSS"]
        blocked = [grown(box, clearance) for box in shapes(other, tm1)] + [grown(box, clearance) for box in taken]
        own = [box[0] for box in shapes(net, tm1)
               if box[2] - box[0] == width and low <= box[0] <= high and box[1] < west.yMin()]
        candidates = own + [preferred] + [low + index * step for index in range((high - low) // step + 1)]
        x = next((candidate for candidate in candidates
                  if not any(overlaps((candidate, y_bottom, candidate + width, y_top), box) for box in blocked)), None)
        if x is None:
            fail(f"no room for a {name} channel strap between {stage.um(west.xMax()):.2f} and {stage.um(east.xMin()):.2f} um")
        strap = (x, y_bottom, x + width, y_top)
        taken.append(strap)
        wire = odb.dbSWire.create(net, "ROUTED")
        odb.dbSBox.create(wire, tm1, *strap, "STRIPE")
        # One TopVia2 array on each crossing with a TopMetal2 strap of the
        # net, unless pdngen drew one there already: where the channel
        # strap lies on the grid's own strap below the partitions, a
        # second array beside pdngen's broke the TopVia2 spacing (TV2.b,
        # 12 markers at the south margin in the top's sign-off run)
        existing = tv2_boxes(net)
        for box in shapes(net, tm2):
            if not overlaps(strap, box):
                continue
            crossing = (x, max(box[1], y_bottom), x + width, min(box[3], y_top))
            if any(overlaps(crossing, via_box) for via_box in existing):
                continue
            via = tv2_array(box[3] - box[1])
            odb.dbSBox.create(wire, via, x + width // 2, (box[1] + box[3]) // 2, "STRIPE")
        added += 1
        print(f"channel {stage.um(west.xMax()):9.2f} to {stage.um(east.xMin()):9.2f}: {name} strap at {stage.um(x):.2f} um")

print(f"{added} channel straps")
stage.save()
