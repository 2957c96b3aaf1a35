#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xcheck.py   Four-state RTL run of the top in Icarus
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELL_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
MODELS = [
    f"{SRAM_DIR}/RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    f"{SRAM_DIR}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{SRAM_DIR}/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    f"{SRAM_DIR}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    f"{CELL_DIR}/sg13g2_stdcell.v",
    f"{CELL_DIR}/sg13g2_udp.v",
]

# Icarus has no parameter arrays. Such a localparam becomes a wire array
# with one constant assignment for each element, which simulates alike.
PARAMETER_ARRAY = re.compile(
    r"localparam\s+(logic\s*\[[^\]]+\])\s+(\w+)\s*\[(\w+)\]\s*=\s*'\{(.*?)\};", re.S)


REPORT = None


def fail(message):
    print(f"xcheck: {message}", file=sys.stderr)
    if REPORT:
        with open(REPORT, "w") as handle:
            handle.write(f"Four-state run of turbot_shp\n\nProblem: {message}\nXCHECK FAIL\n")
    sys.exit(1)


def icarus_copy(source, target):
    text = open(source).read()
    rewrites = []
    for match in PARAMETER_ARRAY.finditer(text):
        kind, name, size, body = match.groups()
        items = [item.strip() for item in body.split(",")]
        lines = [f"wire {kind} {name} [{size}];"]
        lines += [f"    assign {name}[{index}] = {item};" for index, item in enumerate(items)]
        text = text.replace(match.group(0), "\n".join(lines))
        rewrites.append(f"{os.path.relpath(source, ROOT)}: parameter array {name} as constant wires")
    with open(target, "w") as handle:
        handle.write(text)
    return rewrites


def main():
    parser = argparse.ArgumentParser(description="Four-state RTL run of the top in Icarus")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--report", required=True)
    parser.add_argument("--define", action="append", default=[],
                        help="bench define, such as XCHECK_NO_RESET=u_outbuf")
    arguments = parser.parse_args()
    start = time.time()

    global REPORT
    REPORT = arguments.report
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "rtl"))
    for model in MODELS:
        if not os.path.isfile(model):
            fail(f"model {model} does not exist")

    # Icarus 12 leaves the $setuphold delayed nets of the PDK clock gate
    # undriven, so every gated clock stays unknown (tests/cases/icarus12)
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    major = re.search(r"Icarus Verilog version (\d+)", version)
    if not major or int(major.group(1)) < 13:
        fail("Icarus Verilog 13 or newer is needed, PATH gives " + (version.splitlines() or ["none"])[0])

    # RTL as the design description lists it
    design = json.load(open(os.path.join(ROOT, "designs", "turbot_shp.json")))
    sources = []
    rewrites = []
    for name in design["files"]:
        target = os.path.join(work, "rtl", os.path.basename(name))
        rewrites += icarus_copy(os.path.join(ROOT, name), target)
        sources.append(target)

    # Build and run
    image = os.path.join(work, "xcheck.vvp")
    defines = [f"-D{define}" for define in arguments.define]
    build = ["iverilog", "-g2012", "-DFUNCTIONAL", *defines, "-s", "xcheck_tb", "-o", image,
             *MODELS, *sources, os.path.join(ROOT, "tb", "xcheck", "xcheck_tb.sv")]
    with open(os.path.join(work, "build.log"), "w") as handle:
        built = subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT)
    build_log = open(os.path.join(work, "build.log")).read()
    if built.returncode != 0:
        errors = [line for line in build_log.splitlines() if "sorry: ifnone" not in line]
        fail("iverilog failed:\n" + "\n".join(errors[-20:]))
    build_time = time.time() - start

    run_start = time.time()
    with open(os.path.join(work, "run.log"), "w") as handle:
        result = subprocess.run(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    output = open(os.path.join(work, "run.log")).read()
    run_time = time.time() - run_start

    # Results
    def figure(name):
        match = re.search(rf"^{name} (\S+)$", output, flags=re.M)
        return match.group(1) if match else "none"

    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    unknown = sorted({match for match in re.findall(r"^ERROR at \d+ ns: (\S+) is", output, flags=re.M)})
    passed = result.returncode == 0 and "XCHECK PASS" in output and not errors
    lines = [
        "Four-state run of turbot_shp (RTL, Icarus)",
        "",
        f"Defines         {' '.join(arguments.define) or 'none'}",
        f"Samples         {figure('SAMPLES')} (every ns from the end of the pin reset)",
        f"Pairs issued    {figure('PAIRS')}",
        f"Faults          {figure('FAULTS')}",
        f"ID response     {figure('ID_RESPONSE')}",
        f"Time            build {build_time:.0f} s, run {run_time:.0f} s",
        "",
        "Checked: every output port, and pair_valid, pair_ready, alive, epoch_pulse, cfg_valid,",
        "cfg_done and sensor_rst_n at each partition instance.",
    ]
    if rewrites:
        lines += ["", "Rewritten for Icarus in the build copy:"] + [f"  {item}" for item in rewrites]
    if unknown:
        lines += ["", "Unknown signals: " + " ".join(unknown)]
    if errors:
        lines += ["", "First errors:"] + errors[:10]
    lines += ["", f"XCHECK {'PASS' if passed else 'FAIL'}"]
    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(report)
    print(report, end="")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
