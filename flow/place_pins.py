# ----------------------------------------------------------------------
# place_pins.py   Port pins on the die edges by interface
# ----------------------------------------------------------------------

import fnmatch
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_stage import Stage, fail

stage = Stage()
block = stage.block
die = block.getDieArea()
tech = stage.design.getTech().getDB().getTech()
width = stage.dbu_of(stage.number("pin_width"))
depth = stage.dbu_of(stage.number("pin_depth"))

signals = {bterm.getName(): bterm for bterm in block.getBTerms()
           if bterm.getSigType() not in ("POWER", "GROUND")}


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


placed = set()
for edge, layer_name, span, patterns in stage.rows("pin_groups"):
    layer = tech.findLayer(layer_name)
    pitch = layer.getPitch()
    start, end = (stage.dbu_of(float(value)) for value in span.split())
    length = die.xMax() if edge in ("south", "north") else die.yMax()
    start, end = (value if value >= 0 else length + value for value in (start, end))

    ports = []
    for pattern in patterns.split():
        found = sorted((name for name in signals if fnmatch.fnmatchcase(name, pattern)
                        and name not in placed and name not in ports), key=bit_order)
        if not found:
            fail(f"pin pattern {pattern} matches no port")
        ports.extend(found)
    placed.update(ports)

    # Even spacing along the span, centres on the layer's tracks
    step = (end - start) // len(ports)
    if step < 2 * pitch:
        fail(f"{len(ports)} pins do not fit {span} um on the {edge} edge")
    for index, name in enumerate(ports):
        centre = start + step // 2 + index * step
        centre = centre // pitch * pitch
        if edge in ("south", "north"):
            x1, x2 = centre - width // 2, centre + width // 2
            y1, y2 = (die.yMin(), die.yMin() + depth) if edge == "south" else (die.yMax() - depth, die.yMax())
        else:
            y1, y2 = centre - width // 2, centre + width // 2
            x1, x2 = (die.xMin(), die.xMin() + depth) if edge == "west" else (die.xMax() - depth, die.xMax())
        pin = odb.dbBPin.create(signals[name])
        odb.dbBox.create(pin, layer, x1, y1, x2, y2)
        pin.setPlacementStatus("FIRM")
    print(f"{edge:<6}{layer_name:<8}{len(ports):>4} pins, {stage.um(step):.2f} um apart")

missing = sorted(set(signals) - placed)
if missing:
    fail("ports without a pin: " + " ".join(missing))
stage.save()
