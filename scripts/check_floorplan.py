# ----------------------------------------------------------------------
# check_floorplan.py   Placed levels against floorplan and scan plan
# ----------------------------------------------------------------------

import fnmatch
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from odb_stage import (Stage, clock_source, driver, is_plain_register,
                       is_scan_flop, pin)

stage = Stage()
block = stage.block
tech = block.getTech()
die = block.getDieArea()
core = block.getCoreArea()
halo = stage.dbu_of(stage.number("macro_halo"))
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


# ----------------------------------------------------------------------
# Top level: die from the partition row and the strip's routing demand
# ----------------------------------------------------------------------

if os.environ["LEVEL"] == "turbot_shp":
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == stage.setting("partition")]
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst not in partitions]
    check(len(partitions) == 4, f"{len(partitions)} partitions placed, not 4")
    check(len(srams) == 2, f"{len(srams)} output-buffer SRAMs placed, not 2")
    width = stage.um(die.xMax() - die.xMin())
    height = stage.um(die.yMax() - die.yMin())
    partition_width = stage.number("partition_width")
    partition_height = stage.number("partition_height")
    channel = stage.number("channel")
    row_width = 4 * partition_width + 3 * channel + 2 * stage.number("side_margin")
    check(abs(width - row_width) < 0.01, f"die width {width:.2f} um is not the partition row's {row_width:.2f}")

    # Horizontal tracks per um of band on the strip's horizontal layers
    adjustments = dict(zip(stage.items("route_adjustments")[0::2], stage.items("route_adjustments")[1::2]))
    tracks_per_um = 0.0
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and layer.getDirection() == "HORIZONTAL" and layer.getName() in adjustments:
            tracks_per_um += (1.0 - float(adjustments[layer.getName()])) / stage.um(layer.getPitch())
    crossings = stage.number("strip_crossings")
    track_use = stage.number("strip_track_use")
    band_needed = crossings / (tracks_per_um * track_use)
    band_top = min(inst.getBBox().yMin() for inst in srams)
    band_bottom = max(inst.getBBox().yMax() for inst in partitions)
    band = stage.um(band_top - band_bottom)
    check(band >= band_needed, f"band under the SRAMs {band:.1f} um, routing demand needs {band_needed:.1f}")
    check(band <= band_needed + 10.0, f"band under the SRAMs {band:.1f} um is more than 10 um over the {band_needed:.1f} needed")
    strip = height - stage.number("south_margin") - partition_height - stage.number("strip_gap")
    print(f"strip            {strip:8.2f} um high, band {band:.1f} um for {crossings:.0f} crossings "
          f"at {tracks_per_um:.2f} tracks per um and {100 * track_use:.0f}% use ({band_needed:.1f} um)")
    print(f"die              {width:8.2f} x {height:.2f} um, {width * height:,.0f} um2")
    for message in failures:
        print("FAIL:", message)
    print("floorplan check", "failed" if failures else "passed")
    sys.exit(1 if failures else 0)

core_box = box_of(core)
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# ----------------------------------------------------------------------
# Utilization: cell area over the core less macros and their halos
# ----------------------------------------------------------------------

cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
blocked = sum(overlap(grown(box_of(inst.getBBox()), halo), core_box) for inst in macros)
free = overlap(core_box, core_box) - blocked
utilization = 100.0 * cell_area / free
goal = stage.number("utilization_goal")
tolerance = stage.number("utilization_margin")
print(f"outline          {stage.um(die.xMax()):8.2f} x {stage.um(die.yMax()):.2f} um, "
      f"{stage.um(die.xMax()) * stage.um(die.yMax()):,.0f} um2")
print(f"utilization      {utilization:6.2f} %  ({cell_area / stage.dbu ** 2:,.0f} um2 of cells "
      f"in {free / stage.dbu ** 2:,.0f} um2, goal {goal:.0f} +- {tolerance:.0f})")
check(abs(utilization - goal) <= tolerance, f"utilization {utilization:.2f} % is not {goal} +- {tolerance}")

# ----------------------------------------------------------------------
# Macros: column order, orientation, halos
# ----------------------------------------------------------------------

column = [entry for entry in stage.rows("macro_column") if entry[0] == "macro"]
channel = stage.dbu_of(stage.number("column_channel"))
column_x = core_box[0] + channel
previous_top = None
for _, master_pattern, name_pattern, orient in column:
    found = [inst for inst in macros if fnmatch.fnmatch(inst.getMaster().getName(), master_pattern)
             and fnmatch.fnmatch(inst.getName(), name_pattern)]
    if not check(len(found) == 1, f"{len(found)} macros match {master_pattern} {name_pattern}"):
        continue
    inst = found[0]
    box = box_of(inst.getBBox())
    check(inst.getOrient() == orient, f"{inst.getName()} is {inst.getOrient()}, not {orient}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is not fixed")
    check(box[0] == column_x, f"{inst.getName()} is not {stage.um(channel):.2f} um off the west core edge")
    check(box[1] >= core_box[1] and box[3] <= core_box[3] and box[2] <= core_box[2],
          f"{inst.getName()} leaves the core")
    if previous_top is not None:
        check(box[1] - previous_top >= 2 * halo, f"{inst.getName()} is within two halos of the macro below")
    previous_top = box[3]
    print(f"macro            {inst.getName():<28}{orient:<4}"
          f"{stage.um(box[0]):9.2f}{stage.um(box[1]):9.2f}{stage.um(box[2]):9.2f}{stage.um(box[3]):9.2f}")
check(len(column) == len(macros), f"{len(macros)} macros for {len(column)} column entries")

keepouts = [grown(box_of(inst.getBBox()), halo) for inst in macros]
intruders = [inst.getName() for inst in cells
             if any(overlap(box_of(inst.getBBox()), keepout) for keepout in keepouts)]
check(not intruders, f"{len(intruders)} cells inside a macro halo, for example {intruders[:3]}")
rows = [box_of(row.getBBox()) for row in block.getRows()]
check(not any(overlap(row, keepout) for row in rows for keepout in keepouts), "a row lies inside a macro halo")
print(f"halos            {len(intruders)} cells inside {stage.um(halo):.0f} um of a macro")

# ----------------------------------------------------------------------
# Pins: edge, layer and span of each interface
# ----------------------------------------------------------------------

layer_order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
               if layer.getType() == "ROUTING"}
top_signal = stage.setting("signal_layers").split("-")[1]
placed = set()
for edge, layer_name, span, patterns in stage.rows("pin_groups"):
    start, end = (stage.dbu_of(float(value)) for value in span.split())
    length = die.xMax() if edge in ("south", "north") else die.yMax()
    start, end = (value if value >= 0 else length + value for value in (start, end))
    wrong = []
    for bterm in block.getBTerms():
        if not any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns.split()):
            continue
        if bterm.getName() in placed:
            continue
        placed.add(bterm.getName())
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                box = box_of(shape)
                along = (box[0] + box[2]) // 2 if edge in ("south", "north") else (box[1] + box[3]) // 2
                touches = {"south": box[1] == die.yMin(), "north": box[3] == die.yMax(),
                           "west": box[0] == die.xMin(), "east": box[2] == die.xMax()}[edge]
                if (shape.getTechLayer().getName() != layer_name or not touches
                        or not start <= along <= end):
                    wrong.append(bterm.getName())
        check(bterm.getBPins(), f"port {bterm.getName()} has no pin")
    check(not wrong, f"{len(wrong)} pins off the {edge} edge span, for example {wrong[:3]}")
    check(layer_order[layer_name] <= layer_order[top_signal], f"{edge} pins above {top_signal}")
    print(f"pins             {edge:<6}{layer_name:<8}{len(wrong)} misplaced")
signal_ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
check(signal_ports == placed, f"ports outside every pin group: {sorted(signal_ports - placed)[:5]}")

# ----------------------------------------------------------------------
# Layers: signals up to the top signal layer, nothing above the supply pins
# ----------------------------------------------------------------------

supply_layer = stage.setting("supply_pin_layer")
grid_top = stage.setting("grid_top_layer")
above = 0
for net in block.getNets():
    for wire in net.getSWires():
        for shape in wire.getWires():
            layers = ([shape.getTechLayer()] if not shape.isVia()
                      else [(shape.getTechVia() or shape.getBlockVia()).getTopLayer()])
            if any(layer.getRoutingLevel() > layer_order[grid_top] for layer in layers if layer):
                above += 1
check(above == 0, f"{above} supply shapes above {grid_top}")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {shape.getTechLayer().getName() for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
        check(layers == {supply_layer}, f"supply pin {bterm.getName()} on {sorted(layers)}")
print(f"layers           signals to {top_signal}, supply pins on {supply_layer}, {above} shapes above {grid_top}")

# ----------------------------------------------------------------------
# Scan: every register a scan flop, chains by clock from scan_in to scan_out
# ----------------------------------------------------------------------

plain = [inst.getName() for inst in insts if is_plain_register(inst)]
check(not plain, f"{len(plain)} registers without scan, for example {plain[:3]}")
flops = {inst.getName(): inst for inst in insts if is_scan_flop(inst)}
chained = set()


def trace_back(net):
    """The driver of a net through buffers, and the port where it starts."""
    for _ in range(32):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return None, bterm.getName()
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_buf_"):
            return source, None
        net = pin(source.getInst(), "A").getNet()
    return None, None


index = int(stage.setting("scan_first_chain"))
for clock, count in stage.rows("scan_domains"):
    for _ in range(int(count)):
        out = block.findBTerm(f"scan_out[{index}]")
        source = None
        if out is not None and out.getNet() is not None:
            source, _ = trace_back(out.getNet())
        length = 0
        clocks = set()
        start = None
        while source is not None and is_scan_flop(source.getInst()) and source.getMTerm().getName() == "Q":
            inst = source.getInst()
            if inst.getName() in chained:
                break
            chained.add(inst.getName())
            clocks.add(clock_source(inst))
            length += 1
            scan_net = pin(inst, "SCD").getNet()
            if scan_net is None:
                break
            source, start = trace_back(scan_net)
        check(start == f"scan_in[{index}]", f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        check(clocks == {clock}, f"chain {index} is clocked by {sorted(map(str, clocks))}, not {clock}")
        print(f"scan chain {index:<3}  {clock:<10}{length:>6} flops")
        index += 1
unchained = set(flops) - chained
check(not unchained, f"{len(unchained)} scan flops on no chain")
enable = {pin(inst, "SCE").getNet() is not None for inst in flops.values()}
check(enable == {True} or not flops, "a scan enable pin is unconnected")

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

for message in failures:
    print("FAIL:", message)
print("floorplan check", "failed" if failures else "passed")
sys.exit(1 if failures else 0)
