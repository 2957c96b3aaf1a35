#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_timing.py   Recovery and removal report for both levels
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from sta_inputs import (CORNERS, LEVELS, MODES, ROOT, InputError, Inputs, fail,
                        figure, read_facts, run_session, table)

parser = argparse.ArgumentParser(description="Recovery and removal slack at every asynchronous pin of both levels.")
parser.add_argument("--estimate", action="store_true",
                    help="allow missing routed inputs: a flow database's netlist, no parasitics; every figure is marked")
parser.add_argument("--ideal-clocks", action="store_true",
                    help="leave clocks ideal, for netlists without a clock tree (needs --estimate)")
parser.add_argument("--database", default="3_place",
                    help="stage of the flow whose database gives a missing routed netlist (with --estimate)")
parser.add_argument("--signoff-dir", default="build/signoff")
parser.add_argument("--work", default="build/reset_timing")
parser.add_argument("--report", default="build/reports/reset_timing.txt")
parser.add_argument("--pins", type=int, default=5, help="worst pins listed for each check")
parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
parser.add_argument("--tables-netlist",
                    help="check only the overlap tables' inputs against the pin reset, on this partition netlist "
                         "(a synthesized one serves), in the functional mode and without timing")
options = parser.parse_args()
if options.ideal_clocks and not options.estimate:
    fail("--ideal-clocks gives estimates only: add --estimate")
tables_only = options.tables_netlist is not None
if tables_only:
    options.levels, options.modes, options.corners = ["shp_sensor"], ["func"], ["slow"]

# The overlap table is the one SRAM whose contents a pin reset keeps and the
# design reads after it: the rings and the output buffer restart empty
TABLE_CELL = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
TABLE_ENABLES = ("A_MEN", "A_WEN", "A_REN")
TABLE_CLOCKS = ("A_CLK",)
TABLE_BUSES = {"A_ADDR": 10, "A_DIN": 32}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# The top is timed flat, so its pins include those of every partition copy
inputs = Inputs(options.signoff_dir, options.work, options.estimate, options.database)
if tables_only:
    if not os.path.isfile(os.path.join(ROOT, options.tables_netlist)):
        fail(f"{options.tables_netlist} is missing: synthesize the partition first (make synth-shp_sensor)")
    netlists = {"shp_sensor": options.tables_netlist}
    spefs = {("shp_sensor", "slow"): ""}
else:
    try:
        netlists = {"shp_sensor": inputs.netlist("shp_sensor")}
        if "turbot_shp" in options.levels:
            netlists["turbot_shp"] = inputs.netlist("turbot_shp")
        spefs = {(level, corner): inputs.spef(level, corner) for level in netlists for corner in options.corners}
    except InputError as error:
        fail(str(error))
if options.ideal_clocks:
    inputs.note("clocks ideal, so the SDCs add the partition's clk_fe latency to the clk_feN port delays")
estimate = options.estimate and bool(inputs.notes)

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

results = {}
faults = []
for level in options.levels:
    for mode in options.modes:
        for corner in options.corners:
            stem = os.path.join(options.work, f"{level}_{mode}_{corner}")
            if os.path.exists(os.path.join(ROOT, stem + ".tsv")):
                os.remove(os.path.join(ROOT, stem + ".tsv"))
            # The SDCs read the corner from the sign-off variables, as in its own runs
            environment = {
                "TIMING_LEVEL": level, "TIMING_MODE": mode, "TIMING_CORNER": corner,
                "FACTS_FILE": stem + ".tsv",
                "SENSOR_NETLIST": netlists["shp_sensor"], "TOP_NETLIST": netlists.get("turbot_shp", ""),
                "SENSOR_SPEF": spefs[("shp_sensor", corner)],
                "TOP_SPEF": spefs[("turbot_shp", corner)] if level == "turbot_shp" else "",
                "IDEAL_CLOCKS": "1" if options.ideal_clocks or tables_only else "0",
                "SIGNOFF_MODE": mode, "SIGNOFF_ROLE": corner, "SIGNOFF_CORNER": inputs.corner_names[corner],
                "RESET_CHECKS": "tables" if tables_only else "all",
                "TABLE_CELL": TABLE_CELL, "TABLE_ENABLES": " ".join(TABLE_ENABLES),
                "TABLE_CLOCKS": " ".join(TABLE_CLOCKS),
            }
            print(f"reset timing: {level} {mode} at {corner}", flush=True)
            try:
                code = run_session("scripts/reset_timing.tcl", environment, os.path.join(ROOT, stem + ".log"))
            except OSError as error:
                faults.append(f"{level} {mode} at {corner}: sta did not start ({error})")
                continue
            facts = read_facts(os.path.join(ROOT, stem + ".tsv"))
            if code or facts is None:
                faults.append(f"{level} {mode} at {corner}: the session failed, see {stem}.log")
                continue
            results[(level, mode, corner)] = facts

# ----------------------------------------------------------------------
# Pins found in the netlist text
# ----------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


def cell_counts(netlist):
    counts = Counter()
    for line in open(os.path.join(ROOT, netlist)):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[match.group(1)] += 1
    return counts


def netlist_pins(level, async_ports):
    sensor = cell_counts(netlists["shp_sensor"])
    pins = sum(count * len(async_ports.get(cell, ())) for cell, count in sensor.items())
    if level == "turbot_shp":
        top = cell_counts(netlists["turbot_shp"])
        copies = top.get("shp_sensor", 0)
        pins = copies * pins + sum(count * len(async_ports.get(cell, ())) for cell, count in top.items())
    return pins


# ----------------------------------------------------------------------
# Pins classified
# ----------------------------------------------------------------------

def parse_pin(record, holders):
    name, clock, value = record[1:4]
    checks = {}
    for field in record[4:]:
        kind, rest = field.split("=", 1)
        slack, start = rest.split("@", 1)
        checks[kind] = (float(slack), start)
    if value == "1" and name.rsplit("/", 1)[0] in holders:
        state = "no reset"
    elif value in ("0", "1"):
        state = "constant"
    elif "removal" in checks and ("recovery" in checks or "max_delay" in checks):
        state = "checked"
    elif set(checks) == {"max_delay"}:
        state = "pin reset"
    else:
        state = "untimed"
    return name, clock, state, checks


def number(text):
    return None if text in ("", None) else float(text)


# ----------------------------------------------------------------------
# Overlap tables against the pin reset
# ----------------------------------------------------------------------

def holders_of(facts):
    """Registers that drive table inputs with their clear and preset tied off, and reach nothing else."""
    held = set()
    for record in facts:
        if record[0] == "holder":
            if len(record) != 4:
                faults.append(f"unparsed holder record: {' '.join(record)}")
            elif record[2] == "tied" and record[3] == "-":
                held.add(record[1])
    return held


table_rows = []
table_findings = []
for (level, mode, corner), facts in results.items():
    tag = f"{level} {mode} at {corner}"
    counts = [record for record in facts if record[0] == "tables"]
    if len(counts) != 1:
        faults.append(f"{tag}: the session wrote no count of overlap tables")
        continue
    if mode != "func":
        continue
    partitions = next((record[1:] for record in facts if record[0] == "partitions"), [])
    expected = 1 if level == "shp_sensor" else len(partitions)
    tables = int(counts[0][1])
    if tables == 0 or tables != expected:
        faults.append(f"{tag}: {tables} overlap tables ({TABLE_CELL}) found, {expected} expected")

    pins = defaultdict(lambda: {"held": [], "enable": []})
    for record in facts:
        if record[0] != "table_pin":
            continue
        if len(record) != 5 or record[2] not in ("held", "enable"):
            faults.append(f"{tag}: unparsed table record: {' '.join(record)}")
            continue
        name, role, rise, fall = record[1:]
        pins[name.rsplit("/", 1)[0]][role].append((name, rise, fall))
    if len(pins) != tables:
        faults.append(f"{tag}: inputs of {len(pins)} overlap tables listed, {tables} found")

    changed = set()
    raised = set()
    for table_name, roles in sorted(pins.items()):
        ports = [name.rsplit("/", 1)[1] for name, _, _ in roles["held"]]
        enables = sorted(name.rsplit("/", 1)[1] for name, _, _ in roles["enable"])
        if enables != sorted(TABLE_ENABLES):
            faults.append(f"{tag}: {table_name} lists the enables {' '.join(enables) or 'none'}")
        for bus, width in TABLE_BUSES.items():
            listed = sum(port.startswith(bus + "[") for port in ports)
            if listed != width:
                faults.append(f"{tag}: {table_name} lists {listed} of the {width} {bus} inputs")
        for name, rise, fall in roles["held"]:
            for edge, cleared in (("rises", rise), ("falls", fall)):
                if cleared != "-":
                    changed.add(name)
                    table_findings.append((tag, name, edge, cleared))
        for name, rise, _ in roles["enable"]:
            if rise != "-":
                raised.add(name)
                table_findings.insert(0, (tag, name, "rises", rise))

    holders = [record for record in facts if record[0] == "holder" and len(record) == 4]
    tied = sum(record[2] == "tied" for record in holders)
    for record in holders:
        if record[2] == "tied" and record[3] != "-":
            faults.append(f"{tag}: {record[1]} has no reset and also reaches {record[3]}")
    table_rows.append([level, corner, tables, sum(len(roles["held"]) for roles in pins.values()),
                       sum(len(roles["enable"]) for roles in pins.values()), len(changed), len(raised), tied,
                       len(holders) - tied])
    if changed:
        faults.append(f"{tag}: the pin reset changes {len(changed)} held table inputs as it clears")
    if raised:
        faults.append(f"{tag}: the pin reset raises {len(raised)} table enables as it clears "
                      f"({' '.join(sorted(name.rsplit('/', 1)[1] for name in raised))})")

if not table_rows:
    faults.append("no functional session checked the overlap tables")


def tables_section(number):
    part = [f"{number}. Overlap tables against the pin reset", "",
            "Clear paths from the assertion of rst_n to the inputs of every overlap table SRAM, traced",
            "through the clear and preset arcs of the registers in the functional mode. A held input",
            "(address, data, bit mask, BIST) must be reached by none, and an enable (A_MEN, A_WEN, A_REN)",
            "by none that raises it. Holders are the registers that drive table inputs, without a reset or",
            "with one. A holder without a reset may reach nothing but table inputs and the scan chain."]
    part += [""] + table(table_rows, ["level", "corner", "tables", "held", "enables", "held changed",
                                      "enables raised", "holders no reset", "holders reset"]) + [""]
    if table_findings:
        part.append(f"{number}.1 Clear paths that change a table input")
        rows = [[tag, name, edge, cleared] for tag, name, edge, cleared in table_findings[:options.pins * 4]]
        part += [""] + table(rows, ["session", "pin", "edge", "cleared register"])
        if len(table_findings) > len(rows):
            part.append(f"{len(table_findings) - len(rows)} more")
        part.append("")
    return part


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

SHOWN = 12
report = os.path.join(ROOT, options.report)
os.makedirs(os.path.dirname(report), exist_ok=True)

if tables_only:
    lines = ["Overlap tables against the pin reset", "", f"Netlist     shp_sensor: {netlists['shp_sensor']}",
             "", "The structure alone is judged, so the netlist may be the synthesized one and no timing",
             "is read from it.", ""]
    lines += tables_section(1)
    lines += ["2. Result", ""]
    lines += [f"FAIL  {fault}" for fault in faults] or ["PASS  no pin-reset clear changes a held table input or raises an enable"]
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(table(table_rows, ["level", "corner", "tables", "held", "enables", "held changed",
                                       "enables raised", "holders no reset", "holders reset"])))
    for tag, name, edge, cleared in table_findings[:SHOWN]:
        print(f"{tag}: {name} {edge} as {cleared} clears")
    for fault in faults[:SHOWN]:
        print(f"FAIL  {fault}")
    if not faults:
        print(lines[-1])
    print(f"report: {options.report}")
    sys.exit(1 if faults else 0)

lines = ["Recovery and removal at every asynchronous pin", ""]
for level, netlist in netlists.items():
    lines.append(f"Netlist     {level}: {netlist}")
for (level, corner), spef in sorted(spefs.items()):
    lines.append(f"Parasitics  {level} {corner}: {spef or 'none'}")
lines += ["", "The partition is timed alone with its own constraints, the top flat with every partition",
          "copy as its netlist and the top's constraints. A pin is checked when it has a removal check",
          "and a recovery check or the bound that the constraints put on the pin reset. A pin that only",
          "the reset port reaches has that bound and no removal check, since the constraints free the",
          "reset's hold. A pin tied off on a register that only holds an overlap table input counts as",
          "no reset. Any other constant pin, or one without checks, counts as untimed and fails."]
if estimate:
    lines += ["", "ESTIMATE: every figure marked (est) rests on incomplete inputs:"]
    lines += [f"  {note}" for note in inputs.notes]
lines.append("")

summary_rows = []
domain_rows = []
worst_pins = {}
for (level, mode, corner), facts in results.items():
    async_ports = {record[1]: record[2:] for record in facts if record[0] == "async_cell"}
    found = int(next(record[1] for record in facts if record[0] == "found"))
    in_netlist = netlist_pins(level, async_ports)
    holders = holders_of(facts)
    pins = [parse_pin(record, holders) for record in facts if record[0] == "pin"]
    setup_findings = [record[1] for record in facts if record[0] == "check_setup"]

    domains = defaultdict(list)
    for pin in pins:
        domains[pin[1]].append(pin)
    states = Counter(pin[2] for pin in pins)
    summary_rows.append([level, mode, corner, in_netlist, found, states["checked"], states["pin reset"],
                         states["no reset"], states["constant"] + states["untimed"]])
    tag = f"{level} {mode} at {corner}"
    if in_netlist != found:
        faults.append(f"{tag}: {found} asynchronous pins timed, {in_netlist} in the netlist")
    for finding in setup_findings[:1]:
        faults.append(f"{tag}: check_setup reports {finding.strip()}")
    for record in facts:
        if record[0] in ("unannotated", "partially_annotated") and int(record[1]):
            text = "loaded drivers without" if record[0] == "unannotated" else "drivers with loads outside their"
            faults.append(f"{tag}: {record[1]} {text} parasitics, e.g. {record[2]}")

    for clock in sorted(domains):
        members = domains[clock]
        row = [level, mode, corner, clock, len(members), sum(pin[2] == "checked" for pin in members),
               sum(pin[2] == "pin reset" for pin in members)]
        for kind in ("recovery", "removal", "max_delay"):
            timed = [(pin[3][kind][0], pin[0]) for pin in members if kind in pin[3]]
            worst = min(timed) if timed else None
            row.append(figure(worst[0], estimate) if worst else "-")
            if worst and worst[0] < 0:
                negative = sum(slack < 0 for slack, _ in timed)
                faults.append(f"{tag}: {kind} slack {figure(worst[0], estimate)} ns at {worst[1]} ({clock}, {negative} pins negative)")
        domain_rows.append(row)
        untimed = [pin for pin in members if pin[2] in ("untimed", "constant")]
        for pin in untimed[:5]:
            faults.append(f"{tag}: {pin[0]} ({clock}) is {pin[2]}")
        if len(untimed) > 5:
            faults.append(f"{tag}: {len(untimed) - 5} more pins of {clock} are untimed")

    for kind in ("recovery", "removal"):
        timed = sorted((pin[3][kind][0], pin[0], pin[1], pin[3][kind][1]) for pin in pins if kind in pin[3])
        worst_pins[(level, mode, corner, kind)] = timed[:options.pins]

lines += ["1. Pins", "", "Asynchronous pins found in the netlist text and in the timing graph, and how they are timed."]
summary_table = table(summary_rows, ["level", "mode", "corner", "netlist", "found", "checked", "pin reset",
                                     "no reset", "untimed"])
lines += [""] + summary_table + [""]

lines += ["2. Worst slack by clock domain", "",
          "Recovery and removal against the register's clock, and the bound on the pin reset (max_delay),",
          "in ns."]
lines += [""] + table(domain_rows, ["level", "mode", "corner", "clock", "pins", "checked", "pin reset",
                                    "recovery", "removal", "max_delay"]) + [""]

lines += ["3. Worst pins", ""]
section = 1
for (level, mode, corner, kind), timed in worst_pins.items():
    lines.append(f"3.{section} {level} {mode} at {corner}, {kind}")
    section += 1
    rows = [[figure(slack, estimate), clock, name, start] for slack, name, clock, start in timed]
    lines += [""] + (table(rows, ["slack", "clock", "pin", "launched at"]) if rows else ["no pin"]) + [""]

lines += tables_section(4)

lines += ["5. Result", ""]
lines += [f"FAIL  {fault}" for fault in faults] or ["PASS  every pin timed, no negative slack, every overlap table held"]
if estimate:
    lines.append("The result rests on estimates and is no sign-off figure.")

with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")

print("\n".join(summary_table))
for fault in faults[:SHOWN]:
    print(f"FAIL  {fault}")
if len(faults) > SHOWN:
    print(f"FAIL  {len(faults) - SHOWN} more in the report")
print(f"report: {options.report}")
sys.exit(1 if faults else 0)
