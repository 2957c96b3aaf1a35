#!/usr/bin/env python3
# ----------------------------------------------------------------------
# integration_doc.py   Integration notes from the final build
# ----------------------------------------------------------------------

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

import scan_sim
from doc_tables import ROOT, SourceError, digest, fail, literal, paragraph, section_lines, simple_table, title

GENERATOR = "scripts/integration_doc.py"
PARTITION = "shp_sensor"
TOP = "turbot_shp"
LEVELS = (TOP, PARTITION)
CORNERS = ("slow", "typ", "fast")
SESSIONS = [(corner, "func") for corner in CORNERS] + [("slow", "shift")]
SIDES = ("south", "north", "west", "east")
SENSORS = 4

parser = argparse.ArgumentParser(description="Writes the integration notes from the final databases, extractions and views.")
parser.add_argument("--build", default="build")
parser.add_argument("--parasitics", default="{build}/signoff/{level}/parasitics",
                    help="folder of each level's SPEF files, one a corner, named CORNER_*.spef")
parser.add_argument("--work", default="{build}/integration")
parser.add_argument("--jobs", type=int, default=1)
parser.add_argument("--run", required=True, help="the run that made the build, named in the document's first line")
parser.add_argument("--out", default="doc/integration.rst")
options = parser.parse_args()

def ns(value):
    return f"{value:.3f}" if round(value, 3) != 0 else "0.000"


def spread(values):
    low, high = min(values), max(values)
    return ns(low) if abs(high - low) < 0.0005 else f"{ns(low)} to {ns(high)}"


def bit_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ranges(numbers):
    numbers = sorted(set(numbers))
    groups = []
    for number in numbers:
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return [f"{low}" if low == high else f"{low}:{high}" for low, high in groups]


def port_list(names):
    """Port names by bus, with their bits as ranges, and sensor copies folded into N."""
    buses = defaultdict(list)
    for name in names:
        base, bit = bit_order(name)
        buses[base].append(bit)
    folded = defaultdict(set)
    for base, bits in buses.items():
        match = re.fullmatch(r"(.*[a-z])(\d)((?:_.*)?)", base)
        bits_text = "" if bits == [-1] else "[" + ", ".join(ranges(bits)) + "]"
        if match and "scan" not in base:
            folded[(f"{match.group(1)}N{match.group(3)}", bits_text)].add(int(match.group(2)))
        else:
            folded[(base, bits_text)].add(None)
    copy_sets = {frozenset(copies - {None}) for copies in folded.values() if copies - {None}}
    shared = len(copy_sets) == 1 and len(next(iter(copy_sets))) > 1
    words = []
    for (base, bits_text), copies in sorted(folded.items(), key=lambda item: item[0]):
        copies = copies - {None}
        if len(copies) > 1 and not shared:
            words.append(f"``{base}{bits_text}`` (N = {', '.join(ranges(copies)).replace(':', ' to ')})")
        elif len(copies) == 1:
            words.append(f"``{base.replace('N', str(next(iter(copies))), 1)}{bits_text}``")
        else:
            words.append(f"``{base}{bits_text}``")
    if shared:
        return ", ".join(words) + f" for N = {', '.join(ranges(next(iter(copy_sets)))).replace(':', ' to ')}"
    return ", ".join(words)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def level_path(pattern, level):
    return pattern.format(build=options.build, level=level)


def spef_file(level, corner):
    folder = level_path(options.parasitics, level)
    found = sorted(glob.glob(os.path.join(ROOT, folder, f"{corner}_*.spef")))
    if len(found) != 1:
        fail(GENERATOR, f"{len(found)} {corner} SPEF files in {folder}: run the sign-off extraction of {level} first")
    return os.path.relpath(found[0], ROOT)


for level in LEVELS:
    for name in ("final.odb", "final.v"):
        path = os.path.join(ROOT, options.build, level, name)
        if not os.path.isfile(path):
            fail(GENERATOR, f"no {os.path.relpath(path, ROOT)}: build {level} to its final stage first")
for corner in CORNERS:
    path = os.path.join(ROOT, options.build, PARTITION, f"{PARTITION}_{corner}.lib")
    if not os.path.isfile(path):
        fail(GENERATOR, f"no {os.path.relpath(path, ROOT)}: the partition's timing views are missing")
    for level in LEVELS:
        spef_file(level, corner)

work = os.path.join(ROOT, level_path(options.work, ""))
os.makedirs(work, exist_ok=True)


def run_session(level, corner, mode):
    name = f"{level}_{corner}_{mode}"
    figures = os.path.join(work, name + ".tsv")
    for stale in (figures, figures + ".sdc"):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, LEVEL=level, BUILD_DIR=os.path.join(options.build, level), MODE=mode,
                       CORNER=corner, SPEF_FILE=spef_file(level, corner), FIGURES_FILE=figures, FLOW_THREADS="1")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    log = os.path.join(work, name + ".log")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 "scripts/integration_doc.tcl"],
                                cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(figures + ".sdc"):
        raise SourceError(f"session {name} failed, see {os.path.relpath(log, ROOT)}")
    return read_figures(figures)


def read_figures(path):
    data = defaultdict(list)
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            data[fields[0]].append(fields[1:])
    for kind in ("input", "die", "pin", "clock", "mean"):
        if not data[kind]:
            raise SourceError(f"{path} holds no '{kind}' lines")
    data["sdc"] = read_constraints(path + ".sdc")
    return data


def read_constraints(path):
    """Port delays, bounds on the reset port, case analysis, drivers, loads and derates as written back."""
    text = open(path).read().replace("\\\n", " ")
    found = {"delays": defaultdict(dict), "case": {}, "driver": set(), "load": set(), "derate": {},
             "reset_max": None, "reset_hold_free": False}
    for line in text.splitlines():
        line = " ".join(line.split())
        match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]+)\}\](.*)\[get_ports \{([^}]+)\}\]$", line)
        if match:
            direction, value, clock, middle, port = match.groups()
            reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", middle)
            sides = [side for side in ("min", "max") if f"-{side}" in middle.split()] or ["min", "max"]
            for side in sides:
                found["delays"][port][side] = (direction, clock, reference.group(1) if reference else None, float(value))
            continue
        match = re.match(r"set_case_analysis (\S+) \[get_ports \{([^}]+)\}\]$", line)
        if match:
            found["case"][match.group(2)] = match.group(1)
            continue
        match = re.match(r"set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}?", line)
        if match:
            found["driver"].add(f"{match.group(1)}/{match.group(2)}")
            continue
        match = re.match(r"set_load -pin_load (\S+) \[get_ports", line)
        if match:
            found["load"].add(float(match.group(1)))
            continue
        match = re.match(r"set_timing_derate -(early|late) (\S+)$", line)
        if match:
            found["derate"][match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"set_max_delay .*-from \[get_ports \{rst_n\}\] (\S+)$", line)
        if match:
            found["reset_max"] = float(match.group(1))
            continue
        if re.match(r"set_false_path -hold -from \[get_ports \{rst_n\}\]$", line):
            found["reset_hold_free"] = True
    if not found["delays"]:
        raise SourceError(f"{path} holds no port delays")
    return found


jobs = [(level, corner, mode) for level in LEVELS for corner, mode in SESSIONS]
try:
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        results = list(pool.map(lambda job: run_session(*job), jobs))
except SourceError as error:
    fail(GENERATOR, str(error))
sessions = dict(zip(jobs, results))


def session(level, corner="slow", mode="func"):
    return sessions[(level, corner, mode)]


def published_latency(corner):
    """Min and max clock tree path (rise) of each clock pin in the partition's timing view of a corner."""
    path = os.path.join(ROOT, options.build, PARTITION, f"{PARTITION}_{corner}.lib")
    text = open(path).read()
    found = {}
    for pin in ("clk_core", "clk_fe"):
        start = text.find(f'pin("{pin}")')
        if start < 0:
            fail(GENERATOR, f"{path} has no pin {pin}")
        values = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            match = re.compile(kind + r".*?cell_rise\(scalar\) \{\s*values\(\"([0-9.]+)\"\)", re.S).search(text, start)
            if not match:
                fail(GENERATOR, f"{path} has no {kind} on {pin}")
            values.append(float(match.group(1)))
        found[pin] = tuple(values)
    return found


latency = {corner: published_latency(corner) for corner in CORNERS}


def published_arrivals(corner):
    """Late and early derated arrival of the partition's reference register of each clock, from its pin,
    as the timing view's comment carries them (the flow's abstract stage writes it)."""
    path = os.path.join(ROOT, options.build, PARTITION, f"{PARTITION}_{corner}.lib")
    match = re.search(r'comment\s*:\s*"([^"]*)"', open(path).read())
    found = {}
    for clock, late, early in re.findall(r"(\w+) reference arrival late ([0-9.]+) early ([0-9.]+)",
                                         match.group(1) if match else ""):
        found[clock] = (float(late), float(early))
    for pin in ("clk_core", "clk_fe"):
        if pin not in found:
            fail(GENERATOR, f"{path} gives no reference arrival of {pin} in its comment")
    return found


arrival = {corner: published_arrivals(corner) for corner in CORNERS}


# ----------------------------------------------------------------------
# Pins, supply straps and macros
# ----------------------------------------------------------------------

def layout(level):
    data = session(level)
    x1, y1, x2, y2 = map(float, data["die"][0])
    pins = defaultdict(list)
    straps = defaultdict(list)
    for name, signal, _, layer, *box in data["pin"]:
        left, bottom, right, top = map(float, box)
        if signal in ("POWER", "GROUND"):
            straps[name].append((layer, left, bottom, right, top))
            continue
        if abs(bottom - y1) < 1e-3:
            side, position = "south", (left + right) / 2
        elif abs(top - y2) < 1e-3:
            side, position = "north", (left + right) / 2
        elif abs(left - x1) < 1e-3:
            side, position = "west", (bottom + top) / 2
        elif abs(right - x2) < 1e-3:
            side, position = "east", (bottom + top) / 2
        else:
            fail(GENERATOR, f"{level}: pin {name} is not on the die edge")
        pins[side].append((name, layer, position))
    macros = [(name, master, float(x), float(y), orient, float(width), float(height))
              for name, master, x, y, orient, width, height in data["macro"]]
    return dict(die=(x1, y1, x2, y2), pins=pins, straps=straps, macros=macros)


layouts = {level: layout(level) for level in LEVELS}
partitions = [macro for macro in layouts[TOP]["macros"] if macro[1] == PARTITION]
if len(partitions) != SENSORS:
    fail(GENERATOR, f"{TOP} holds {len(partitions)} copies of {PARTITION}, not {SENSORS}")
for name, master, x, y, orient, width, height in partitions:
    if orient != "R0":
        fail(GENERATOR, f"{name} is placed {orient}; the feed points are counted for R0 only")


def scan_inputs(level):
    return sum(1 for side in layouts[level]["pins"].values() for name, *_ in side if name.startswith("scan_in["))


# Scan chains, traced through the final netlists
netlists = {}
for level in (PARTITION, TOP):
    netlists.update(scan_sim.read_netlist(os.path.join(ROOT, options.build, level, "final.v")))
partition_chains, _ = scan_sim.trace_chains(netlists[PARTITION], None, 0, scan_inputs(PARTITION))
top_chains, _ = scan_sim.trace_chains(netlists[TOP], partition_chains, 0, scan_inputs(TOP))


def die_size(level):
    x1, y1, x2, y2 = layouts[level]["die"]
    return f"{x2 - x1:,.2f} x {y2 - y1:,.2f} um"


def pin_rows(level):
    rows = []
    for side in SIDES:
        entries = layouts[level]["pins"].get(side, [])
        for layer in sorted({entry[1] for entry in entries}):
            chosen = [entry for entry in entries if entry[1] == layer]
            positions = [entry[2] for entry in chosen]
            rows.append([level, side, len(chosen), layer, f"{min(positions):.2f} to {max(positions):.2f}",
                         port_list(entry[0] for entry in chosen)])
    return rows


def empty_sides(level):
    return [side for side in SIDES if not layouts[level]["pins"].get(side)]


def sensor_pins_below():
    """Whether each sensor's south pins lie within the width of its partition."""
    lines = []
    for name, master, x, y, orient, width, height in sorted(partitions):
        sensor = int(re.search(r"(\d+)$", name).group(1))
        own = [entry[2] for entry in layouts[TOP]["pins"]["south"]
               if re.match(rf"(clk_fe{sensor}|fe{sensor}_)", entry[0])]
        if not own:
            fail(GENERATOR, f"no south pins of sensor {sensor}")
        lines.append((sensor, min(own) - x, max(own) - x, width))
    return lines


def strap_rows():
    rows = []
    top_straps = layouts[TOP]["straps"]
    for net, boxes in sorted(top_straps.items()):
        layers = sorted({box[0] for box in boxes})
        horizontal = all(box[3] - box[1] > box[4] - box[2] for box in boxes)
        ends = sorted({round(box[1], 2) for box in boxes} | {round(box[3], 2) for box in boxes})
        rows.append([TOP, net, ", ".join(layers), "east-west" if horizontal else "north-south", len(boxes),
                     "chip grid, at both ends of every strap",
                     f"{2 * len(boxes)}, at x = {ends[0]:.2f} and {ends[-1]:.2f}" if horizontal and len(ends) == 2
                     else f"{2 * len(boxes)}, strap ends"])
    for net, boxes in sorted(layouts[PARTITION]["straps"].items()):
        layers = sorted({box[0] for box in boxes})
        vertical = all(box[4] - box[2] > box[3] - box[1] for box in boxes)
        counts = []
        for name, master, px, py, orient, width, height in partitions:
            crossings = 0
            for layer, left, bottom, right, top in boxes:
                centre = px + (left + right) / 2
                for _, tleft, tbottom, tright, ttop in top_straps.get(net, []):
                    middle = (tbottom + ttop) / 2
                    if tleft <= centre <= tright and py + bottom <= middle <= py + top:
                        crossings += 1
            counts.append(crossings)
        rows.append([PARTITION, net, ", ".join(layers), "north-south" if vertical else "east-west", len(boxes),
                     f"the top's {net} straps, where they cross",
                     f"{min(counts)}{'' if min(counts) == max(counts) else f' to {max(counts)}'} in each copy"])
    return rows


def signoff_figures(level):
    """IR drop and power of the level's sign-off run, which must have read the same database."""
    report = os.path.join(options.build, "signoff", level, "report.json")
    if not os.path.isfile(os.path.join(ROOT, report)):
        fail(GENERATOR, f"no {report}: run the sign-off command on {level} first")
    with open(os.path.join(ROOT, report)) as stream:
        content = json.load(stream)
    database = os.path.join(options.build, level, "final.odb")
    with open(os.path.join(ROOT, database), "rb") as stream:
        own = hashlib.sha256(stream.read()).hexdigest()
    if content.get("inputs", {}).get(database) != own:
        fail(GENERATOR, f"{report} was not made on the present {database}")
    figures = content.get("figures", {})
    for key in ("ir_drop_pct", "ir_drop_mv", "power_mw"):
        if key not in figures:
            fail(GENERATOR, f"{report} has no figure {key}")
    return report, figures


# ----------------------------------------------------------------------
# Clocks and budgets
# ----------------------------------------------------------------------

def registers(level, corner, mode="func"):
    found = defaultdict(list)
    for clock, pin, time in session(level, corner, mode)["register"]:
        found[clock].append(float(time))
    return found


def periods(level):
    found = {}
    for mode in ("func", "shift"):
        for name, period, sources in session(level, "slow", mode)["clock"]:
            found.setdefault(name, {})[mode] = float(period)
            found[name]["port"] = sources
    return found


def fed_partition(clock):
    """The partition copy whose clk_fe pin the clock reaches."""
    copies = {name for name, pin, reached, _ in session(TOP)["partition_pin"] if pin == "clk_fe" and reached == clock}
    if len(copies) != 1:
        fail(GENERATOR, f"{clock} reaches the clk_fe pin of {len(copies)} partitions")
    return copies.pop()


def partition_pin(corner, instance, port):
    for name, pin, clock, time in session(TOP, corner)["partition_pin"]:
        if name == instance and pin == port:
            return clock, float(time)
    fail(GENERATOR, f"no clock arrival at {instance}/{port} at {corner}")


def insertion_rows(level):
    rows = []
    clock_periods = periods(level)
    for clock, entry in clock_periods.items():
        period = f"{entry['func']:g} / {entry['shift']:g}"
        per_corner = {corner: registers(level, corner).get(clock, []) for corner in CORNERS}
        for corner, values in per_corner.items():
            means = [float(mean) for name, mean in session(level, corner)["mean"] if name == clock]
            own = sum(values) / len(values) if values else 0.0
            if len(means) != 1 or abs(means[0] - own) > 0.002:
                fail(GENERATOR, f"{level} {clock} at {corner}: mean {own:.4f} ns over the registers read here, "
                                f"{means} ns as the constraints take it")
        if per_corner["slow"]:
            cells = [f"{ns(sum(values) / len(values))} ({ns(min(values))} to {ns(max(values))})"
                     if corner == "slow" else ns(sum(values) / len(values)) for corner, values in per_corner.items()]
            rows.append([literal(clock), period, f"{len(per_corner['slow']):,}", "own registers", *cells])
            continue
        # A clk_feN register of the top lies in a partition: the top's wire
        # to the partition pin, then the partition's own tree
        if level != TOP:
            fail(GENERATOR, f"{level}: clock {clock} reaches no register")
        copy = fed_partition(clock)
        cells = []
        for corner in CORNERS:
            _, wire = partition_pin(corner, copy, "clk_fe")
            inner = registers(PARTITION, corner)["clk_fe"]
            mean = wire + sum(inner) / len(inner)
            cells.append(f"{ns(mean)} ({ns(wire + min(inner))} to {ns(wire + max(inner))})" if corner == "slow"
                         else ns(mean))
        count = len(registers(PARTITION, "slow")["clk_fe"])
        rows.append([literal(clock), period, f"{count:,}", f"in ``{copy}``", *cells])
    return rows


def reference_rows(level):
    """The register that the slow session's constraints chose for each clock, at every corner."""
    arrivals = {}
    for corner in CORNERS:
        for clock, pin, time in session(level, corner)["register"]:
            arrivals[(corner, clock, pin)] = float(time)
    rows = []
    chosen = {clock: pin for clock, pin, _ in session(level)["reference"]}
    for clock in periods(level):
        if clock in chosen and against(chosen[clock]) != "partition pin":
            pin = chosen[clock]
            times = [arrivals.get((corner, clock, pin)) for corner in CORNERS]
            if None in times:
                fail(GENERATOR, f"{level}: no arrival of {clock} at {pin} at every corner")
            rows.append([level, literal(clock), literal(pin), *[ns(time) for time in times]])
            continue
        if level != TOP:
            fail(GENERATOR, f"{level}: no reference register for {clock}")
        fed_partition(clock)
        rows.append([level, literal(clock), "partition pin, then the published ``clk_fe`` reference (late)",
                     *[ns(arrival[corner]["clk_fe"][0]) for corner in CORNERS]])
    return rows


def against(reference):
    """What a port delay counts from: the port clock's edge, a partition's clock pin or a register."""
    if reference is None:
        return "port clock"
    if re.fullmatch(r"u_sensor\d/clk_fe", reference):
        return "partition pin"
    return "mean arrival"


def budget_rows(level):
    """Ports grouped by direction, clock, reference and both modes' delays."""
    groups = defaultdict(list)
    func = session(level, "slow", "func")["sdc"]["delays"]
    shift = session(level, "slow", "shift")["sdc"]["delays"]
    for port in sorted(set(func) | set(shift), key=bit_order):
        # The reset pin's bound is given in section 5
        if port == "rst_n":
            continue
        key = []
        for delays in (func, shift):
            entry = delays.get(port, {})
            if set(entry) != {"min", "max"}:
                key.append(None)
                continue
            direction, clock, reference, _ = entry["max"]
            # The sensors' copies share a row
            clock = re.sub(r"^clk_fe\d$", "clk_feN", clock)
            key.append((direction, clock, against(reference), entry["max"][3], entry["min"][3]))
        groups[tuple(key)].append(port)
    rows = []
    for (func_key, shift_key), ports in groups.items():
        known = func_key or shift_key
        if known is None:
            continue
        direction, clock, referenced, _, _ = known
        cells = [f"{ns(entry[3])} / {ns(entry[4])}" if entry else "none" for entry in (func_key, shift_key)]
        if shift_key and func_key and shift_key[1] != func_key[1]:
            clock = f"{func_key[1]}, {shift_key[1]}"
        rows.append((direction, clock, [direction, literal(clock), referenced,
                                        *cells, port_list(ports)]))
    rows.sort(key=lambda row: (row[0], row[1], row[2][-1]))
    return [row for _, _, row in rows]


def only(values, what):
    values = set(values)
    if len(values) != 1:
        fail(GENERATOR, f"{what} differs between ports or levels: {sorted(values)}")
    return values.pop()


# ----------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------

sdc_func = {level: session(level)["sdc"] for level in LEVELS}
sdc_shift = {level: session(level, "slow", "shift")["sdc"] for level in LEVELS}
top_periods = periods(TOP)

text = title("Turbot-SHP integration notes", over=True)
text += paragraph(f"Generated by ``{GENERATOR}`` from the final databases, extractions and timing views of",
                  f"{options.run}, read with the committed constraints of each mode. The files and their SHA-256",
                  "digests are listed in section 9. The document is written again by ``make doc-integration``",
                  "and is not edited by hand, and every figure in it describes that build.")
text += paragraph("Turbot-SHP is placed on the chip as one hard block, ``turbot_shp``, which contains four copies",
                  "of the hardened sensor partition ``shp_sensor`` and the top's own logic and output buffer. The",
                  "chip connects only the ports of the top level. The partition's views are needed wherever the",
                  "chip times or checks the block through its hierarchy. The ports, protocols and registers are",
                  "specified in the Turbot-SHP interface specification, and the design in the Turbot-SHP",
                  "specification.")

# 1. Outline and pins
text += title("1. Outline and pins")
text += paragraph(f"The top's die is {die_size(TOP)} and the partition's {die_size(PARTITION)}. The four",
                  "partitions stand in a row along the south edge and the top's logic and its output buffer fill",
                  "a strip along the north edge (Turbot-SHP specification, section 7). The die, core and hard",
                  "macros of both levels are given in Turbot-SHP outline and pins, section 1, and the position",
                  "and shape of every pin in section 2.")
text += paragraph("The signal pins of each level are grouped by side in the next table. The span runs from the",
                  "first to the last pin centre along the edge, in um from the die's lower-left corner (x on the",
                  "south and north edges, y on the west and east edges).")
text += simple_table(["Level", "Side", "Pins", "Layer", "Span (um)", "Ports"], pin_rows(TOP) + pin_rows(PARTITION), wrap=64)
sentences = []
for level in LEVELS:
    sides = empty_sides(level)
    if sides:
        sentences.append(f"The {' and '.join(sides)} edge{'s' if len(sides) > 1 else ''} of ``{level}`` "
                         f"{'have' if len(sides) > 1 else 'has'} no pins.")
offsets = sensor_pins_below()
inside = all(low >= 0 and high <= width for _, low, high, width in offsets)
sentences.append(("The south pins of each sensor lie within the width of its partition, "
                  if inside else "The south pins of some sensors reach beyond the width of their partition, ")
                 + f"from {min(low for _, low, _, _ in offsets):.2f} um to {max(high for _, _, high, _ in offsets):.2f} um "
                 "east of the partition's west edge.")
text += paragraph(*sentences, "The block's signals use Metal1 to Metal5 and its supply TopMetal1 and TopMetal2",
                  "(Turbot-SHP specification, section 8).")

# 2. Supply
text += title("2. Supply")
text += paragraph("The block has one supply, VDD and VSS. The SRAM supply pins are tied to it inside the block",
                  "(Turbot-SHP specification, section 8). The supply pins of each level and the points where they",
                  "are fed are given in the next table. The feed points of a partition are counted where a strap",
                  "of the top on the same net crosses one of the partition's straps.")
text += simple_table(["Level", "Net", "Layer", "Direction", "Straps", "Fed by", "Feed points"], strap_rows())
text += paragraph("The position of every strap is given in Turbot-SHP outline and pins, section 3. A chip line on",
                  "TopMetal2 that is wider than 5 um and runs beside the block's straps for more than 50 um must",
                  "keep 5 um to them (TM2.bR).")
text += paragraph("The static IR-drop limit is shared between the levels (Turbot-SHP specification, section 8).",
                  "Each level's analysis takes ideal supplies at its feed points, so the drop of the chip grid up",
                  "to the top's strap ends is not included. The worst drop and the power with the workload",
                  "activity, as the sign-off run of each level reports them on the same database, are given in",
                  "the next table.")
rows = []
signoff_reports = []
for level in LEVELS:
    report, figures = signoff_figures(level)
    signoff_reports.append(report)
    rows.append([level, f"{figures['ir_drop_pct']:.3f}", f"{figures['ir_drop_mv']:.2f}", f"{figures['power_mw']:.1f}"])
text += simple_table(["Level", "IR drop (%)", "IR drop (mV)", "Power (mW)"], rows)

# 3. Clocks
text += title("3. Clocks")
text += paragraph("All clocks are asynchronous to each other, and every SDC clock has the name of its port",
                  "(Turbot-SHP specification, section 5). Insertion is the clock arrival at a register clock pin",
                  "from the clock port, midway between the early and the late derated edge, on the extraction of",
                  "the corner with propagated clocks. The mean is taken over the level's own registers, without",
                  "the SRAMs and partitions, as the constraints take it. The targets are given in the Turbot-SHP",
                  "specification, section 5.")
text += title("3.1 Insertion", "-")
text += paragraph("The insertion of each clock of the top is given in the next table in ns, with the period in",
                  "the func and shift modes. The registers of each ``clk_feN`` lie in partition N, which the top",
                  "reads as a block, so its insertion is the top's arrival at the partition's pin plus the",
                  "partition's own insertion from the next table.")
header = ["Clock", "Period, func / shift (ns)", "Registers", "Counted at", "Slow, mean (min to max)", "Typ, mean", "Fast, mean"]
text += simple_table(header, insertion_rows(TOP))
text += paragraph("The insertion of the partition's clocks, from its own pins, is given in the next table.")
text += simple_table(header, insertion_rows(PARTITION))
text += paragraph("The partition's timing views publish the clock tree path of each clock pin as given in the",
                  "next table (rise, in ns), measured from the pin with the slew that the constraints' driving",
                  "cell makes there but without its delay. The top balances its",
                  "``clk_core`` partition pins against the middle of the ``clk_core`` path.")
rows = []
for pin in ("clk_core", "clk_fe"):
    rows.append([literal(pin)] + [f"{ns(latency[corner][pin][0])} to {ns(latency[corner][pin][1])}"
                                  for corner in CORNERS])
text += simple_table(["Pin", "Slow, min to max", "Typ, min to max", "Fast, min to max"], rows)
text += paragraph("Each view's comment also carries, for each clock pin, the late and the early derated arrival",
                  "from the pin at the register that the partition's constraints take as the mean (section 3.2),",
                  "given in the next table in ns. The top's constraints add these to the arrival at the",
                  "partition's ``clk_fe`` pin for the budgets of the ``fe`` ports and the ``clk_feN`` scan ports.")
rows = []
for pin in ("clk_core", "clk_fe"):
    rows.append([literal(pin)] + [f"{ns(arrival[corner][pin][0])} / {ns(arrival[corner][pin][1])}"
                                  for corner in CORNERS])
text += simple_table(["Pin", "Slow, late / early", "Typ, late / early", "Fast, late / early"], rows)

text += title("3.2 Latency to balance against", "-")
text += paragraph("The port budgets of section 4 count from the clock arrival at one register of the level,",
                  "which the constraints choose as the register nearest the mean arrival. The registers on the",
                  "chip's side of an interface must see their clock that much later than the block's clock port",
                  "at every corner. The reference register that the constraints choose at slow, which the",
                  "partition's SDC views and the top's views of the slow corner name, and its arrival in ns at",
                  "each corner are given in the next table. For a ``clk_feN`` the top has no register of its own,",
                  "and its budgets count from the arrival at the partition's ``clk_fe`` pin plus the late or early",
                  "reference arrival that the partition's view publishes (section 3.1).")
text += simple_table(["Level", "Clock", "Reference", "Slow", "Typ", "Fast"], reference_rows(TOP) + reference_rows(PARTITION))
rows = []
for corner in CORNERS[1:]:
    for clock, pin, time in sorted(session(TOP, corner)["reference"]):
        if against(pin) != "partition pin":
            rows.append([corner, literal(clock), literal(pin), ns(float(time))])
text += paragraph("The top's SDC views of the other corners are resolved at their own corner, where the",
                  "constraints choose the reference registers given in the next table with their arrival in ns.")
text += simple_table(["Corner", "Clock", "Reference", "Arrival"], rows)

# 4. Port budgets
text += title("4. Port budgets")
derate = sdc_func[TOP]["derate"]
text += paragraph("The external delays that the constraints give each port are listed in the tables below, as",
                  "maximum and minimum in ns, in the func and shift modes at the slow corner. A delay against the",
                  "mean arrival counts from the reference register of section 3.2, and one against the port clock",
                  "from the clock edge at the port. At the top, the ports whose registers lie in a partition count",
                  "from the partition pin: from the arrival at the partition's ``clk_fe`` pin, with the",
                  "partition's published reference arrival of the session's corner",
                  f"({ns(arrival['slow']['clk_fe'][0])} ns late, {ns(arrival['slow']['clk_fe'][1])} ns early at",
                  "slow) on top of the partition's own budget: late for a maximum input and a minimum output",
                  "delay, early for the others. The functions of the ports are given in the Turbot-SHP interface",
                  "specification, sections 1 and 2.")
text += paragraph("The budgets of the top's ports are given in the next table.")
budget_header = ["Direction", "Clock", "Against", "func, max / min", "shift, max / min", "Ports"]
text += simple_table(budget_header, budget_rows(TOP), wrap=56)
text += paragraph("The budgets of the partition's ports, which the top meets with its own logic and wiring, are",
                  "given in the next table.")
text += simple_table(budget_header, budget_rows(PARTITION), wrap=56)
driver = only([entry for level in LEVELS for entry in sdc_func[level]["driver"]], "the driving cell")
load = only([entry for level in LEVELS for entry in sdc_func[level]["load"]], "the output load")
wires = [partition_pin("slow", name, "clk_fe")[1] for name, *_ in partitions]
inner = registers(PARTITION, "slow")["clk_fe"]
inner_mean = sum(inner) / len(inner)
published_late, published_early = arrival["slow"]["clk_fe"]
text += paragraph(f"Every input, the clock ports included, is driven by ``{driver.split('/')[0]}`` and every output",
                  f"is timed with a load of {load * 1000:.0f} fF. Early and late derates are",
                  f"{derate.get('early', 0):.2f} and {derate.get('late', 0):.2f} on cells and nets.")
text += paragraph("At slow the mean arrival at the partition's registers from the ``clk_feN`` port, midway between",
                  f"the early and the late derated edge, is {spread([wire + inner_mean for wire in wires])} ns.",
                  f"The budgets take the top's wire to the partition pin ({spread(wires)} ns) plus",
                  f"{ns(published_late)} ns (late) or {ns(published_early)} ns (early) from the pin. The timing",
                  "views are written without the driving cell, whose delay the model writer would otherwise count",
                  "into every arc, but with the slew that it makes at each clock port.")
text += paragraph("The static ports are held by case analysis, as given in the next table.")
rows = []
for port in sorted(set(sdc_func[TOP]["case"]) | set(sdc_shift[TOP]["case"])):
    rows.append([literal(port), sdc_func[TOP]["case"].get(port, "free"), sdc_shift[TOP]["case"].get(port, "free")])
text += simple_table(["Port", "func", "shift"], rows)

# 5. Reset
# The pin reset's minimum length as the specification's table gives it
with open(os.path.join(ROOT, "doc", "specification.rst")) as stream:
    specification = [line.rstrip("\n") for line in stream]
try:
    lengths = section_lines(specification, "6.3 Minimum lengths", ["7. Floorplan"])
except SourceError as error:
    fail(GENERATOR, f"specification: {error}")
minimum = [re.sub(r"^``rst_n``\s+", "", line) for line in lengths if line.startswith("``rst_n``")]
if len(minimum) != 1:
    fail(GENERATOR, "the specification's section 6.3 gives no minimum length of rst_n")
text += title("5. Reset")
text += paragraph("The block has one reset pin, ``rst_n``, active low. It asserts every flop asynchronously and",
                  f"its minimum length is {minimum[0]} (Turbot-SHP specification, section 6.3).",
                  "Each clock domain releases it through its own ``shp_reset_sync`` at the second edge of the",
                  "domain's own clock, and a domain whose clock does not run stays in reset (section 6.2). The",
                  "constraints bound the path from the pin as given in the next table, with no hold check.")
rows = []
for level in LEVELS:
    cells = []
    for sdc in (sdc_func[level], sdc_shift[level]):
        if sdc["reset_max"] is None:
            fail(GENERATOR, f"{level}: no set_max_delay from rst_n")
        if not sdc["reset_hold_free"]:
            fail(GENERATOR, f"{level}: rst_n keeps a hold check")
        cells.append(f"{sdc['reset_max']:.1f}")
    rows.append([level, *cells])
text += simple_table(["Level", "func, max delay (ns)", "shift, max delay (ns)"], rows)
text += paragraph("In the func mode every asynchronous clear and preset pin is released by one of the registers",
                  "in the next table, on the clock of its own domain. The partition's data path is released by",
                  "the flops of its data-path reset, which also carry the soft and clock-loss resets, and the",
                  "synchronizer flops take ``rst_n`` straight from the pin.")
rows = []
for level in LEVELS:
    for source, clock, count in sorted(session(level)["release"], key=lambda row: (row[1], -int(row[2]))):
        rows.append([level, literal(clock), literal(source), f"{int(count):,}"])
text += simple_table(["Level", "Clock", "Released by", "Pins"], rows)
text += paragraph("The top counts its own registers only. Recovery and removal at every pin of both levels,",
                  "flat across the hierarchy, are reported in the Turbot-SHP recovery and removal report,",
                  "sections 2 to 4. The behaviour of every port during and after a reset is given in the",
                  "Turbot-SHP interface specification, section 7.")

# 6. Scan and test mode
text += title("6. Scan and test mode")
chain_clock = {}
for port, entry in sdc_shift[TOP]["delays"].items():
    match = re.fullmatch(r"scan_in\[(\d+)\]", port)
    if match and "max" in entry:
        chain_clock[int(match.group(1))] = entry["max"][1]
if len(chain_clock) != len(top_chains):
    fail(GENERATOR, f"{len(top_chains)} chains traced but {len(chain_clock)} scan_in ports constrained")
groups = []
for index, (members, inverted) in enumerate(top_chains):
    key = (chain_clock[index], len(members))
    if groups and groups[-1][0] == key:
        groups[-1][1].append(index)
    else:
        groups.append([key, [index]])
rows = [[", ".join(ranges(indices)).replace(":", " to "), literal(clock), f"{length:,}"]
        for (clock, length), indices in groups]
longest = max(len(members) for members, _ in top_chains)
shift_period = max(entry["shift"] for entry in top_periods.values())
text += paragraph(f"The block has {len(top_chains)} scan chains on ``scan_in`` and ``scan_out``, numbered as given",
                  "in the Turbot-SHP interface specification, section 1. The chains traced through the final",
                  "netlists, with the clock of their ports in the shift mode, are given in the next table. No",
                  "chain mixes clock domains, so no lockup latch is needed.")
text += simple_table(["Chains", "Clock", "Flops"], rows)
text += paragraph(f"A load takes {longest:,} shift cycles, {longest * shift_period / 1000:.1f} us at the shift",
                  f"period of {shift_period:g} ns. Shift runs with ``scan_en`` and ``test_mode`` at 1 and every",
                  "clock at the shift period. ``scan_en`` also enables every clock gate, so every register shifts.",
                  "``test_mode`` bypasses the reset synchronizers, so each flop takes ``rst_n`` straight from the",
                  "pin, and it blocks the soft and clock-loss resets (Turbot-SHP specification, sections 5 and",
                  "6.1).")
text += paragraph("In test mode the release of ``rst_n`` has no recovery or removal check against any clock, so",
                  "``rst_n`` may change only while the clocks are stopped. A pin reset with ``test_mode`` at 0 is",
                  "required after scan before functional use. The constraints cover the modes ``func`` and",
                  "``shift`` only, and a capture cycle in test mode is timed by neither.")

# 7. Clock stop and restart
text += title("7. Clock stop and restart")
text += paragraph("Any ``clk_feN`` may stop and return at any time, and the block needs no action from the chip",
                  "or from software for it. ``clk_core`` must run for the block to operate. The sequence is given",
                  "in the next table, after the Turbot-SHP specification, sections 3.3 and 9.6, where the cycle",
                  "counts are derived.")
text += simple_table(["Step", "When", "Event"], [
    ["1", "last ``clk_feN`` edge", "``clk_feN`` stops"],
    ["2", "within 12 core cycles", "watchdog N marks the sensor lost and asserts its reset request, and the merge "
                                   "drops the sensor"],
    ["3", "2 core cycles after step 2", "the partition's core side and link N are reset, and the fe side keeps its "
                                        "state"],
    ["4", "first returning edge", "``clk_feN`` returns, and the fe side takes the request at its second edge"],
    ["5", "within 15 cycles of the return", "after 4 alive edges the request is released, and the fe data path "
                                            "leaves reset"],
    ["6", "next ``feN_epoch`` strobe", "the partition discards clusters until the strobe and pairs from that epoch"],
], wrap=56)
text += paragraph("If the clock returns within 16 core cycles of the request, the release follows the end of the",
                  "request's minimum hold instead (Turbot-SHP specification, section 9.6).",
                  "The configuration, the overlap table and the counters are kept. While the sensor is lost, a",
                  "ring access to it ends at once with error status (Turbot-SHP interface specification, section",
                  "3.5). The testbench stops a clock in its low phase and returns it with full cycles, so the",
                  "chip's clock source must stop and start without a shortened pulse. The stop of ``clk_fe2`` and",
                  "its requirements are reported in the Turbot-SHP stop and restart report.")

# 8. Views and corners
def condition(name):
    match = re.search(r"(\d+)p(\d+)V_(m?)(\d+)C", name)
    if not match:
        fail(GENERATOR, f"no supply and temperature in the name {name}")
    return f"{match.group(1)}.{match.group(2)} V, {'-' if match.group(3) else ''}{match.group(4)} C"


def make_list(path, name):
    """A list variable of a make file, with $(VAR) references to earlier lists resolved."""
    with open(os.path.join(ROOT, path)) as stream:
        found = {}
        for line in stream:
            match = re.match(r"(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = re.sub(r"\$\((\w+)\)", lambda word: " ".join(found.get(word.group(1), [])),
                                               match.group(2)).split()
    if name not in found:
        fail(GENERATOR, f"{path} sets no {name}")
    return found[name]


def sdc_views(level):
    """The SDC view files of a level by corner, as make views names them; None for one set at every corner."""
    modes = make_list("mk/views.mk", "VIEW_MODES")
    corners = make_list("mk/views.mk", f"SDC_CORNERS_{level}")
    if not corners:
        return {None: [f"{level}_{mode}.sdc" for mode in modes]}
    return {corner: [f"{level}_{mode}_{corner}.sdc" for mode in modes] for corner in corners}


def written_latency(corner):
    """The late and early clk_fe offsets that the top's constraints at a corner add to the partition's fe
    budgets, with the partition's clk_fe pin as the reference."""
    found = set()
    partition = session(PARTITION)["sdc"]["delays"]
    for port, entry in session(TOP, corner)["sdc"]["delays"].items():
        match = re.fullmatch(r"fe(\d)_(\w+)(\[\d+\])?", port)
        if not match or set(entry) != {"min", "max"}:
            continue
        offsets = []
        for side in ("max", "min"):
            direction, _, reference, value = entry[side]
            inner = partition.get(match.group(2) + (match.group(3) or ""), {}).get(side)
            if direction != "input" or reference != f"u_sensor{match.group(1)}/clk_fe" or inner is None:
                fail(GENERATOR, f"{TOP} {port} at {corner} is not an input against its partition's clk_fe pin "
                                "with a partition budget")
            offsets.append(round(value - inner[3], 4))
        found.add(tuple(offsets))
    if len(found) != 1:
        fail(GENERATOR, f"the fe ports of {TOP} at {corner} carry offsets {sorted(found)}")
    return found.pop()


def view_tables(corner):
    """Table indices of the partition's timing view: every check a table over the input slew, every delay
    a table over the output load."""
    path = os.path.join(ROOT, options.build, PARTITION, f"{PARTITION}_{corner}.lib")
    text = open(path).read()
    variables = set(re.findall(r"variable_\d\s*:\s*(\w+)", text))
    constraints = set(re.findall(r"(?:rise|fall)_constraint\((\w+)\)", text))
    if variables != {"total_output_net_capacitance", "constrained_pin_transition"} \
            or constraints != {"constraint_by_slew"}:
        fail(GENERATOR, f"{path}: tables on {sorted(variables)}, checks on {sorted(constraints)}; "
                        "section 8.3 describes a view with checks over the input slew and delays over the output load")
    match = re.search(r'lu_table_template\(constraint_by_slew\)\s*\{[^}]*index_1\("([^"]+)"\)', text)
    if not match:
        fail(GENERATOR, f"{path}: no input slews of the check tables")
    return match.group(1).replace(" ", "")


text += title("8. Views and corners")
text += title("8.1 Files and corners", "-")
rows = []
for corner in CORNERS:
    inputs = defaultdict(list)
    for kind, path in session(TOP, corner)["input"]:
        inputs[kind].append(os.path.basename(path))
    cell = only([name for name in inputs["liberty"] if "stdcell" in name], "the cell Liberty of a corner")
    sram = only([condition(name) for name in inputs["liberty"] if name.startswith("RM_")], "the SRAM corner")
    rows.append([corner, condition(cell), sram, cell, os.path.basename(inputs["partition_liberty"][0]),
                 os.path.basename(spef_file(TOP, corner))])
top_views = sdc_views(TOP)
partition_views = sdc_views(PARTITION)
if set(top_views) != set(CORNERS) or list(partition_views) != [None]:
    fail(GENERATOR, "mk/views.mk no longer writes the top's SDC for each corner and the partition's for each mode")
text += paragraph("``make views`` writes the hand-off views of each level under ``build/views/<level>/``: GDS, LEF,",
                  "the netlist, Liberty and SPEF at each corner and SDC. The partition's SDC is written once for",
                  f"each mode ({', '.join(literal(name) for name in partition_views[None])}) and the top's once",
                  "for each mode and corner (``turbot_shp_<mode>_<corner>.sdc``). The target fails when a view is",
                  "missing or empty. The corners, with the supply and temperature of the kit's cell and SRAM",
                  "views, and the files that this document's sessions read at each are given in the next table.")
text += simple_table(["Corner", "Cells", "SRAMs", "Cell Liberty", "Partition view", "Top SPEF"], rows)
text += paragraph("Setup is signed off at slow and hold at slow and fast. Typical serves clock-pin slew and",
                  "power. The views for each task of chip integration are given in the next table.")
text += simple_table(["Task", "Corner and mode", "Views"], [
    ["Floorplan, placement, chip routing", "-", "LEF of ``turbot_shp``"],
    ["Stream-out, DRC", "-", "GDS of ``turbot_shp``, which holds the partitions and SRAMs"],
    ["LVS", "-", "netlists of both levels"],
    ["Chip timing with the block as a cell", "slow and fast", "Liberty of ``turbot_shp``"],
    ["Chip timing through the block", "slow and fast, each mode",
     "netlists and SPEF of both levels, SDC of the top for the mode and corner"],
    ["Top timing with the partition as a block", "slow and fast, each mode",
     "netlist and SPEF of the top, LEF and Liberty of ``shp_sensor`` at the corner, SDC of the top for the mode "
     "and corner"],
], wrap=48)

text += title("8.2 SDC views", "-")
text += paragraph("The SDC views are written by ``make views`` from the repository's constraints of each mode, on",
                  "the level's final layout and its extraction, the partition's at the slow corner, where the port",
                  "budgets are measured, and the top's at the corner of the view. They need neither the sign-off",
                  "command nor the repository's build folder. Each view creates the same clocks, propagated, with",
                  "the same uncertainties, case analysis, exceptions, 5% on-chip variation, drivers and loads as",
                  "the repository's SDC. A port delay that counts from the mean clock arrival names one register",
                  "clock pin of the level as its ``-reference_pin``, the pin that the constraints choose at the",
                  "corner where the view is resolved (section 3.2), so it follows the clock tree at every corner.",
                  "Each view is read again in a fresh session on the same netlist and extraction. It must hold no",
                  "reference to the sign-off command or a build folder, give back its own statements when written",
                  "out, and give the worst setup and hold slack of the repository's SDC at its corner within 1 ps,",
                  "and the setup and hold slack at every port within 1 ps as well.")
rows = []
for corner in CORNERS:
    written = written_latency(corner)
    published = arrival[corner]["clk_fe"]
    if any(abs(value - expected) > 0.001 for value, expected in zip(written, published)):
        fail(GENERATOR, f"the top's fe ports at {corner} carry {written} ns, the partition's view {published} ns")
    rows.append([", ".join(literal(name) for name in top_views[corner]), f"``{PARTITION}_{corner}.lib``",
                 f"{ns(written[0])} / {ns(written[1])}"])
gap = max(abs(written_latency(corner)[0] - written_latency("slow")[0]) for corner in CORNERS)
text += paragraph("The top's ``fe`` ports and its ``clk_fe`` scan ports have no register in the top. Their delays",
                  "name the partition's ``clk_fe`` pin as the ``-reference_pin`` and are offset from the",
                  "partition's budgets by the reference arrival that the partition's Liberty view of the same",
                  "corner publishes (section 3.1), written as a number: the late one is added to the maximum input",
                  "delays and taken from the minimum output delays, the early one the other way round. So the",
                  "top's SDC view of a corner must be used with the partition's Liberty view of that corner only,",
                  f"as given in the next table. A view of another corner shifts these ports by up to {ns(gap)} ns.")
text += simple_table(["Top SDC views", "Partition view", "``clk_fe`` offset, late / early (ns)"], rows)
text += paragraph("The repository's own SDC files read the offsets of the session's corner, but they need the",
                  "sign-off command's procedure ``at_mean_arrival`` and the partition's Liberty in the build",
                  "folder, and set propagated clocks only where the variable ``clock_tree_built`` is 1.")
text += paragraph("Flat, the constraints refer these ports to the partition's register nearest the mean, with the",
                  "arrival of the clock at the partition pin included as the top drives it. The view's figures",
                  "are taken from the partition's own clock pin with the slew that the constraints' driving cell",
                  "makes there, so the two differ by the effect of the difference between that slew and the top's",
                  "at the pin on the partition's first tree stage.")

text += title("8.3 Timing on the views", "-")
with open(os.path.join(ROOT, "scripts", "view_timing.py")) as stream:
    limit = re.search(r'"--limit-ps", type=float, default=([0-9.]+)', stream.read())
if not limit:
    fail(GENERATOR, "scripts/view_timing.py gives no default --limit-ps")
limit_ps = float(limit.group(1))
text += paragraph("``make view-timing`` times the top on these views as chip integration receives them, one session",
                  "for each mode and corner: the partition as its LEF abstract and Liberty view, the top as its",
                  "netlist, SPEF and SDC view. Each mode and corner is also timed flat, with both levels'",
                  "netlists, their SPEF and the repository's SDC, in a session of its own. The report",
                  "(``build/reports/view_timing.txt``) gives the worst setup and hold slack on views and flat over",
                  "the paths that the views can time, which are those that end at the top's own registers, SRAMs",
                  "and outputs and those through a partition's data, scan and reset pins. It also compares the",
                  "two endpoint by endpoint. Figures on views rest on the partition's abstract and are marked as",
                  "estimates. The target fails on a missing or empty view, a session that fails, a net without",
                  "parasitics, a violation flat that passes on the views, and a worst slack on views, over both",
                  f"groups or in either, that is more than {limit_ps:g} ps above the flat one. The limit is small",
                  "against the 0.3 ns setup uncertainty, so that chip integration cannot sign off on a figure that",
                  "is optimistic by more than a few percent of it.")
view_report = os.path.join(options.build, "reports", "view_timing.txt")
if os.path.isfile(os.path.join(ROOT, view_report)):
    with open(os.path.join(ROOT, view_report)) as stream:
        report_lines = stream.read().splitlines()
    verdicts = [line for line in report_lines if re.match(r"(PASS|FAIL)  ", line)]
    if not verdicts:
        fail(GENERATOR, f"{view_report} holds no PASS or FAIL line")
    failures = [line for line in verdicts if line.startswith("FAIL")]
    text += paragraph(f"The report in the build folder ({literal(view_report)}, listed in section 9)",
                      f"{'passes' if not failures else f'fails on {len(failures)} items, the first'}:")
    text += ["::", "", *[f"    {line}" for line in (failures[:1] or verdicts[:1])], ""]
else:
    view_report = None
    text += paragraph("No report of ``make view-timing`` was found in the build folder, so this document gives no",
                      "figure of it.")
slews = {view_tables(corner) for corner in CORNERS}
if len(slews) != 1:
    fail(GENERATOR, f"the partition's views take their check tables at different input slews: {sorted(slews)}")
text += paragraph("Note on the partition's Liberty view. The model writer (``write_timing_model``) gives each",
                  "input one setup and one hold value, at one input slew, without the derates of the",
                  "partition's constraints. The flow's abstract stage replaces each of them by a table over the",
                  f"input pin's slew ({slews.pop().replace(',', ', ')} ns), taken from the partition's own",
                  "timing with its derates and exceptions, an input delay of zero on the pin and no clock",
                  "uncertainty, the worst of rise and fall for both. Clock-to-output arcs keep the model's one",
                  "delay for each output, a function of the output load, which the top's derates scale. That",
                  "delay is the latest path, so hold on the partition's outputs is timed with it as well, and",
                  "the view can read hold at the top's registers behind a partition better than flat timing;",
                  "the report of ``make view-timing`` gives those endpoints in its section 3.")

# 9. Sources
text += title("9. Sources")
files = set()
for (level, corner, mode), data in sessions.items():
    for kind, path in data["input"]:
        if kind != "liberty":
            files.add(path)
for level in LEVELS:
    files.add(os.path.join(options.build, level, "final.v"))
files.update(signoff_reports)
if view_report:
    files.add(view_report)
rows = []
for path in sorted(files):
    full = path if os.path.isabs(path) else os.path.join(ROOT, path)
    rows.append([literal(path), digest(full)])
text += paragraph("The sessions read the files in the next table, with the kit's cell and SRAM Liberty of each",
                  "corner. The scan chains are traced through the netlists, and the IR drop and power are taken",
                  "from the sign-off reports.")
text += simple_table(["File", "SHA-256"], rows)

out = os.path.join(ROOT, options.out)
with open(out, "w") as stream:
    stream.write("\n".join(text).rstrip("\n") + "\n")
print(f"{options.out}: written from {len(sessions)} sessions on {options.build}")
