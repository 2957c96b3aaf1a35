# ----------------------------------------------------------------------
# clock_report.py   Clock insertion, skew and tree slew, both levels
# ----------------------------------------------------------------------

import argparse
import glob
import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PARTITION = "shp_sensor"
TOP = "turbot_shp"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")

# Targets of the specification, section 5 (insertion in ns, skew in ns)
INSERTION = {"clk_fe": 2.7, "clk_core": 5.1}
INSERTION_TOLERANCE = 0.05
SKEW = {"clk_fe": 0.5, "clk_core": 0.8}
TARGET_CORNER = "slow"

# Boundary registers at the fast corner, and the SRAM clock schedule
LINK_WINDOW = 0.15
LINK_CORNER = "fast"
SRAM_OFFSET = -0.5
SLEW_LISTED = 10


def parse_arguments():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and slew report")
    parser.add_argument("--partition", default=os.path.join(ROOT, "build", "signoff", PARTITION),
                        help="sign-off output of the partition (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "signoff", TOP),
                        help="sign-off output of the top")
    parser.add_argument("--report", default=os.path.join(ROOT, "build", "reports", "clock_report.txt"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "clock", "sessions"))
    parser.add_argument("--estimate", action="store_true",
                        help="run where a SPEF is missing; every figure is then an estimate")
    return parser.parse_args()


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def find_spef(folder, corner):
    found = sorted(glob.glob(os.path.join(folder, "parasitics", corner + "*.spef")))
    if len(found) > 1:
        raise SystemExit(f"more than one {corner} SPEF in {folder}/parasitics: {found}")
    return found[0] if found else None


def gather_inputs(arguments):
    problems = []
    notes = []
    levels = {}
    for level, folder in ((PARTITION, arguments.partition), (TOP, arguments.top)):
        netlist = os.path.join(folder, "layout", "final.v")
        if not os.path.isfile(netlist):
            problems.append(f"missing netlist {netlist}")
        spefs = {}
        for corner in CORNERS:
            spefs[corner] = find_spef(folder, corner)
            if spefs[corner] is None:
                message = f"missing {corner} SPEF in {folder}/parasitics"
                if arguments.estimate:
                    notes.append(message + ": no wire parasitics")
                else:
                    problems.append(message)
        levels[level] = {"netlist": netlist, "spefs": spefs}
    return levels, problems, notes


def sessions(levels):
    partition = levels[PARTITION]
    top = levels[TOP]
    for corner in CORNERS:
        for mode in MODES:
            spef = [["", partition["spefs"][corner]]] if partition["spefs"][corner] else []
            yield {"level": PARTITION, "corner": corner, "mode": mode,
                   "netlists": [partition["netlist"]], "spefs": spef,
                   "sdc": f"sdc/{PARTITION}_{mode}.sdc"}
            spefs = [["", top["spefs"][corner]]] if top["spefs"][corner] else []
            if partition["spefs"][corner]:
                for copy in partition_copies(top["netlist"]):
                    spefs.append([copy, partition["spefs"][corner]])
            yield {"level": TOP, "corner": corner, "mode": mode,
                   "netlists": [partition["netlist"], top["netlist"]], "spefs": spefs,
                   "sdc": f"sdc/{TOP}_{mode}.sdc"}


def partition_copies(netlist):
    copies = []
    with open(netlist) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == PARTITION:
                copies.append(words[1].lstrip("\\"))
    return copies


def tcl_list(items):
    return " ".join("{" + " ".join("{" + word + "}" for word in item) + "}" for item in items)


def run_session(session, work):
    name = f"{session['level']}_{session['corner']}_{session['mode']}"
    table = os.path.join(work, name + ".tsv")
    log = os.path.join(work, name + ".log")
    environment = dict(os.environ,
                       CLOCK_LEVEL=session["level"], CLOCK_CORNER=session["corner"], CORNER=session["corner"],
                       CLOCK_NETLISTS=" ".join(session["netlists"]),
                       CLOCK_SPEFS=tcl_list(session["spefs"]),
                       CLOCK_SDC=session["sdc"], CLOCK_OUT=table)
    if os.path.exists(table):
        os.remove(table)
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-exit", "scripts/clock_report.tcl"],
                                cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(table):
        raise RuntimeError(f"session {name} failed, see {log}")
    return read_table(table)


def read_table(path):
    data = {"limit": {}, "tree": [], "sink": {}, "partition_pin": [], "link": [], "unannotated": []}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "limit":
                data["limit"][fields[1]] = float(fields[2])
            elif kind == "tree":
                data["tree"].append((fields[1], fields[2], fields[3], fields[4], float(fields[5])))
            elif kind == "sink":
                data["sink"].setdefault(fields[1], {})[fields[2]] = (fields[3], float(fields[4]))
            elif kind == "partition_pin":
                data["partition_pin"].append((fields[1], fields[2], fields[3], fields[4], float(fields[5])))
            elif kind == "link":
                data["link"].append(tuple(fields[1:6]))
            elif kind == "unannotated":
                data["unannotated"].append((fields[1], fields[2]))
    return data


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

def base_clock(name):
    return "clk_fe" if name.startswith("clk_fe") else name


def clock_rows(session, data):
    """One row for each clock and scope: flops, their insertion and the SRAMs beside them."""
    rows = []
    level = session["level"]
    copies = sorted({pin[0] for pin in data["partition_pin"]})
    for clock, sinks in sorted(data["sink"].items()):
        scopes = []
        if level == PARTITION:
            scopes.append((PARTITION, "", f"pin {clock}", 0.0))
        else:
            scopes.append((TOP, "", f"port {clock}", 0.0))
            for copy, port, pin_clock, driver, time in data["partition_pin"]:
                if pin_clock == clock:
                    scopes.append((copy, copy + "/", f"pin {copy}/{port}", time))
        for scope, prefix, origin, start in scopes:
            flops = {pin: time - start for pin, (kind, time) in sinks.items()
                     if kind == "flop" and pin.startswith(prefix)}
            srams = {pin: time - start for pin, (kind, time) in sinks.items()
                     if kind == "sram" and pin.startswith(prefix)}
            if not flops:
                continue
            # At the top, the whole block counts for clk_core only; a
            # partition's clock counts from the partition's pin
            if level == TOP and scope == TOP and base_clock(clock) == "clk_fe":
                flops = {pin: time for pin, time in flops.items()
                         if not any(pin.startswith(copy + "/") for copy in copies)}
                if not flops:
                    continue
            target = None
            if base_clock(clock) == "clk_fe" and scope != TOP:
                target = (INSERTION["clk_fe"], SKEW["clk_fe"])
            elif clock == "clk_core" and level == TOP and scope == TOP:
                target = (INSERTION["clk_core"], SKEW["clk_core"])
            rows.append({"scope": scope, "clock": clock, "origin": origin, "flops": flops,
                         "srams": srams, "target": target})
    return rows


def required_rows(level, data):
    """Scopes and clocks that carry a target and must be found in a session."""
    if level == PARTITION:
        return [(PARTITION, "clk_fe")]
    copies = sorted({pin[0] for pin in data["partition_pin"]}) or ["u_sensor*"]
    return [(TOP, "clk_core")] + [(copy, "clk_fe") for copy in copies]


def slew_summary(data):
    """Worst tree slew of each clock and every pin over its limit."""
    worst = {}
    over = {}
    for clock, pin, kind, cell, slew in data["tree"]:
        if clock not in worst or slew > worst[clock][1]:
            worst[clock] = (pin, slew)
        limit = data["limit"].get(clock)
        if limit is not None and slew > limit + 1e-9:
            over.setdefault(clock, []).append((slew, pin, cell))
    return worst, over


def link_summary(data):
    """Arrival difference, top side less partition side, of each boundary register pair on clk_core."""
    sinks = data["sink"].get("clk_core", {})
    found = {}
    for copy, port, direction, launch, capture in data["link"]:
        if launch not in sinks or capture not in sinks:
            continue
        if direction == "output":
            inner, outer = launch, capture
        else:
            inner, outer = capture, launch
        if not inner.startswith(copy + "/") or outer.startswith(copy + "/"):
            continue
        difference = sinks[outer][1] - sinks[inner][1]
        found.setdefault(copy, []).append((difference, outer, inner, port))
    return found


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

class Report:
    def __init__(self, estimate):
        self.lines = []
        self.failures = []
        self.mark = "~" if estimate else ""

    def number(self, value, digits=3):
        return f"{self.mark}{value:.{digits}f}"

    def table(self, header, rows):
        widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
        self.lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        self.lines.append("  ".join("-" * width for width in widths))
        for row in rows:
            self.lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.lines.append("")

    def title(self, text):
        self.lines += ["-" * 72, text, "-" * 72, ""]


def build_report(results, notes, estimate):
    report = Report(estimate)
    report.lines += ["Clock report: insertion, skew and tree slew", ""]
    report.lines.append("Insertion is the clock arrival at each flip-flop's clock pin, midway between the")
    report.lines.append("early and late arrival, counted from the origin named in each row. Skew is the")
    report.lines.append("spread over the flip-flops alone. Targets are judged at the slow corner, the")
    report.lines.append("boundary window at the fast corner, and clock-tree slew at every corner and mode.")
    report.lines.append("In the flat layout a partition's rows count from the driver of the net that reaches")
    report.lines.append("the partition's pin, so they include the top-level wire up to that pin.")
    if estimate:
        report.lines.append("")
        report.lines.append("ESTIMATE: run with --estimate; every figure marked ~ is an estimate.")
    for note in notes:
        report.lines.append(f"note: {note}")
    report.lines.append("")

    clock_tables = {}
    sram_table = []
    link_table = []
    slew_table = []
    over_table = []
    order = {name: index for index, name in enumerate(CORNERS + MODES)}
    for session, data in sorted(results, key=lambda item: (item[0]["level"] != PARTITION,
                                                           order[item[0]["corner"]], order[item[0]["mode"]])):
        corner, mode, level = session["corner"], session["mode"], session["level"]
        worst, over = slew_summary(data)
        if data["unannotated"]:
            clock, pin = data["unannotated"][0]
            message = (f"{level} {corner} {mode}: {len(data['unannotated'])} clock-tree drivers without "
                       f"parasitics, first {pin} on {clock}")
            if estimate:
                report.lines.append(f"note: {message}")
            else:
                report.failures.append(message)
        rows = clock_rows(session, data)
        judged = {(row["scope"], base_clock(row["clock"])) for row in rows if row["target"]}
        for needed in required_rows(level, data):
            if needed not in judged:
                report.failures.append(f"{level} {corner} {mode}: no flip-flops found for {needed[1]} in {needed[0]}")
        for row in rows:
            times = list(row["flops"].values())
            mean = sum(times) / len(times)
            skew = max(times) - min(times)
            clock = row["clock"]
            target_text = "none"
            result = "report"
            if row["target"]:
                insertion, skew_limit = row["target"]
                target_text = f"{insertion:.2f} +-5% / {skew_limit:.2f}"
                if corner == TARGET_CORNER:
                    good = abs(mean - insertion) <= INSERTION_TOLERANCE * insertion and skew <= skew_limit
                    result = "pass" if good else "FAIL"
                    if not good:
                        report.failures.append(f"{level} {row['scope']} {clock} {corner} {mode}: "
                                               f"mean {mean:.3f} ns, skew {skew:.3f} ns against {target_text}")
            limit = data["limit"].get(clock)
            slew_text = f"{report.number(worst[clock][1])}/{limit:.2f}" if clock in worst and limit else "-"
            clock_tables.setdefault(base_clock(clock), []).append(
                [level, row["scope"], clock, corner, mode, row["origin"], len(times), report.number(mean),
                 report.number(min(times)), report.number(max(times)), report.number(skew), target_text,
                 result, slew_text])
            for pin, time in sorted(row["srams"].items()):
                sram_table.append([level, row["scope"], clock, corner, mode, pin, report.number(time),
                                   report.number(time - mean), f"{SRAM_OFFSET:+.2f}"])

        for clock in sorted({tree[0] for tree in data["tree"]}):
            limit = data["limit"].get(clock)
            pins = sum(1 for tree in data["tree"] if tree[0] == clock)
            if limit is None:
                report.failures.append(f"{level} {clock} {corner} {mode}: the SDC sets no clock-path slew limit")
                slew_table.append([level, clock, corner, mode, pins, report.number(worst[clock][1]),
                                   "none", "FAIL", worst[clock][0]])
                continue
            count = len(over.get(clock, []))
            result = "pass" if count == 0 else f"FAIL ({count} pins)"
            if count:
                slew, pin, cell = max(over[clock])
                report.failures.append(f"{level} {clock} {corner} {mode}: {count} clock-tree pins over "
                                       f"{limit:.2f} ns, worst {pin} ({cell}) {slew:.3f} ns")
                for slew, pin, cell in sorted(over[clock], reverse=True)[:SLEW_LISTED]:
                    over_table.append([level, clock, corner, mode, pin, cell, report.number(slew)])
            slew_table.append([level, clock, corner, mode, pins, report.number(worst[clock][1]),
                               f"{limit:.2f}", result, worst[clock][0]])

        if level == TOP:
            links = link_summary(data)
            for copy, pairs in sorted(links.items()):
                differences = [pair[0] for pair in pairs]
                extreme = max(pairs, key=lambda pair: abs(pair[0]))
                result = "report"
                if corner == LINK_CORNER:
                    good = abs(extreme[0]) <= LINK_WINDOW
                    result = "pass" if good else "FAIL"
                    if not good:
                        report.failures.append(f"{copy} clk_core {corner} {mode}: link flop {extreme[1]} and port "
                                               f"flop {extreme[2]} ({extreme[3]}) differ by {extreme[0]:+.3f} ns")
                link_table.append([copy, corner, mode, len(pairs), report.number(min(differences)),
                                   report.number(max(differences)), f"{LINK_WINDOW:.2f}", result,
                                   f"{extreme[3]}: {extreme[1]} / {extreme[2]}"])
            if not links and corner == LINK_CORNER:
                report.failures.append(f"{TOP} {corner} {mode}: no boundary register pair on clk_core found")

    if not results:
        report.lines.append("No session ran.")
        report.lines.append("")
        return report
    report.title("1. Insertion and skew by clock, corner and mode (ns)")
    header = ["Level", "Scope", "Clock", "Corner", "Mode", "From", "Flops", "Mean", "Min", "Max", "Skew",
              "Target", "Result", "Worst slew/limit"]
    for number, clock in enumerate(sorted(clock_tables), 1):
        report.lines += [f"1.{number} {clock}", ""]
        report.table(header, clock_tables[clock])
    report.title("2. SRAM clock pins beside their domain (ns; offset from the mean of the row's flops)")
    report.table(["Level", "Scope", "Clock", "Corner", "Mode", "Pin", "Insertion", "Offset", "Scheduled"],
                 sram_table)
    report.title("3. Boundary registers on clk_core (ns; link flop less partition port flop)")
    report.table(["Partition", "Corner", "Mode", "Pairs", "Least", "Most", "Window", "Result",
                  "Widest pair (port: link flop / port flop)"], link_table)
    report.title("4. Clock-tree slew at every pin of each tree (ns)")
    report.table(["Level", "Clock", "Corner", "Mode", "Pins", "Worst", "Limit", "Result", "Worst pin"],
                 slew_table)
    if over_table:
        report.lines += [f"Pins over the limit, worst {SLEW_LISTED} for each clock, corner and mode:", ""]
        report.table(["Level", "Clock", "Corner", "Mode", "Pin", "Cell", "Slew"], over_table)
    return report


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)
    os.makedirs(os.path.dirname(arguments.report), exist_ok=True)
    levels, problems, notes = gather_inputs(arguments)

    results = []
    if not problems:
        for session in sessions(levels):
            try:
                results.append((session, run_session(session, arguments.work)))
            except RuntimeError as error:
                problems.append(str(error))

    report = build_report(results, notes, arguments.estimate)
    report.failures = problems + report.failures
    report.title("5. Verdict")
    for failure in report.failures:
        report.lines.append(f"FAIL {failure}")
    report.lines.append("clock report: " + ("FAIL" if report.failures else "PASS") +
                        (" (estimate)" if arguments.estimate else ""))
    with open(arguments.report, "w") as file:
        file.write("\n".join(report.lines) + "\n")
    for failure in report.failures[:20]:
        print(f"FAIL {failure}")
    if len(report.failures) > 20:
        print(f"... {len(report.failures) - 20} more")
    print(f"clock report: {'FAIL' if report.failures else 'PASS'}, see {arguments.report}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
