#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_sim.py   Scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
PARTITION = "shp_sensor"

# Cells that pass the chain on unchanged or inverted
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate4sd\d|dlygate|dlyb)\w*$")
INVERTING = re.compile(r"sg13g2_inv_\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")

# Watchdog, reset-control and reset-synchronizer flops (review item R8)
RESET_FLOP = re.compile(r"(^|\.)(g_watchdog\[\d+\]|u_reset_ctrl|u_reset_\w+|u_data_request_sync|data_request_\w+)[.$]"
                        r"|^(sensor_rst_n|soft_reset)\[")

# Physical-only cells of a routed netlist get empty models
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)\w*$")


REPORT = None


def fail(message):
    print(f"scan_sim: {message}", file=sys.stderr)
    if REPORT:
        with open(REPORT, "w") as handle:
            handle.write(f"Scan shift simulation\n\nProblem: {message}\nSCAN SIM FAIL\n")
    sys.exit(1)


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, width)
        self.widths = {}       # bus name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin bit: net})
        self.aliases = []      # (net, net) from assign


def read_netlist(path):
    stream = list(tokens(open(path).read()))
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position] if position < len(stream) else ("eof", "")

    def expect(symbol):
        kind, value = take()
        if value != symbol:
            fail(f"{path}: '{symbol}' expected, '{value}' found")

    def range_():
        expect("[")
        msb = int(take()[1])
        expect(":")
        lsb = int(take()[1])
        expect("]")
        return msb, lsb

    def bits_of(name, module):
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(module):
        kind, value = take()
        if value == "{":
            bits = []
            while True:
                bits.extend(expression(module))
                kind, value = take()
                if value == "}":
                    return bits
                if value != ",":
                    fail(f"{path}: bad concatenation near '{value}'")
        if kind == "num":
            if not re.fullmatch(r"\d+'[bB][01xXzZ_]+", value):
                fail(f"{path}: constant {value} is not read")
            return [f"1'b{bit}" for bit in value.split("'")[1][1:].replace("_", "")]
        if peek()[1] == "[":
            take()
            index = take()[1]
            if peek()[1] == ":":
                fail(f"{path}: part select on {value} is not read")
            expect("]")
            return [f"{value}[{index}]"]
        return bits_of(value, module)

    while position < len(stream):
        kind, value = take()
        if value != "module":
            continue
        module = Module(take()[1])
        while take()[1] != ";":
            pass
        while True:
            kind, value = take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                width = range_() if peek()[1] == "[" else None
                names = []
                while True:
                    names.append(take()[1])
                    if take()[1] == ";":
                        break
                for name in names:
                    if width is not None:
                        module.widths[name] = width
                    if value != "wire":
                        size = abs(width[0] - width[1]) + 1 if width else 1
                        module.ports[name] = (value, size)
                continue
            if value == "assign":
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.aliases.extend(zip(left, right))
                continue
            cell = value
            name = take()[1]
            expect("(")
            pins = {}
            while peek()[1] != ")":
                expect(".")
                pin = take()[1]
                expect("(")
                bits = expression(module) if peek()[1] != ")" else []
                expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if peek()[1] == ",":
                    take()
            expect(")")
            expect(";")
            module.instances.append((cell, name, pins))
        modules[module.name] = module
    return modules


# ----------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------

class Flop:
    def __init__(self, name, reset_value, watched):
        self.name = name
        self.reset_value = reset_value
        self.watched = watched


def constant_nets(module):
    """Nets held high or low by tie cells or literals."""
    level = {"1'b1": 1, "1'b0": 0}
    for cell, name, pins in module.instances:
        if cell.startswith("sg13g2_tiehi"):
            level[pins.get("L_HI")] = 1
        elif cell.startswith("sg13g2_tielo"):
            level[pins.get("L_LO")] = 0
    return level


def trace_chains(module, partition_chains, first_chain, chain_count):
    """Each chain from its scan_in port to its scan_out port, in shift order."""
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module.aliases:
        parent[root(left)] = root(right)

    loads = {}
    for instance in module.instances:
        cell, name, pins = instance
        for pin, net in pins.items():
            loads.setdefault(root(net), []).append((instance, pin))

    level = constant_nets(module)
    flop_count = sum(1 for cell, name, pins in module.instances if SCAN_FLOP.match(cell))
    plain = [name for cell, name, pins in module.instances
             if re.match(r"sg13g2_(dfrbp|dfrbpq|dllr|dlhq|dlhr|sdfbbp)", cell)]
    if plain:
        fail(f"{module.name}: {len(plain)} registers outside the scan chains, for example {plain[0]}")

    def next_stops(net):
        """Scan flops, partition scan inputs and scan outputs behind a net."""
        stops = []
        queue = [(root(net), 0)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                stops.append(("out", int(match.group(1)), inverted))
            for (cell, name, pins), pin in loads.get(net, []):
                if pin == "A" and TRANSPARENT.match(cell):
                    queue.append((root(pins["X"]), inverted))
                elif pin == "A" and INVERTING.match(cell):
                    queue.append((root(pins["Y"]), inverted ^ 1))
                elif pin == "SCD" and SCAN_FLOP.match(cell):
                    stops.append(("flop", (cell, name, pins), inverted))
                elif cell == PARTITION and pin.startswith("scan_in["):
                    stops.append(("partition", (cell, name, pins), pin, inverted))
        return stops

    chains = []
    on_chain = set()
    for index in range(first_chain, first_chain + chain_count):
        members = []
        inverted = 0
        net = f"scan_in[{index}]"
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                found = ", ".join(str(stop[1]) if stop[0] != "flop" else stop[1][1] for stop in stops)
                fail(f"{module.name} chain {index}: {len(stops)} successors of net {net} ({found or 'none'})")
            stop = stops[0]
            inverted ^= stop[-1]
            if stop[0] == "out":
                if stop[1] != index:
                    fail(f"{module.name} chain {index} ends on scan_out[{stop[1]}]")
                break
            if stop[0] == "flop":
                cell, name, pins = stop[1]
                if name in on_chain:
                    fail(f"{module.name} chain {index} passes {name} twice")
                on_chain.add(name)
                reset_net = root(pins["RESET_B"])
                reset_value = None if level.get(reset_net) == 1 else 0
                members.append(Flop(name, reset_value, bool(RESET_FLOP.search(name))))
                net = pins["Q"]
                continue
            cell, name, pins = stop[1]
            bit = int(re.fullmatch(r"scan_in\[(\d+)\]", stop[2]).group(1))
            inner, inner_inverted = partition_chains[bit]
            members.extend(Flop(f"{name}.{flop.name}", flop.reset_value, flop.watched) for flop in inner)
            inverted ^= inner_inverted
            net = pins[f"scan_out[{bit}]"]
        chains.append((members, inverted))
    if len(on_chain) != flop_count:
        fail(f"{module.name}: {flop_count - len(on_chain)} of {flop_count} scan flops lie on no chain")
    return chains, flop_count


# ----------------------------------------------------------------------
# Patterns and expected responses
# ----------------------------------------------------------------------

def patterns(length, seed):
    """Shift-in streams of one bit a cycle, each as long as the longest chain."""
    generator = random.Random(seed)
    load = [
        ("toggle_0011", [(cycle >> 1) & 1 for cycle in range(length)]),
        ("ones",        [1] * length),
        ("zeros",       [0] * length),
        ("random_a",    [generator.getrandbits(1) for _ in range(length)]),
        ("toggle_01",   [cycle & 1 for cycle in range(length)]),
    ]
    unload = [
        ("random_b",    [generator.getrandbits(1) for _ in range(length)]),
        ("zeros_flush", [0] * length),
    ]
    return load, unload


def expected_stream(chains, load, unload, seed):
    """Per cycle the scan_in bits, the expected scan_out bits and their mask.

    A chain is modelled as a shift register: its output in a cycle is the
    last flop's value before the edge. The start is unknown, and the pin
    reset before the unload loads every flop's reset value."""
    generator = random.Random(seed + 1)
    count = len(chains)
    states = [[None] * len(members) for members, inverted in chains]
    rows = []

    def run(stream_set):
        for name, stream in stream_set:
            # Each chain takes the stream from its own offset, so that no two carry the same bits
            offsets = [generator.randrange(len(stream)) for _ in range(count)]
            for cycle in range(len(stream)):
                load_bits = expect_bits = mask_bits = 0
                for chain, (members, inverted) in enumerate(chains):
                    bit = stream[(cycle + offsets[chain]) % len(stream)]
                    state = states[chain]
                    out = state[-1]
                    if out is not None:
                        expect_bits |= (out ^ inverted) << chain
                        mask_bits |= 1 << chain
                    load_bits |= bit << chain
                    state.insert(0, bit)
                    state.pop()
                rows.append((load_bits, expect_bits, mask_bits))

    run(load)
    reset_cycle = len(rows)
    for chain, (members, inverted) in enumerate(chains):
        states[chain] = [flop.reset_value for flop in members]
    run(unload)
    return rows, reset_cycle


# ----------------------------------------------------------------------
# Models and build
# ----------------------------------------------------------------------

def cell_models(work, netlists):
    """Standard cells from Liberty functions, plus empty physical cells."""
    models = os.path.join(work, "cells.v")
    script = (f"read_liberty -ignore_miss_func -ignore_miss_dir {LIBERTY}; "
              f"opt -full -purge; opt_clean -purge; write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"))
    text = open(models).read()

    # An event on an inverted reset is a trigger of its own in Verilator,
    # one per flop; on the pin itself, flops of one reset net share it
    modules = re.split(r"(?=^module )", text, flags=re.M)
    for index, module in enumerate(modules):
        for inverted, pin_name in re.findall(r"assign (\w+) = ~(\w+);", module):
            module = re.sub(rf"posedge {inverted}([,)])", rf"negedge {pin_name}\1", module)
            module = re.sub(rf"if \({inverted}\)", f"if (!{pin_name})", module)
        modules[index] = module
    text = "".join(modules)
    with open(models, "w") as handle:
        handle.write(text)
    known = set(re.findall(r"^module (\S+?)\(", text, flags=re.M))
    known.add("sg13g2_slgcp_1")
    used = {}
    for module in netlists.values():
        for cell, name, pins in module.instances:
            used.setdefault(cell, set()).update(pin.split("[")[0] for pin in pins)
    stubs = []
    for cell, pins in sorted(used.items()):
        if cell in known or cell in netlists or cell.startswith("RM_IHPSG13"):
            continue
        if not PHYSICAL.match(cell):
            fail(f"no model for cell {cell}")
        ports = ", ".join(sorted(pins))
        declarations = "".join(f"  input {pin};\n" for pin in sorted(pins))
        stubs.append(f"module {cell}({ports});\n{declarations}endmodule\n")
    with open(models, "a") as handle:
        handle.write("".join(stubs))
    return models, len(stubs)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        fail(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


def write_netlist(odb, netlist, work):
    if not os.path.isfile(odb):
        fail(f"database {odb} does not exist")
    script = os.path.join(work, os.path.basename(netlist) + ".tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
        netlist + ".log")


def probe_path(name):
    parts = name.split(".", 1) if name.startswith("u_sensor") else [name]
    path = "dut"
    for part in parts:
        path += "." + (part if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} ")
    return path + ".Q"


def write_setup(work, chains, rows, reset_cycle, watched):
    count = len(chains)
    with open(os.path.join(work, "scan_vectors.hex"), "w") as handle:
        handle.write("// mask, expected scan_out and scan_in, one line a shift cycle\n")
        digits = (3 * count + 3) // 4
        for load_bits, expect_bits, mask_bits in rows:
            word = (mask_bits << (2 * count)) | (expect_bits << count) | load_bits
            handle.write(f"{word:0{digits}x}\n")
    lines = [
        f"localparam int CHAINS      = {count};",
        f"localparam int CYCLES      = {len(rows)};",
        f"localparam int RESET_CYCLE = {reset_cycle};",
        f"localparam int PROBES      = {len(watched)};",
        "wire [PROBES-1:0] probe;",
    ]
    for index, flop in enumerate(watched):
        lines.append(f"assign probe[{index}] = {probe_path(flop.name)};")
    with open(os.path.join(work, "scan_setup.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--level", required=True, choices=[PARTITION, "turbot_shp"])
    parser.add_argument("--odb", required=True, help="placed or routed database of the level")
    parser.add_argument("--partition-odb", help="database of the partition, for the top")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shift-test-mode", type=int, default=1, choices=[0, 1],
                        help="test_mode during shift; 0 shows what R8 guards against")
    arguments = parser.parse_args()
    start = time.time()

    global REPORT
    REPORT = arguments.report
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    work = os.path.abspath(os.path.join(arguments.work, arguments.level))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Netlists from the databases
    sources = [(arguments.level, arguments.odb)]
    if arguments.level != PARTITION:
        if not arguments.partition_odb:
            fail("the top needs --partition-odb")
        sources.append((PARTITION, arguments.partition_odb))
    netlists = {}
    files = []
    for level, odb in sources:
        netlist = os.path.join(work, f"{level}.v")
        write_netlist(os.path.abspath(odb), netlist, work)
        netlists.update(read_netlist(netlist))
        files.append(netlist)
    read_time = time.time() - start

    # Chains
    partition_chains = None
    summary = []
    if PARTITION in netlists:
        partition_chains, partition_flops = trace_chains(netlists[PARTITION], None, 0, 4)
        summary.append((PARTITION, partition_flops))
    if arguments.level == PARTITION:
        chains = partition_chains
    else:
        top_chains, top_flops = trace_chains(netlists["turbot_shp"], partition_chains, 0, 20)
        chains = top_chains
        summary.append(("turbot_shp", top_flops))
    longest = max(len(members) for members, inverted in chains)
    load, unload = patterns(longest, arguments.seed)
    rows, reset_cycle = expected_stream(chains, load, unload, arguments.seed)
    watched = [flop for members, inverted in chains for flop in members if flop.watched]
    write_setup(work, chains, rows, reset_cycle, watched)

    # Build
    models, stubs = cell_models(work, netlists)
    bench = os.path.join(ROOT, "tb", "scan")
    defines = ["-DFUNCTIONAL"] + (["-DSCAN_TOP"] if arguments.level != PARTITION else [])
    build = ["verilator", "--binary", "--timing", "-j", "1", "--top-module", "scan_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
             "-Wno-TIMESCALEMOD", "--x-initial", "unique",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--Mdir", os.path.join(work, "obj"), "-o", "scan_sim",
             f"-I{work}", *defines,
             models, os.path.join(bench, "sg13g2_slgcp_1.v"), *SRAM_MODELS, *files,
             os.path.join(bench, "scan_tb.sv")]
    build_start = time.time()
    run(build, os.path.join(work, "build.log"))
    build_time = time.time() - build_start

    # Run
    run_start = time.time()
    log = os.path.join(work, "run.log")
    command = [os.path.join(work, "obj", "scan_sim"), "+verilator+rand+reset+2",
               f"+verilator+seed+{arguments.seed}", f"+shift_test_mode={arguments.shift_test_mode}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    run_time = time.time() - run_start
    output = open(log).read()

    # Results
    mismatches = {int(chain): int(count) for chain, count in
                  re.findall(r"^CHAIN (\d+) mismatches (\d+)$", output, flags=re.M)}
    probes = {int(index): (int(rises), int(falls)) for index, rises, falls in
              re.findall(r"^PROBE (\d+) rises (\d+) falls (\d+)$", output, flags=re.M)}
    problems = []
    if result.returncode != 0 or "SCAN DONE" not in output:
        problems.append(f"simulation ended without its summary (exit {result.returncode})")
    if len(mismatches) != len(chains):
        problems.append(f"{len(mismatches)} of {len(chains)} chains reported")
    for chain, count in sorted(mismatches.items()):
        if count:
            problems.append(f"chain {chain}: {count} mismatching shift cycles")
    still = [flop.name for index, flop in enumerate(watched) if min(probes.get(index, (0, 0))) == 0]
    if still:
        problems.append(f"{len(still)} reset-control flops never toggled, for example {still[0]}")
    if not watched:
        problems.append("no watchdog or reset-control flop found on the chains")

    lines = [
        f"Scan shift simulation of {arguments.level}",
        "",
        f"Database        {os.path.relpath(os.path.abspath(arguments.odb), ROOT)}",
    ]
    if arguments.partition_odb:
        lines.append(f"Partition       {os.path.relpath(os.path.abspath(arguments.partition_odb), ROOT)}")
    lines += [
        f"test_mode       {arguments.shift_test_mode} in shift, 0 for the pin reset, 1 for the unload",
        f"Scan flops      " + ", ".join(f"{name} {count}" for name, count in summary),
        f"Shift cycles    {len(rows)} ({len(load)} patterns, pin reset, {len(unload)} patterns), "
        f"each pattern {longest} cycles",
        f"Patterns        " + " ".join(name for name, stream in load) + " | pin reset | "
        + " ".join(name for name, stream in unload),
        f"Time            netlist {read_time:.0f} s, build {build_time:.0f} s, run {run_time:.0f} s, "
        f"total {time.time() - start:.0f} s",
        "",
        f"{'Chain':<7}{'Length':>8}{'Inverted':>10}{'Mismatches':>12}",
    ]
    for chain, (members, inverted) in enumerate(chains):
        lines.append(f"{chain:<7}{len(members):>8}{inverted:>10}{mismatches.get(chain, -1):>12}")
    unreset = sum(1 for members, inverted in chains for flop in members if flop.reset_value is None)
    lines += ["", f"Flops without a reset, not compared after the pin reset: {unreset}",
              f"Physical cells without function, given empty models: {stubs}", "",
              f"Watchdog and reset-control flops on the chains: {len(watched)}",
              f"{'Chain':<7}{'Position':>9}{'Rises':>7}{'Falls':>7}  Flop"]
    for chain, (members, inverted) in enumerate(chains):
        for position, flop in enumerate(members):
            if flop.watched:
                rises, falls = probes.get(watched.index(flop), (0, 0))
                lines.append(f"{chain:<7}{position:>9}{rises:>7}{falls:>7}  {flop.name}")
    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    if errors:
        lines += ["", "First mismatches:"] + errors[:10]
    lines += [""] + [f"Problem: {problem}" for problem in problems]
    lines.append(f"SCAN SIM {'PASS' if not problems else 'FAIL'}")
    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(report)
    print(report, end="")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
