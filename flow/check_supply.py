# ----------------------------------------------------------------------
# check_supply.py   Supply pins joined to the grid
# ----------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_stage import Stage, fail



def outline(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def placed(shape, inst):
    """A master's rectangle in the block's coordinates."""
    x1, y1, x2, y2 = shape
    orient = inst.getOrient()
    xo, yo = inst.getOrigin()
    if orient in ("MX", "R180"):
        y1, y2 = -y2, -y1
    if orient in ("MY", "R180"):
        x1, x2 = -x2, -x1
    if orient not in ("R0", "MX", "MY", "R180"):
        fail(f"{inst.getName()} is turned {orient}")
    return (x1 + xo, y1 + yo, x2 + xo, y2 + yo)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


stage = Stage()
block = stage.block
errors = []

# Every rail and strap in one piece with the supply pins
for name in ("VDD", "VSS"):
    if stage.tcl(f"catch {{check_power_grid -net {name}}}") != "0":
        errors.append(f"check_power_grid fails on {name}")

# Every supply pin of every instance is on a supply net
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() != kind:
            errors.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is on no {kind.lower()} net")

# Via landings of each supply net, by bottom layer
landings = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            layer = via.getBottomLayer().getName()
            landings.setdefault((net.getName(), layer), []).append(outline(box))

# Every port shape of a macro's supply pin carries a via of its net
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        reached = 0
        shapes = 0
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None:
                    continue
                shape = placed(outline(geometry), inst)
                shapes += 1
                vias = landings.get((net.getName(), layer.getName()), []) if net else []
                if any(overlaps(shape, via) for via in vias):
                    reached += 1
        print(f"{inst.getName():<32}{iterm.getMTerm().getName():<11}{reached:>4} of {shapes:>3} shapes")
        if reached < shapes:
            errors.append(f"{inst.getName()}/{iterm.getMTerm().getName()}: "
                          f"{shapes - reached} of {shapes} shapes reach no via")

if errors:
    for line in errors[:50]:
        print("ERROR:", line)
    fail(f"{len(errors)} supply connections missing")
print("every supply pin reaches the grid")
