#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stop_restart_report.py   Stop and restart report from the stop_fe2 run
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = os.path.join(ROOT, "designs", "turbot_shp.json")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
SRAM_FILES = [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

RUN = "stop_fe2"
STOPPED = 2
RELEASE_LIMIT = 64

# The kit's clock gate model relies on timing checks that Verilator does not run, so the
# simulation takes this functional latch instead. The multiplexer cell is modelled here as
# well, so that the kit's cell library is not read at all.
CELL_MODELS = """\
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule

module sg13g2_mux4_1 (output wire X, input wire A0, input wire A1, input wire A2, input wire A3,
                      input wire S0, input wire S1);
  assign X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0);
endmodule
"""


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def build(work, jobs, design_file=DESIGN, root=ROOT):
    with open(design_file) as handle:
        design = json.load(handle)
    cells = os.path.join(work, "cells.sv")
    with open(cells, "w") as handle:
        handle.write(CELL_MODELS)
    sources = [os.path.join(SRAM_MODELS, name) for name in SRAM_FILES] + [cells]
    sources += [os.path.join(root, name) for name in design["files"] + design["bench"]["files"]]
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        raise ReportError(f"missing source {missing[0]}")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--top-module", design["bench"]["top"], "--Mdir", os.path.join(work, "obj"),
               "-o", "bench", "-j", str(jobs), "-I" + os.path.join(root, "tb"),
               "-I" + os.path.join(root, "rtl")] + sources
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise ReportError(f"Verilator build failed, see {log.name}")
    return os.path.join(work, "obj", "bench")


def simulate(binary, log_name):
    with open(log_name, "w") as log:
        subprocess.run([binary, f"+test={RUN}", "+period_ns=10"], cwd=ROOT, stdout=log,
                       stderr=subprocess.STDOUT, timeout=600)


# ----------------------------------------------------------------------
# Log reading
# ----------------------------------------------------------------------

def read_log(log_name):
    if not os.path.isfile(log_name):
        raise ReportError(f"no log {log_name}")
    figures = {"sensors": {}}
    verdict = None
    with open(log_name) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdict = line.strip()
            if not words or words[0] != "STOP_RESTART":
                continue
            if words[1] == "clock":
                figures["clock"] = words[2]
                figures["stopped_ns"] = int(words[4])
                figures["returned_ns"] = int(words[6])
            elif words[1] == "acceptance":
                figures["strobe_edge"] = int(words[3])
                figures["status"] = int(words[5], 16)
            elif words[1] == "sensor":
                values = dict(zip(words[3::2], (int(value) for value in words[4::2])))
                figures["sensors"][int(words[2])] = values
            elif words[1] == "errors":
                figures["errors"] = int(words[2])
    needed = ["clock", "stopped_ns", "returned_ns", "strobe_edge", "status", "errors"]
    absent = [name for name in needed if name not in figures]
    if absent or sorted(figures["sensors"]) != [0, 1, 2, 3]:
        raise ReportError(f"{log_name} lacks the STOP_RESTART lines ({', '.join(absent) or 'sensors'})")
    if verdict is None:
        raise ReportError(f"{log_name} has no BENCH PASS or BENCH FAIL line")
    figures["verdict"] = verdict
    return figures


# ----------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------

def judge(figures):
    sensors = figures["sensors"]
    rows = []

    others = [n for n in range(4) if n != STOPPED]
    exact = all(sensors[n]["matched"] > 0 and sensors[n]["mismatched"] == 0 and
                sensors[n]["missing"] == 0 and sensors[n]["optional_missing"] == 0 for n in others)
    text = [f"sensor {n}: {sensors[n]['matched']} records matched, {sensors[n]['mismatched']} wrong, "
            f"{sensors[n]['missing'] + sensors[n]['optional_missing']} missing" for n in others]
    rows.append(("Other sensors' pairs match the reference model exactly", text, exact))

    # The strobe on returning edge k is taken only if the data path left reset at edge k - 1,
    # which is k - 2 cycles after the first returning edge.
    edge = figures["strobe_edge"]
    release = edge - 2
    taken = figures["status"] & 0x3 == 0x2
    text = [f"first strobe after the return on returning edge {edge}, "
            f"{'taken' if taken else 'not taken'} (STATUS {figures['status']:08x})"]
    if taken:
        text.append(f"data path out of reset within {release} cycles of the first returning edge")
    else:
        text.append(f"data path still in reset {release} cycles after the first returning edge")
    rows.append((f"Sensor {STOPPED} accepts data within {RELEASE_LIMIT} cycles of clock return", text,
                 edge > 0 and taken and release <= RELEASE_LIMIT))

    stopped = sensors[STOPPED]
    correct = stopped["after_return"] > 0 and stopped["mismatched"] == 0 and stopped["missing"] == 0
    text = [f"{stopped['after_return']} records matched after the return, {stopped['matched']} in the run",
            f"{stopped['mismatched']} wrong, {stopped['missing']} missing, {stopped['optional_missing']} "
            f"records in flight at the stop not issued (allowed)"]
    rows.append((f"Sensor {STOPPED} pairs correctly from its next epoch", text, correct))
    return rows


def write_report(name, figures, rows, log_name):
    stopped_us = (figures["returned_ns"] - figures["stopped_ns"]) / 1000
    lines = [f"Stop and restart report, bench run {RUN}",
             "",
             f"Log:      {os.path.relpath(log_name, ROOT)}",
             f"Clock:    {figures['clock']} stopped at {figures['stopped_ns']} ns, first returning edge at "
             f"{figures['returned_ns']} ns ({stopped_us:.1f} us)",
             f"Bench:    {figures['verdict']}, {figures['errors']} errors",
             ""]
    for requirement, text, passed in rows:
        lines.append(f"{'PASS' if passed else 'FAIL'}  {requirement}")
        lines += [f"      {line}" for line in text] + [""]
    overall = all(passed for _, _, passed in rows) and figures["verdict"] == "BENCH PASS"
    lines.append(f"Result:   {'PASS' if overall else 'FAIL'}")
    os.makedirs(os.path.dirname(name), exist_ok=True)
    with open(name, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return overall


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Runs the stop_fe2 bench run and judges its figures")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reports", "stop_restart"))
    parser.add_argument("--report", default=os.path.join(ROOT, "build", "reports", "stop_restart.txt"))
    parser.add_argument("--log", help="judge this log instead of running the simulation")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    try:
        if arguments.log:
            log_name = os.path.abspath(arguments.log)
        else:
            os.makedirs(arguments.work, exist_ok=True)
            log_name = os.path.join(arguments.work, f"{RUN}.log")
            if os.path.exists(log_name):
                os.remove(log_name)
            simulate(build(arguments.work, arguments.jobs), log_name)
        figures = read_log(log_name)
    except (ReportError, OSError, subprocess.TimeoutExpired) as error:
        os.makedirs(os.path.dirname(arguments.report), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(f"Stop and restart report, bench run {RUN}\n\nFAIL  no figures: {error}\n")
        print(f"stop_restart_report: {error}", file=sys.stderr)
        return 2

    return 0 if write_report(arguments.report, figures, judge(figures), log_name) else 1


if __name__ == "__main__":
    sys.exit(main())
