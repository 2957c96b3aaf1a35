#!/usr/bin/env python3
# ----------------------------------------------------------------------
# long_runs.py   RTL bench runs too long for the sign-off bench
# ----------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from random_start import judge
from stop_restart_report import ReportError, build

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = ["epoch_limit", "long_stall", "p_backlog", "marker_order", "p_backlog_dense", "p_backlog_drain",
         "p_rewind_wrap"]
RUN_LIMIT_S = 600


def simulate(binary, root, test, log_name):
    command = [binary, f"+test={test}", "+period_ns=10"]
    try:
        with open(log_name, "w") as log:
            code = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=RUN_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        return "FAIL", f"time-out after {RUN_LIMIT_S} s"
    except OSError as error:
        return "FAIL", f"could not run: {error}"
    return judge(log_name, code)


def main():
    parser = argparse.ArgumentParser(description="Runs the long cases on the RTL bench of the top level")
    parser.add_argument("--root", default=REPOSITORY, help="source tree whose design, RTL and cases are run")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "long_runs"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("tests", nargs="*", default=TESTS)
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    start = time.time()

    try:
        binary = build(work, max(arguments.jobs, 1), os.path.join(root, "designs", "turbot_shp.json"), root)
    except (ReportError, OSError) as error:
        print(f"FAIL build: {error}")
        return 1

    with ThreadPoolExecutor(max_workers=max(arguments.jobs, 1)) as pool:
        futures = {test: pool.submit(simulate, binary, root, test, os.path.join(work, f"{test}.log"))
                   for test in arguments.tests}
    failed = 0
    for test, future in futures.items():
        verdict, reason = future.result()
        failed += verdict != "PASS"
        print(f"{verdict:<5} {test:<15} {reason}".rstrip())
    print(f"{len(futures) - failed} of {len(futures)} long runs passed in {time.time() - start:.0f} s, logs in {work}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
