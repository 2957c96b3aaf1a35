#!/usr/bin/env python3
# ----------------------------------------------------------------------
# view_timing.py   Top on the hand-off views against flat timing
# ----------------------------------------------------------------------

import argparse
import math
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from sta_inputs import MODES, ROOT, InputError, Inputs, fail, read_facts, table

CORNERS = ("slow", "typ", "fast")

parser = argparse.ArgumentParser(description="Times turbot_shp on the partition's hand-off views and flat, and compares them.")
parser.add_argument("--views", default="build/views")
parser.add_argument("--signoff-dir", default="build/signoff")
parser.add_argument("--work", default="build/view_timing")
parser.add_argument("--report", default="build/reports/view_timing.txt")
parser.add_argument("--run", default="", help="the build that the figures come from, for the report's title")
parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
parser.add_argument("--jobs", type=int, default=1, help="sessions side by side, one thread each")
parser.add_argument("--limit-ps", type=float, default=20.0,
                    help="how far the views may be optimistic against flat timing")
options = parser.parse_args()

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Hand-off views, as make views writes them
view_files = ["shp_sensor/shp_sensor.lef", "turbot_shp/turbot_shp.v"]
for corner in options.corners:
    view_files += [f"shp_sensor/shp_sensor_{corner}.lib", f"turbot_shp/turbot_shp_{corner}.spef"]
    view_files += [f"turbot_shp/turbot_shp_{mode}_{corner}.sdc" for mode in options.modes]
missing = [name for name in view_files if not os.path.isfile(os.path.join(ROOT, options.views, name))
           or os.path.getsize(os.path.join(ROOT, options.views, name)) == 0]
if missing:
    fail(f"views missing or empty in {options.views}: {', '.join(missing)} (make views)")

inputs = Inputs(options.signoff_dir, options.work, estimate=False)
try:
    sensor_netlist = inputs.netlist("shp_sensor")
    top_netlist = inputs.netlist("turbot_shp")
    spefs = {(level, corner): inputs.spef(level, corner)
             for level in ("shp_sensor", "turbot_shp") for corner in options.corners}
except InputError as error:
    fail(str(error))

# ----------------------------------------------------------------------
# Sessions, one for each role, mode and corner
# ----------------------------------------------------------------------


def session(role, mode, corner):
    stem = os.path.join(options.work, f"{role}_{mode}_{corner}")
    facts_file = os.path.join(ROOT, stem + ".tsv")
    if os.path.exists(facts_file):
        os.remove(facts_file)
    environment = dict(os.environ)
    environment.update({
        "VIEW_ROLE": role, "TIMING_MODE": mode, "TIMING_CORNER": corner, "FACTS_FILE": stem + ".tsv",
        "VIEW_DIR": options.views, "IDEAL_CLOCKS": "0",
        "SENSOR_NETLIST": sensor_netlist, "TOP_NETLIST": top_netlist,
        "SENSOR_SPEF": spefs[("shp_sensor", corner)], "TOP_SPEF": spefs[("turbot_shp", corner)],
        "SIGNOFF_MODE": mode, "SIGNOFF_ROLE": corner, "SIGNOFF_CORNER": inputs.corner_names[corner],
    })
    # The views need the partition's LEF abstract, so that session is
    # OpenROAD's; the flat one is the same sta session as flat timing's
    if role == "views":
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/view_timing.tcl"]
    else:
        command = ["sta", "-no_splash", "-threads", "1", "-exit", "scripts/view_timing.tcl"]
    with open(os.path.join(ROOT, stem + ".log"), "w") as stream:
        code = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    print(f"view timing: {role} {mode} at {corner} done", flush=True)
    return code, read_facts(facts_file), stem


jobs = [(role, mode, corner) for mode in options.modes for corner in options.corners for role in ("views", "flat")]
with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
    finished = dict(zip(jobs, pool.map(lambda job: session(*job), jobs)))

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

GROUPS = ("top", "into")
SIDES = (("max", "setup"), ("min", "hold"))

# Unconstrained endpoints read INF
def finite(value):
    try:
        number = float(value)
    except ValueError:
        return None
    return number if math.isfinite(number) else None


faults = []
slacks = {}
totals = {}
for (role, mode, corner), (code, facts, stem) in finished.items():
    if code or facts is None:
        faults.append(f"{role} {mode} at {corner}: the session failed, see {stem}.log")
        continue
    found = slacks.setdefault((role, mode, corner), {group: {} for group in GROUPS})
    for record in facts:
        if record[0] == "slack":
            group, name, setup, hold = record[1:5]
            found[group][name] = (finite(setup), finite(hold))
        elif record[0] == "summary":
            totals[(role, mode, corner, record[1])] = float(record[2])
        elif record[0] in ("unannotated", "partially_annotated") and int(record[1]):
            faults.append(f"{role} {mode} at {corner}: {record[1]} {record[0].replace('_', ' ')} drivers")


def worst(values):
    known = [value for value in values if value is not None]
    return min(known) if known else None


def text(value, estimate=False):
    if value is None:
        return "-"
    return f"{value:.3f}" + (" (est)" if estimate else "")


# For one mode, corner, group and side: the worst slack on views and
# flat, and the endpoints timed by both, views less flat in ps
def compare(mode, corner, group, index):
    views = slacks.get(("views", mode, corner), {}).get(group, {})
    flat = slacks.get(("flat", mode, corner), {}).get(group, {})
    shared = [name for name in views if name in flat
              and views[name][index] is not None and flat[name][index] is not None]
    differences = sorted(((views[name][index] - flat[name][index]) * 1e3, name) for name in shared)
    return {
        "views": worst(slack[index] for slack in views.values()),
        "flat": worst(slack[index] for slack in flat.values()),
        "shared": len(shared),
        "optimism": differences[-1] if differences else (None, "-"),
        "pessimism": differences[0] if differences else (None, "-"),
        "beyond": sum(1 for difference, _ in differences if difference > options.limit_ps),
        "hidden": [name for name in shared if flat[name][index] < 0 <= views[name][index]],
    }


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

title = "Timing of turbot_shp on the partition's hand-off views against flat timing"
lines = [title + (f", {options.run}" if options.run else ""), ""]
lines.append(f"Views              {options.views}: shp_sensor LEF and Liberty, turbot_shp netlist, SPEF and SDC")
lines.append(f"Flat netlists      {top_netlist}, {sensor_netlist}")
for (level, corner), spef in sorted(spefs.items()):
    lines.append(f"Flat parasitics    {level} {corner}: {spef}")
lines += ["",
          "Every figure on views rests on the partition's Liberty timing view, an abstract of its",
          "layout, so it is an estimate and marked (est). The flat figures time both netlists with",
          "their extraction, the repository's SDC and the kit's SRAM models of each corner (fast",
          "at -55 C, beside the cells' -40 C).", ""]

lines += ["1. Worst slack", "",
          "Worst slack in ns, views against flat, over the paths that the views can time: those",
          "that end at the top's registers, SRAMs and outputs, and those through a partition's",
          "data, scan and reset pins. The difference is views less flat, so a positive one is",
          f"optimistic. The views may be optimistic by {options.limit_ps:.0f} ps at most, here and in each",
          "group of section 2.", ""]
rows = []
for mode in options.modes:
    for corner in options.corners:
        for index, (side, check) in enumerate(SIDES):
            results = [compare(mode, corner, group, index) for group in GROUPS]
            views = worst(result["views"] for result in results)
            flat = worst(result["flat"] for result in results)
            difference = None if views is None or flat is None else (views - flat) * 1e3
            rows.append([mode, corner, check, text(views, True), text(flat),
                         "-" if difference is None else f"{difference:+.1f}",
                         text(totals.get(("flat", mode, corner, side)))])
            if difference is None:
                faults.append(f"{mode} at {corner}: no {check} slack to compare")
            elif difference > options.limit_ps:
                faults.append(f"{mode} at {corner}: {check} on views {text(views)} ns, flat {text(flat)} ns, "
                              f"{difference:+.1f} ps optimistic")
summary = table(rows, ["mode", "corner", "check", "views", "flat", "views - flat (ps)", "flat, all endpoints"])
lines += summary + [""]
lines += ["The last column is the flat worst slack over every endpoint, the partitions' internal",
          "paths included, which the views leave to the partition's own sign-off.", ""]

lines += ["2. Groups of endpoints", "",
          "The worst slack of section 1 by group, in ns: top for the top's own endpoints, into for",
          "the partitions' pins.", ""]
rows = []
for mode in options.modes:
    for corner in options.corners:
        for group in GROUPS:
            for index, (side, check) in enumerate(SIDES):
                result = compare(mode, corner, group, index)
                difference = "-" if result["views"] is None or result["flat"] is None \
                    else f"{(result['views'] - result['flat']) * 1e3:+.1f}"
                rows.append([mode, corner, group, check, text(result["views"], True), text(result["flat"]), difference])
                if difference != "-" and float(difference) > options.limit_ps:
                    faults.append(f"{mode} at {corner}: {group} {check} on views {text(result['views'])} ns, "
                                  f"flat {text(result['flat'])} ns, {difference} ps optimistic")
lines += table(rows, ["mode", "corner", "group", "check", "views", "flat", "views - flat (ps)"]) + [""]

lines += ["3. Endpoint by endpoint", "",
          "The endpoints of each group timed both ways, the most optimistic and the most pessimistic",
          f"of them (views less flat, ps), and the number optimistic by more than {options.limit_ps:.0f} ps. A violation",
          "flat that passes on the views fails the check.", ""]
rows = []
for mode in options.modes:
    for corner in options.corners:
        for group in GROUPS:
            for index, (side, check) in enumerate(SIDES):
                result = compare(mode, corner, group, index)
                optimism, optimistic_end = result["optimism"]
                pessimism, pessimistic_end = result["pessimism"]
                rows.append([mode, corner, group, check, result["shared"],
                             "-" if optimism is None else f"{optimism:+.1f}", optimistic_end,
                             "-" if pessimism is None else f"{pessimism:+.1f}", pessimistic_end, result["beyond"]])
                if not result["shared"]:
                    faults.append(f"{mode} at {corner}: no {group} endpoint timed both on views and flat for {check}")
                for name in result["hidden"]:
                    faults.append(f"{mode} at {corner}: {check} violation flat at {name} passes on the views")
lines += table(rows, ["mode", "corner", "group", "check", "endpoints", "optimistic", "at",
                      "pessimistic", "at", "over limit"]) + [""]

lines += ["4. Result", ""]
lines += [f"FAIL  {fault}" for fault in faults] or ["PASS  the views time the top within the limit at every mode and corner"]

report = os.path.join(ROOT, options.report)
os.makedirs(os.path.dirname(report), exist_ok=True)
with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")

print("\n".join(summary))
for fault in faults:
    print(f"FAIL  {fault}")
print(f"report: {options.report}")
sys.exit(1 if faults else 0)
