#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_split.py   Workload power by clock, registers, logic and macros
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import defaultdict

GROUPS = ("clock network", "registers", "combinational", "srams", "partitions", "physical")
REGISTER_GROUPS = ("ff", "latch", "ff_bank", "latch_bank")

# A register clock pin or clock cell output toggling at this share of the
# fastest clock port's rate is taken to be on a free-running clock
FREE_RUNNING = 0.95


class SplitError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Splits the workload power of a sign-off run into groups.")
    parser.add_argument("folder", help="sign-off output of one level (power/, layout/final.v, activity/)")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=FOLDER",
                        help="sign-off output of a hardened block, counted once for each instance")
    parser.add_argument("--baseline", metavar="FOLDER",
                        help="sign-off output of the same level in an earlier build, for the changes")
    parser.add_argument("--baseline-partition", action="append", default=[], metavar="CELL=FOLDER")
    parser.add_argument("--instances", type=int, default=15, help="instances listed by power change")
    parser.add_argument("--label", help="name of the build in the report (default: the folder)")
    parser.add_argument("--baseline-label")
    return parser.parse_args()


def require(path):
    if not os.path.isfile(path):
        raise SplitError(f"{path} is missing")
    return path


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\\n|[ \t\r]+|\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.clock_pins = set()
        self.functions = {}
        self.groups = set()
        self.clock_gate = False

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin]
        return self.buses.get(pin.split("[")[0])

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token.startswith("/*") or token == "\\\n" or token.isspace() and token != "\n":
            continue
        yield token


def parse_liberty(path):
    """Returns the cells of one Liberty file with their pins and groups."""
    text = open(require(path)).read()
    tokens = list(liberty_tokens(text))
    cells = {}
    stack = []
    index = 0

    def unquote(value):
        return value[1:-1] if value.startswith('"') else value

    while index < len(tokens):
        token = tokens[index]
        if token in ("\n", ";"):
            index += 1
            continue
        if token == "}":
            if not stack:
                raise SplitError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value_index = index + 2
            while value_index < len(tokens) and tokens[value_index] == "\n":
                value_index += 1
            value = unquote(tokens[value_index])
            kind = stack[-1][0] if stack else ""
            if kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                cell, pin = stack[-1][2], stack[-1][1]
                if token == "direction":
                    (cell.buses if kind == "bus" else cell.pins)[pin] = value
                elif token == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif token == "function":
                    cell.functions[pin] = value.replace(" ", "")
            elif kind == "cell" and token == "clock_gating_integrated_cell":
                stack[-1][2].clock_gate = True
            index = value_index + 1
            continue
        if following == "(":
            close = tokens.index(")", index + 2)
            argument = unquote("".join(tokens[index + 2:close]))
            after = close + 1
            while after < len(tokens) and tokens[after] == "\n":
                after += 1
            if after < len(tokens) and tokens[after] == "{":
                parent = stack[-1] if stack else None
                owner = parent[2] if parent else None
                if token == "cell":
                    owner = cells.setdefault(argument, Cell(argument))
                elif parent and parent[0] == "cell" and token in REGISTER_GROUPS + ("memory",):
                    owner.groups.add(token)
                elif parent and parent[0] == "bus" and token == "pin":
                    owner.pins.setdefault(argument, owner.buses.get(parent[1]))
                stack.append((token, argument, owner))
                index = after + 1
            else:
                index = after
            continue
        raise SplitError(f"{path}: cannot read the statement at token '{token}'")
    if stack:
        raise SplitError(f"{path}: {len(stack)} groups left open")
    return cells


def buffer_kind(cell):
    """'buffer' or 'inverter' for a one-input cell that passes its input on."""
    inputs, outputs = cell.inputs(), cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1 or cell.groups or cell.clock_gate:
        return None
    function = cell.functions.get(outputs[0], "")
    if function == inputs[0]:
        return "buffer"
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return "inverter"
    return None


def library_paths(folder):
    """Liberty files that the power run read, as named in its script."""
    script = require(os.path.join(folder, "power", "power.tcl"))
    text = open(script).read()
    here = re.search(r'set ::so::here "([^"]+)"', text)
    listed = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not here or not listed:
        raise SplitError(f"{script}: no library list")
    paths = []
    for path in re.findall(r'"([^"]+)"', listed.group(1)):
        # The run's own copies of the macro models move with the folder
        if path.startswith(here.group(1) + "/"):
            path = os.path.join(folder, "power", path[len(here.group(1)) + 1:])
        paths.append(require(path))
    return paths


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\s+|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:=]", re.S)


class Netlist:
    def __init__(self):
        self.instances = {}
        self.ranges = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def verilog_tokens(path, text):
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise SplitError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token, match.start()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise SplitError(f"{path}:{line}: cannot read the rest of the file")


def parse_netlist(path):
    """Instances of a flat structural netlist with the net on each pin."""
    text = open(require(path)).read()
    tokens = list(verilog_tokens(path, text))
    netlist = Netlist()
    index = 0

    def where(at):
        return f"{path}:{text.count(chr(10), 0, tokens[at][1]) + 1}"

    def expect(at, value):
        if at >= len(tokens) or tokens[at][0] != value:
            raise SplitError(f"{where(min(at, len(tokens) - 1))}: expected '{value}'")
        return at + 1

    def expression(at):
        """Bits of a connection, most significant first."""
        token = tokens[at][0]
        if token == "{":
            bits = []
            at += 1
            while tokens[at][0] != "}":
                more, at = expression(at)
                bits.extend(more)
                if tokens[at][0] == ",":
                    at += 1
            return bits, at + 1
        if token == ")":
            return [], at
        if "'" in token:
            width = int(token.split("'")[0])
            return ["<constant>"] * width, at + 1
        if tokens[at + 1][0] == "[":
            if tokens[at + 3][0] == ":":
                high, low = int(tokens[at + 2][0]), int(tokens[at + 4][0])
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)], at + 6
            return [f"{token}[{tokens[at + 2][0]}]"], at + 4
        if token in netlist.ranges:
            high, low = netlist.ranges[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)], at + 1
        return [token], at + 1

    while index < len(tokens):
        token = tokens[index][0]
        if token == "module":
            index = [entry[0] for entry in tokens[index:]].index(";") + index + 1
        elif token == "endmodule":
            index += 1
        elif token in ("input", "output", "inout", "wire"):
            index += 1
            bus = None
            if tokens[index][0] == "[":
                bus = (int(tokens[index + 1][0]), int(tokens[index + 3][0]))
                index = expect(index + 4, "]")
            while tokens[index][0] != ";":
                if tokens[index][0] != "," and bus:
                    netlist.ranges[tokens[index][0]] = bus
                index += 1
            index += 1
        elif token == "assign":
            left, index = expression(index + 1)
            index = expect(index, "=")
            right, index = expression(index)
            index = expect(index, ";")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif re.match(r"[A-Za-z_]", token) and index + 2 < len(tokens) and tokens[index + 2][0] == "(":
            cell, name = token, tokens[index + 1][0]
            pins = {}
            index += 3
            while tokens[index][0] != ")":
                index = expect(index, ".")
                pin = tokens[index][0]
                index = expect(index + 1, "(")
                bits, index = expression(index)
                index = expect(index, ")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if tokens[index][0] == ",":
                    index += 1
            index = expect(index + 1, ";")
            netlist.instances[name] = (cell, pins)
        else:
            raise SplitError(f"{where(index)}: unexpected '{token}'")
    return netlist


# ----------------------------------------------------------------------
# Power table and activity
# ----------------------------------------------------------------------

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(folder):
    path = require(os.path.join(folder, "power", "instances.tsv"))
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise SplitError(f"{path}:1: header is {header}, expected {POWER_HEADER}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise SplitError(f"{path}:{number}: cannot read '{line.rstrip()[:80]}'") from None
            if fields[0] in rows:
                raise SplitError(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise SplitError(f"{path} lists no instance")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    """Transitions per second of each pin and port in the workload."""
    path = require(os.path.join(folder, "activity", "activity.tcl"))
    rates = {}
    with open(path) as stream:
        for line in stream:
            match = ACTIVITY_LINE.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        raise SplitError(f"{path} sets no activity")
    return rates


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return {}
    return json.load(open(path)).get("figures", {})


# ----------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------

class Split:
    def __init__(self, folder, label):
        self.folder = folder
        self.label = label or folder
        self.power = read_power(folder)
        self.cells = {}
        for path in library_paths(folder):
            for name, cell in parse_liberty(path).items():
                self.cells.setdefault(name, cell)
        self.netlist = parse_netlist(os.path.join(folder, "layout", "final.v"))
        self.activity = read_activity(folder)
        self.figures = read_figures(folder)
        self.group = {}
        self.clock_stops = defaultdict(int)
        self.unloaded_clock = set()
        self.partitions = {}
        self.classify()

    def liberty(self, cell):
        if cell not in self.cells:
            raise SplitError(f"{self.folder}: cell {cell} is in no Liberty file of the power run")
        return self.cells[cell]

    def classify(self):
        netlist = self.netlist
        for name, row in self.power.items():
            cell = row[0]
            if name not in netlist.instances:
                if row[4] != 0.0:
                    raise SplitError(f"{self.folder}: {name} ({cell}) has power but is not in layout/final.v")
                self.group[name] = "physical"
        for name, (cell, _) in netlist.instances.items():
            if name not in self.power:
                raise SplitError(f"{self.folder}: {name} ({cell}) of layout/final.v is missing in power/instances.tsv")

        drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            library = self.liberty(cell)
            for pin, net in pins.items():
                if library.direction(pin) == "output":
                    drivers[netlist.net(net)] = name

        # Clock network: walk back from every clock pin through buffers,
        # inverters, delay cells and clock gates
        clock = set()
        pending = []
        for name, (cell, pins) in netlist.instances.items():
            library = self.liberty(cell)
            for pin in library.clock_pins & set(pins):
                pending.append(netlist.net(pins[pin]))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in drivers:
                continue
            driver = drivers[net]
            cell, pins = netlist.instances[driver]
            library = self.liberty(cell)
            if library.clock_gate:
                clock.add(driver)
                pending.extend(netlist.net(pins[pin]) for pin in library.clock_pins & set(pins))
            elif buffer_kind(library):
                clock.add(driver)
                pending.append(netlist.net(pins[library.inputs()[0]]))
            else:
                self.clock_stops[cell] += 1

        # Then forward, so that a tree buffer whose loads were all moved
        # away by an ECO still counts, since it still toggles with its clock
        clock_nets = {net for net in seen if net not in drivers or drivers[net] in clock}
        grown = True
        while grown:
            grown = False
            for name, (cell, pins) in netlist.instances.items():
                library = self.liberty(cell)
                if name in clock or not buffer_kind(library) or library.inputs()[0] not in pins:
                    continue
                if netlist.net(pins[library.inputs()[0]]) in clock_nets:
                    clock.add(name)
                    self.unloaded_clock.add(name)
                    output = library.outputs()[0]
                    if output in pins:
                        clock_nets.add(netlist.net(pins[output]))
                    grown = True

        for name, (cell, pins) in netlist.instances.items():
            library = self.liberty(cell)
            if name in clock:
                group = "clock network"
            elif "memory" in library.groups:
                group = "srams"
            elif library.groups & set(REGISTER_GROUPS):
                group = "registers"
            elif not library.outputs() and not library.buses:
                group = "physical"
            elif not library.functions:
                group = "partitions"
            else:
                group = "combinational"
            self.group[name] = group

    def add_partition(self, cell, split):
        count = sum(1 for name, group in self.group.items()
                    if group == "partitions" and self.power[name][0] == cell)
        if not count:
            raise SplitError(f"{self.folder} has no instance of {cell}")
        self.partitions[cell] = (count, split)

    def check_partitions(self):
        for name, group in self.group.items():
            cell = self.power[name][0]
            if group == "partitions" and cell not in self.partitions:
                raise SplitError(f"{self.folder}: {name} is a hardened {cell}; give --partition {cell}=FOLDER")

    def totals(self):
        """Cells and internal, switching, leakage, total power (W) by group."""
        sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
        for name, group in self.group.items():
            row = sums[group]
            row[0] += 1
            for column in range(1, 5):
                row[column] += self.power[name][column]
        # The top's table lists each partition at zero; the partition's own
        # run gives its power, as in the sign-off figure
        for cell, (count, split) in self.partitions.items():
            for row in split.totals().values():
                for column in range(1, 5):
                    sums["partitions"][column] += count * row[column]
        return sums

    def partition_groups(self):
        """Each partition group times its instance count, for the top."""
        merged = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
        for cell, (count, split) in self.partitions.items():
            for group, row in split.totals().items():
                for column in range(5):
                    merged[group][column] += count * row[column]
        return merged

    def clock_cells(self):
        """Count and power of each cell type in the clock network."""
        cells = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, group in self.group.items():
            if group == "clock network":
                cell, internal, switching, _, total = self.power[name]
                row = cells[cell]
                row[0] += 1
                row[1] += internal
                row[2] += switching
                row[3] += total
        return cells

    def fastest_clock(self):
        ports = [rate for name, rate in self.activity.items() if "." not in name]
        if not ports or max(ports) == 0.0:
            raise SplitError(f"{self.folder}: no port toggles in the workload activity")
        return max(ports)

    def by_clock_rate(self, group):
        """Cells, internal, switching and total power by the rate of their clock."""
        fastest = self.fastest_clock()
        rates = {"free-running": [0, 0.0, 0.0, 0.0], "gated or slower": [0, 0.0, 0.0, 0.0]}
        for name, member in self.group.items():
            if member != group:
                continue
            cell, pins = self.netlist.instances[name]
            library = self.liberty(cell)
            # A register is judged by its clock pin, a clock cell by its output
            watched = library.clock_pins if group == "registers" else set(library.outputs())
            rate = max((self.activity.get(f"{name}.{pin}", 0.0) for pin in watched & set(pins)), default=0.0)
            row = rates["free-running" if rate >= FREE_RUNNING * fastest else "gated or slower"]
            row[0] += 1
            row[1] += self.power[name][1]
            row[2] += self.power[name][2]
            row[3] += self.power[name][4]
        return rates

    def register_toggles(self):
        """Transitions per second at every register output, summed."""
        total = 0.0
        for name, group in self.group.items():
            if group == "registers":
                cell, pins = self.netlist.instances[name]
                for pin in set(self.liberty(cell).outputs()) & set(pins):
                    total += self.activity.get(f"{name}.{pin}", 0.0)
        return total


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def milliwatts(value):
    # Rounding leaves no negative zero
    return f"{value * 1e3 + 0.0:.3f}".replace("-0.000", "0.000")


def table(rows, header, right=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header, None] + rows:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        cells = [str(cell).rjust(width) if column in right and row is not header else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def group_rows(sums, split, labelled=True):
    total = sum(row[4] for row in sums.values())
    rows = []
    for group in GROUPS:
        cells, internal, switching, leakage, power = sums[group]
        if group == "partitions" and split.partitions and labelled:
            count = ", ".join(f"{count} x {cell}" for cell, (count, _) in split.partitions.items())
            cells = count
        share = f"{100 * power / total:.1f}" if total else "0.0"
        rows.append([group, cells, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(power), share])
    rows.append(["total", sum(row[0] for row in sums.values()),
                 milliwatts(sum(row[1] for row in sums.values())), milliwatts(sum(row[2] for row in sums.values())),
                 milliwatts(sum(row[3] for row in sums.values())), milliwatts(total), "100.0"])
    return rows


def describe(split):
    lines = [f"{split.label}", "=" * len(split.label), ""]
    sums = split.totals()
    header = ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_%"]
    lines += table(group_rows(sums, split), header, right=(1, 2, 3, 4, 5, 6))
    if split.partitions:
        lines += ["", "Partition groups, each times its instance count:", ""]
        lines += table(group_rows(split.partition_groups(), split, labelled=False), header, right=(1, 2, 3, 4, 5, 6))
    figure = split.figures.get("power_mw")
    if figure is not None:
        total = sum(row[4] for row in sums.values())
        lines += ["", f"power_mw of report.json {figure:.3f}, sum above {total * 1e3:.3f}"]

    if split.unloaded_clock:
        power = sum(split.power[name][4] for name in split.unloaded_clock)
        lines += ["", f"Clock network cells with no clock pin behind them: {len(split.unloaded_clock)}, "
                      f"{milliwatts(power)} mW"]

    lines += ["", "Clock network cells:", ""]
    rows = [[cell, count, milliwatts(internal), milliwatts(switching), milliwatts(total)]
            for cell, (count, internal, switching, total) in sorted(split.clock_cells().items())]
    lines += table(rows, ["cell", "count", "internal_mw", "switching_mw", "total_mw"], right=(1, 2, 3, 4))
    if split.clock_stops:
        stops = ", ".join(f"{cell} {count}" for cell, count in sorted(split.clock_stops.items()))
        lines += ["", f"Clock nets driven by other cells, counted in their own group: {stops}"]

    lines += ["", f"Clock network and registers by clock rate, against the fastest clock port "
                  f"({split.fastest_clock() / 2e6:.1f} MHz):", ""]
    rows = []
    for group in ("clock network", "registers"):
        for rate, (count, internal, switching, total) in split.by_clock_rate(group).items():
            rows.append([group, rate, count, milliwatts(internal), milliwatts(switching), milliwatts(total)])
    lines += table(rows, ["group", "clock", "cells", "internal_mw", "switching_mw", "total_mw"], right=(2, 3, 4, 5))
    return lines


def compare(split, baseline, listed):
    lines = [f"{split.label} against {baseline.label}", "=" * (len(split.label) + len(baseline.label) + 9), ""]
    now, before = split.totals(), baseline.totals()
    rows = []
    for group in GROUPS + ("total",):
        if group == "total":
            old = [sum(row[column] for row in before.values()) for column in range(5)]
            new = [sum(row[column] for row in now.values()) for column in range(5)]
        else:
            old, new = before[group], now[group]
        rows.append([group, milliwatts(old[4]), milliwatts(new[4]), milliwatts(new[4] - old[4]),
                     milliwatts(new[1] - old[1]), milliwatts(new[2] - old[2]), milliwatts(new[3] - old[3])])
    header = ["group", "before_mw", "after_mw", "change_mw", "internal", "switching", "leakage"]
    lines += table(rows, header, right=(1, 2, 3, 4, 5, 6))

    lines += ["", "Clock network cells:", ""]
    old_cells, new_cells = baseline.clock_cells(), split.clock_cells()
    rows = []
    for cell in sorted(set(old_cells) | set(new_cells)):
        old = old_cells.get(cell, [0, 0.0, 0.0, 0.0])
        new = new_cells.get(cell, [0, 0.0, 0.0, 0.0])
        rows.append([cell, old[0], new[0], milliwatts(old[3]), milliwatts(new[3]), milliwatts(new[3] - old[3])])
    lines += table(rows, ["cell", "before", "after", "before_mw", "after_mw", "change_mw"], right=(1, 2, 3, 4, 5))

    lines += ["", "Clock network and registers by clock rate:", ""]
    rows = []
    for group in ("clock network", "registers"):
        old_rates, new_rates = baseline.by_clock_rate(group), split.by_clock_rate(group)
        for rate in old_rates:
            old, new = old_rates[rate], new_rates[rate]
            rows.append([group, rate, old[0], new[0], milliwatts(new[1] - old[1]), milliwatts(new[2] - old[2]),
                         milliwatts(new[3] - old[3])])
    lines += table(rows, ["group", "clock", "before", "after", "internal", "switching", "change_mw"],
                   right=(2, 3, 4, 5, 6))
    old_toggles, new_toggles = baseline.register_toggles(), split.register_toggles()
    lines += ["", f"Register output transitions: {old_toggles / 1e9:.4f} before, {new_toggles / 1e9:.4f} after "
                  f"(10^9 per second)"]

    lines += ["", f"Largest changes of one instance (new and removed ones at their whole power):", ""]
    changes = []
    for name in set(split.power) | set(baseline.power):
        old = baseline.power.get(name)
        new = split.power.get(name)
        change = (new[4] if new else 0.0) - (old[4] if old else 0.0)
        if change:
            state = "both" if old and new else "new" if new else "removed"
            group = split.group.get(name) or baseline.group.get(name)
            changes.append((abs(change), name, (new or old)[0], group, state, change))
    rows = [[name, cell, group, state, milliwatts(change)]
            for _, name, cell, group, state, change in sorted(changes, reverse=True)[:listed]]
    lines += table(rows, ["instance", "cell", "group", "in", "change_mw"], right=(4,))
    return lines


def load_partitions(split, entries, label):
    for entry in entries:
        if "=" not in entry:
            raise SplitError(f"--partition takes CELL=FOLDER, not '{entry}'")
        cell, folder = entry.split("=", 1)
        split.add_partition(cell, Split(folder, f"{label}: {cell}"))
    split.check_partitions()


def main():
    arguments = parse_arguments()
    try:
        split = Split(arguments.folder, arguments.label)
        load_partitions(split, arguments.partition, split.label)
        lines = describe(split)
        if arguments.baseline:
            baseline = Split(arguments.baseline, arguments.baseline_label)
            load_partitions(baseline, arguments.baseline_partition, baseline.label)
            lines += [""] + describe(baseline) + [""] + compare(split, baseline, arguments.instances)
    except SplitError as error:
        print(f"power_split: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
