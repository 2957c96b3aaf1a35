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
options = parser.parse_args()
if options.ideal_clocks and not options.estimate:
    fail("--ideal-clocks gives estimates only: add --estimate")

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# The top is timed flat, so its pins include those of every partition copy
inputs = Inputs(options.signoff_dir, options.work, options.estimate, options.database)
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
                "IDEAL_CLOCKS": "1" if options.ideal_clocks else "0",
            "SIGNOFF_MODE": mode, "SIGNOFF_ROLE": corner, "SIGNOFF_CORNER": inputs.corner_names[corner],
            }
            print(f"reset timing: {level} {mode} at {corner}", flush=True)
            code = run_session("scripts/reset_timing.tcl", environment, os.path.join(ROOT, stem + ".log"))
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

def parse_pin(record):
    name, clock, value = record[1:4]
    checks = {}
    for field in record[4:]:
        kind, rest = field.split("=", 1)
        slack, start = rest.split("@", 1)
        checks[kind] = (float(slack), start)
    if value in ("0", "1"):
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


lines = ["Recovery and removal at every asynchronous pin", ""]
for level, netlist in netlists.items():
    lines.append(f"Netlist     {level}: {netlist}")
for (level, corner), spef in sorted(spefs.items()):
    lines.append(f"Parasitics  {level} {corner}: {spef or 'none'}")
lines += ["", "The partition is timed alone with its own constraints, the top flat with every partition",
          "copy as its netlist and the top's constraints. A pin is checked when it has a removal check",
          "and a recovery check or the bound that the constraints put on the pin reset. A pin that only",
          "the reset port reaches has that bound and no removal check, since the constraints free the",
          "reset's hold. A constant pin or one without checks counts as untimed and fails."]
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
    pins = [parse_pin(record) for record in facts if record[0] == "pin"]
    setup_findings = [record[1] for record in facts if record[0] == "check_setup"]

    domains = defaultdict(list)
    for pin in pins:
        domains[pin[1]].append(pin)
    states = Counter(pin[2] for pin in pins)
    summary_rows.append([level, mode, corner, in_netlist, found, states["checked"], states["pin reset"],
                         states["constant"] + states["untimed"]])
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
summary_table = table(summary_rows, ["level", "mode", "corner", "netlist", "found", "checked", "pin reset", "untimed"])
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

lines += ["4. Result", ""]
lines += [f"FAIL  {fault}" for fault in faults] or ["PASS  every pin timed, no negative slack"]
if estimate:
    lines.append("The result rests on estimates and is no sign-off figure.")

SHOWN = 12
report = os.path.join(ROOT, options.report)
os.makedirs(os.path.dirname(report), exist_ok=True)
with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")

print("\n".join(summary_table))
for fault in faults[:SHOWN]:
    print(f"FAIL  {fault}")
if len(faults) > SHOWN:
    print(f"FAIL  {len(faults) - SHOWN} more in the report")
print(f"report: {options.report}")
sys.exit(1 if faults else 0)
