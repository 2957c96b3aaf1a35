#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_timing.py   Flat timing of the top across its partitions
# ----------------------------------------------------------------------

import argparse
import os
import sys

from sta_inputs import (CORNERS, MODES, ROOT, InputError, Inputs, fail, figure,
                        read_facts, run_session, table)

parser = argparse.ArgumentParser(description="Times turbot_shp flat, with every shp_sensor copy as its netlist.")
parser.add_argument("--estimate", action="store_true",
                    help="allow missing routed inputs: a flow database's netlist, no parasitics; every figure is marked")
parser.add_argument("--ideal-clocks", action="store_true",
                    help="leave clocks ideal, for netlists without a clock tree (needs --estimate)")
parser.add_argument("--database", default="3_place",
                    help="stage of the flow whose database gives a missing routed netlist (with --estimate)")
parser.add_argument("--signoff-dir", default="build/signoff")
parser.add_argument("--work", default="build/flat_timing")
parser.add_argument("--report", default="build/reports/flat_timing.txt")
parser.add_argument("--paths", type=int, default=5, help="paths listed for each check")
parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
options = parser.parse_args()
if options.ideal_clocks and not options.estimate:
    fail("--ideal-clocks gives estimates only: add --estimate")

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

inputs = Inputs(options.signoff_dir, options.work, options.estimate, options.database)
try:
    sensor_netlist = inputs.netlist("shp_sensor")
    top_netlist = inputs.netlist("turbot_shp")
    spefs = {(level, corner): inputs.spef(level, corner)
             for level in ("shp_sensor", "turbot_shp") for corner in options.corners}
except InputError as error:
    fail(str(error))
if options.ideal_clocks:
    inputs.note("clocks ideal, so the SDCs add the partition's clk_fe latency to the clk_feN port delays")
estimate = options.estimate and bool(inputs.notes)

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

results = {}
broken = []
for mode in options.modes:
    for corner in options.corners:
        stem = os.path.join(options.work, f"{mode}_{corner}")
        for suffix in (".tsv", ".paths.txt"):
            if os.path.exists(os.path.join(ROOT, stem + suffix)):
                os.remove(os.path.join(ROOT, stem + suffix))
        # The SDCs read the corner from the sign-off variables, as in its own runs
        environment = {
            "TIMING_MODE": mode, "TIMING_CORNER": corner, "PATH_COUNT": str(options.paths),
            "FACTS_FILE": stem + ".tsv", "PATHS_FILE": stem + ".paths.txt",
            "SENSOR_NETLIST": sensor_netlist, "TOP_NETLIST": top_netlist,
            "SENSOR_SPEF": spefs[("shp_sensor", corner)], "TOP_SPEF": spefs[("turbot_shp", corner)],
            "IDEAL_CLOCKS": "1" if options.ideal_clocks else "0",
            "SIGNOFF_MODE": mode, "SIGNOFF_ROLE": corner, "SIGNOFF_CORNER": inputs.corner_names[corner],
        }
        print(f"flat timing: {mode} at {corner}", flush=True)
        code = run_session("scripts/flat_timing.tcl", environment, os.path.join(ROOT, stem + ".log"))
        facts = read_facts(os.path.join(ROOT, stem + ".tsv"))
        if code or facts is None:
            broken.append(f"{mode} at {corner}: the session failed, see {stem}.log")
            continue
        results[(mode, corner)] = facts

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

faults = list(broken)
lines = ["Flat timing of turbot_shp with its shp_sensor copies", ""]
lines.append(f"Top netlist        {top_netlist}")
lines.append(f"Partition netlist  {sensor_netlist}")
for (level, corner), spef in sorted(spefs.items()):
    lines.append(f"Parasitics         {level} {corner}: {spef or 'none'}")
if estimate:
    lines += ["", "ESTIMATE: every figure marked (est) rests on incomplete inputs:"]
    lines += [f"  {note}" for note in inputs.notes]
lines.append("")


def number(text):
    return None if text in ("", "-", None) else float(text)


def records(facts, kind):
    return [record[1:] for record in facts if record[0] == kind]


def path_rows(facts, label, side):
    rows = []
    for record in records(facts, "path"):
        if record[0] == label and record[1] == side:
            slack, kind, launch, capture, start, end = record[2:8]
            rows.append([figure(number(slack), estimate), kind, launch, capture, start, end])
    return rows


def path_total(facts, label, side):
    for record in records(facts, "path_count"):
        if record[0] == label and record[1] == side:
            return int(record[2])
    return 0


PATH_HEADER = ["slack", "check", "launch", "capture", "start", "end"]

lines += ["1. Summary", "", "Slack in ns over every endpoint, recovery and removal included."]
rows = []
for (mode, corner), facts in results.items():
    summary = {record[0]: record[1:] for record in records(facts, "summary")}
    setup_wns, setup_tns, setup_count = summary["max"]
    hold_wns, hold_tns, hold_count = summary["min"]
    rows.append([mode, corner, figure(number(setup_wns), estimate), figure(number(setup_tns), estimate), setup_count,
                 figure(number(hold_wns), estimate), figure(number(hold_tns), estimate), hold_count])
    if float(setup_wns) < 0:
        faults.append(f"{mode} at {corner}: setup WNS {figure(number(setup_wns), estimate)} ns on {setup_count} endpoints")
    if float(hold_wns) < 0:
        faults.append(f"{mode} at {corner}: hold WNS {figure(number(hold_wns), estimate)} ns on {hold_count} endpoints")
summary_table = table(rows, ["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"])
lines += [""] + summary_table + [""]

lines += ["2. Boundary between the top and the partitions", "",
          "Register-to-register paths through the partitions' data ports, worst first. Into the",
          "partitions, the top's link and control registers launch; out of them, the partitions'",
          "port registers launch. The worst path of each list is given in full, with the clock",
          "arrivals at both registers, in the work folder (MODE_CORNER.paths.txt).", ""]
section = 1
for (mode, corner), facts in results.items():
    for direction, title in (("into", "into the partitions"), ("out_of", "out of the partitions")):
        for side, check in (("min", "hold"), ("max", "setup")):
            label = f"boundary_{direction}"
            rows = path_rows(facts, label, side)
            lines.append(f"2.{section} {mode} at {corner}, {check}, {title}: {path_total(facts, label, side)} endpoints")
            section += 1
            lines += [""] + (table(rows, PATH_HEADER) if rows else ["no path"]) + [""]

lines += ["3. Worst paths", ""]
section = 1
for (mode, corner), facts in results.items():
    for side, check in (("max", "setup"), ("min", "hold")):
        lines.append(f"3.{section} {mode} at {corner}, {check}")
        section += 1
        rows = path_rows(facts, "worst", side)
        lines += [""] + (table(rows, PATH_HEADER) if rows else ["no path"]) + [""]

# A crossing between asynchronous clocks keeps a bound of the capturing
# period without latency (set_max_delay) and no hold check
lines += ["4. Crossings between clocks", "",
          "Every ordered pair of clocks with paths between them, the checks applied (endpoints of each),",
          "and the worst slack. A crossing must be bounded by set_max_delay, and have no hold check.", ""]
rows = []
for (mode, corner), facts in results.items():
    for source, target, side, kind, count, slack, start, end in records(facts, "crossing"):
        check = "setup" if side == "max" else "hold"
        if side == "max" and kind == "max_delay":
            verdict = "bounded"
        else:
            verdict = "timed as synchronous" if side == "max" else "hold across clocks"
            faults.append(f"{mode} at {corner}: {source} to {target} {verdict}, {count} {kind} endpoints (worst {end})")
        rows.append([mode, corner, source, target, check, kind, count, figure(number(slack), estimate), verdict, end])
lines += table(rows, ["mode", "corner", "from", "to", "side", "check", "endpoints", "worst", "verdict", "worst endpoint"]) + [""]

lines += ["5. Constraints and parasitics", ""]
for (mode, corner), facts in results.items():
    findings = [record[0] for record in records(facts, "check_setup")]
    lines.append(f"{mode} at {corner}: " + ("check_setup is clean" if not findings else f"{len(findings)} lines"))
    lines += [f"  {finding}" for finding in findings[:20]]
    if findings:
        faults.append(f"{mode} at {corner}: check_setup reports {findings[0].strip()}")
    for kind, text in (("unannotated", "loaded drivers without parasitics"),
                       ("partially_annotated", "drivers with loads outside their parasitics")):
        for count, *names in records(facts, kind):
            lines.append(f"{mode} at {corner}: {count} {text} {' '.join(names[:3])}".rstrip())
            if int(count):
                faults.append(f"{mode} at {corner}: {count} {text}, e.g. {names[0]}")
lines.append("")

lines += ["6. Result", ""]
lines += [f"FAIL  {fault}" for fault in faults] or ["PASS  no violation"]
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
