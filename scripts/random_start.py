#!/usr/bin/env python3
# ----------------------------------------------------------------------
# random_start.py   RTL bench runs of both levels from random starts
# ----------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from stop_restart_report import ReportError, build

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["shp_sensor", "turbot_shp"]
TESTS = ["workload", "single", "stop_fe2", "resets", "epoch", "backpressure", "skew", "overlap",
         "overflow", "stall", "pileup", "window"]
SEEDS = [1, 2, 3]
RUN_LIMIT_S = 300
PASS_LINE = "BENCH PASS"
ERROR_STARTS = ("BENCH FAIL", "ERROR", "%Error", "%Fatal")


# ----------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------

def bench_key(root, level):
    with open(os.path.join(root, "designs", f"{level}.json")) as handle:
        design = json.load(handle)
    return design["bench"]["top"], tuple(design["files"] + design["bench"]["files"])


# Levels whose RTL benches have the same top and sources give the same model, and a seeded
# run of it the same result, so such levels share one build and one set of runs.
def group_levels(root):
    groups = {}
    for level in LEVELS:
        groups.setdefault(bench_key(root, level), []).append(level)
    return list(groups.values())


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def judge(log_name, code):
    passed = False
    first_error = None
    with open(log_name, errors="replace") as handle:
        for line in handle:
            line = line.strip()
            if line == PASS_LINE:
                passed = True
            elif first_error is None and line.startswith(ERROR_STARTS):
                first_error = line
    if first_error:
        return "FAIL", first_error
    if not passed:
        return "FAIL", f"no {PASS_LINE} line, exit code {code}"
    if code:
        return "FAIL", f"{PASS_LINE}, then exit code {code}"
    return "PASS", ""


def simulate(binary, root, test, seed, log_name):
    command = [binary, f"+test={test}", "+period_ns=10", "+verilator+rand+reset+2",
               f"+verilator+seed+{seed}"]
    try:
        with open(log_name, "w") as log:
            code = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=RUN_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        return "FAIL", f"time-out after {RUN_LIMIT_S} s"
    except OSError as error:
        return "FAIL", f"could not run: {error}"
    return judge(log_name, code)


def check_group(levels, root, work, jobs):
    folder = os.path.join(work, levels[0])
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".log") and name != "build.log":
            os.remove(os.path.join(folder, name))
    runs = [(test, seed) for test in TESTS for seed in SEEDS]

    try:
        binary = build(folder, jobs, os.path.join(root, "designs", f"{levels[0]}.json"), root)
    except (ReportError, OSError) as error:
        return [(levels, test, seed, "FAIL", f"build: {error}") for test, seed in runs]

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(simulate, binary, root, test, seed,
                               os.path.join(folder, f"{test}.seed{seed}.log")) for test, seed in runs]
        return [(levels, test, seed) + future.result() for (test, seed), future in zip(runs, futures)]


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def write_report(name, root, work, rows, seconds):
    failed = [row for row in rows if row[3] != "PASS"]
    width = max([len("Levels")] + [len(", ".join(row[0])) for row in rows])
    lines = ["Random start report, RTL bench, +verilator+rand+reset+2",
             "",
             f"Sources:  {root}",
             f"Logs:     {work}",
             f"Time:     {seconds:.0f} s",
             "",
             f"{'Levels':<{width}}  {'Test':<12}  Seed  Verdict  First error line"]
    for levels, test, seed, verdict, error in rows:
        lines.append(f"{', '.join(levels):<{width}}  {test:<12}  {seed:>4}  {verdict:<7}  {error}".rstrip())
    lines += ["",
              f"Result:   {'FAIL' if failed else 'PASS'}, {len(rows) - len(failed)} of {len(rows)} runs passed"]
    os.makedirs(os.path.dirname(os.path.abspath(name)), exist_ok=True)
    with open(name, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Runs the RTL bench of both levels from random starts")
    parser.add_argument("--root", default=REPOSITORY, help="source tree whose designs, RTL and bench are run")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "random_start"))
    parser.add_argument("--report", default=os.path.join(REPOSITORY, "build", "reports", "random_start.txt"))
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    work = os.path.abspath(arguments.work)
    start = time.time()

    rows = []
    try:
        for levels in group_levels(root):
            rows += check_group(levels, root, work, max(arguments.jobs, 1))
    except (OSError, ValueError, KeyError) as error:
        rows.append((["-"], "-", "-", "FAIL", f"design files: {error}"))

    write_report(arguments.report, root, work, rows, time.time() - start)
    return 0 if rows and all(row[3] == "PASS" for row in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
