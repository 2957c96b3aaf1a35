# ----------------------------------------------------------------------
# sta_inputs.py   Netlists, parasitics and sessions for sta scripts
# ----------------------------------------------------------------------

import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LEVELS = ("shp_sensor", "turbot_shp")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# Each sign-off level writes its routed netlist and one SPEF a corner here
SIGNOFF_NETLIST = "{signoff}/{level}/layout/final.v"
SIGNOFF_SPEF = "{signoff}/{level}/parasitics/{name}.spef"
FLOW_DATABASE = "build/{level}/{stage}.odb"

WRITE_NETLIST_TCL = """read_db {database}
write_verilog {netlist}
"""


class InputError(Exception):
    pass


def kit_corner_names():
    text = open(os.path.join(ROOT, "flow", "paths.tcl")).read()
    block = re.search(r"array set cell_corner \{(.*?)\}", text, re.S)
    if not block:
        raise InputError("flow/paths.tcl has no cell_corner array")
    return dict(re.findall(r"(\w+)\s+(\S+)", block.group(1)))


def run_pinned(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


class Inputs:
    """Routed inputs from the sign-off runs, or estimates when allowed."""

    def __init__(self, signoff_dir, work_dir, estimate, stage="3_place"):
        self.signoff_dir = signoff_dir
        self.stage = stage
        self.work_dir = work_dir
        self.estimate = estimate
        self.notes = []
        self.corner_names = kit_corner_names()
        os.makedirs(work_dir, exist_ok=True)

    def netlist(self, level):
        routed = SIGNOFF_NETLIST.format(signoff=self.signoff_dir, level=level)
        if os.path.exists(os.path.join(ROOT, routed)):
            return routed
        if not self.estimate:
            raise InputError(f"{routed} is missing: run the sign-off of {level}, or give --estimate")
        return self.flow_netlist(level)

    # Before routing, the netlist is written from a database of the flow
    def flow_netlist(self, level):
        database = FLOW_DATABASE.format(level=level, stage=self.stage)
        if not os.path.exists(os.path.join(ROOT, database)):
            raise InputError(f"neither the routed netlist nor {database} exists for {level}")
        netlist = os.path.join(self.work_dir, f"{level}_{self.stage}.v")
        absolute = os.path.join(ROOT, netlist)
        if not os.path.exists(absolute) or os.path.getmtime(absolute) < os.path.getmtime(os.path.join(ROOT, database)):
            script = os.path.join(ROOT, self.work_dir, f"{level}_write_netlist.tcl")
            with open(script, "w") as stream:
                stream.write(WRITE_NETLIST_TCL.format(database=database, netlist=netlist))
            log = os.path.join(ROOT, self.work_dir, f"{level}_write_netlist.log")
            code = run_pinned(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], log)
            if code or not os.path.exists(absolute):
                raise InputError(f"writing the netlist of {database} failed, see {log}")
        self.note(f"{level}: netlist written from the database {database}")
        return netlist

    def spef(self, level, corner):
        names = [self.corner_names.get(corner, corner), corner]
        candidates = [SIGNOFF_SPEF.format(signoff=self.signoff_dir, level=level, name=name) for name in names]
        for candidate in candidates:
            if os.path.exists(os.path.join(ROOT, candidate)):
                return candidate
        if not self.estimate:
            raise InputError(f"{candidates[0]} is missing: run the sign-off of {level}, or give --estimate")
        self.note(f"{level}: no parasitics at the {corner} corner (wires count as zero)")
        return ""

    def note(self, text):
        if text not in self.notes:
            self.notes.append(text)


def run_session(script, environment, log):
    """One sta session a mode and corner, single-threaded, in the project root."""
    full = dict(os.environ)
    full.update(environment)
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", script],
                                cwd=ROOT, env=full, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


def read_facts(path):
    """Records of a session; None unless the session wrote its last one."""
    if not os.path.exists(path):
        return None
    records = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    if not records or records[-1][0] != "complete":
        return None
    return records


def figure(value, estimate):
    text = "-" if value is None else f"{value:.3f}"
    return f"{text} (est)" if estimate and value is not None else text


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)
