#!/usr/bin/env python3
# Scan shift simulation of the gate-level netlists

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import threading
import time

import scan_chains

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
# The tile's final netlist is its ECO stage's; the top's, its
# threshold-voltage stage's, which follows its ECO stage
RESULTS = "build/%s/results/asap7/%s/%s/6_final.v"
CHAINS = 16
EXTRA = 64
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_LIBRARIES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
SIM_MODELS = ("ICGx1_ASAP7_75t_L", "ICGx2_ASAP7_75t_L", "ICGx3_ASAP7_75t_L", "ICGx4_ASAP7_75t_L",
              "ICGx5_ASAP7_75t_L", "fakeram7_64x256")
BUILD_LIMIT = 1500
RUN_LIMIT = 2400


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlists.")
    parser.add_argument("--level", choices=("tile", "top", "all"), default="all")
    parser.add_argument("--tile-netlist", default=os.path.join(ROOT, RESULTS % ("tile", "cbr_tile", "eco2")))
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, RESULTS % ("top", "cbr_top", "vt")))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan_sim"))
    parser.add_argument("--tile-simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--top-simulator", choices=("icarus", "verilator"), default="verilator")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="fault", choices=("swap", "enable", "gate"),
                        help="break a copy of a netlist and pass only if the check then fails: swap two SI "
                             "links of the tile, tie one SE of the tile low, or hold the scan_en input of "
                             "the top's scan_out[0] gate high")
    return parser.parse_args()


def require_tools(names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise CheckError("tools not found: " + ", ".join(missing))


def require_file(path):
    if not os.path.isfile(path):
        raise CheckError("file not found: " + path)


# Cell models

def liberty_files(cell_names):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    flavors = set()
    for name in cell_names:
        match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", name)
        if match:
            flavors.add(VT_LIBRARIES[match.group(1)])
    paths = []
    for flavor in sorted(flavors):
        for family in FAMILIES:
            found = glob.glob(os.path.join(directory, "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (family, flavor)))
            if len(found) != 1:
                raise CheckError("expected one %s %s Liberty file in %s, found %d"
                                 % (family, flavor, directory, len(found)))
            paths.append(found[0])
    return paths


def build_models(paths, build):
    """Write functional models of the Liberty cells and return the module names."""
    models = os.path.join(build, "cells.v")
    commands = " ".join("read_liberty -ignore_miss_func %s;" % path for path in paths)
    commands += " opt_clean -purge; write_verilog -noattr %s" % models
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(build, "cells.log"), "-p", commands],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise CheckError("yosys could not build the cell models:\n" + result.stdout[-2000:])
    with open(models) as handle:
        names = set(re.findall(r"^module\s+([^\s(]+)", handle.read(), re.M))
    return models, names


def physical_stubs(modules, cells, model_names, build):
    """Empty modules for the cells that only fill rows, and a check that every other cell has a model."""
    provided = set(model_names) | set(SIM_MODELS) | set(modules)
    stubs = set()
    missing = set()
    for module in modules.values():
        for instance in module.instances.values():
            if instance.cell in provided:
                continue
            if PHYSICAL.match(instance.cell) and instance.cell not in cells and not any(instance.pins.values()):
                stubs.add(instance.cell)
            else:
                missing.add(instance.cell)
    if missing:
        raise CheckError("no simulation model for " + ", ".join(sorted(missing)))
    path = os.path.join(build, "physical.v")
    with open(path, "w") as handle:
        for name in sorted(stubs):
            handle.write("module %s;\nendmodule\n\n" % name)
    return path


# Chains

def describe(chain, tile_length=None):
    parts = []
    if tile_length is None:
        parts.append("%d flops" % chain.length)
    else:
        parts.append("%d top flops" % len(chain.flops))
        parts.append("lockup %s" % ", ".join(chain.latches))
        parts.append("%s (%d flops)" % (", ".join(chain.tiles), tile_length))
        parts.append("%d flops in all" % chain.length)
    parts.append("%d buffers" % chain.buffers)
    parts.append("%d inverters" % chain.inverters)
    if chain.gates:
        parts.append("through %s" % ", ".join(chain.gates))
    parts.append("polarity %s" % ("inverting" if chain.polarity else "non-inverting"))
    return "%s -> %s: %s" % (chain.scan_in, chain.scan_out, ", ".join(parts))


def trace_tile(tile, cells, modules):
    chain = scan_chains.trace(tile, "scan_out", cells, modules, {})
    if chain.scan_in != "scan_in":
        raise CheckError("tile chain starts at %s, not scan_in" % chain.scan_in)
    if chain.latches or chain.tiles:
        raise CheckError("tile chain passes through %s" % ", ".join(chain.latches + chain.tiles))
    flops = scan_chains.scan_flops(tile, cells)
    off_chain = set(flops) - set(chain.flops)
    if off_chain:
        raise CheckError("%d of %d tile flops are not on the chain, for example %s"
                         % (len(off_chain), len(flops), sorted(off_chain)[0]))
    log("  tile chain " + describe(chain))
    return chain


def trace_top(top, cells, modules, tile_chain):
    chains = []
    on_chain = {}
    for index in range(CHAINS):
        chain = scan_chains.trace(top, "scan_out[%d]" % index, cells, modules, {"cbr_tile": tile_chain})
        if chain.scan_in != "scan_in[%d]" % index:
            raise CheckError("chain %d starts at %s, not scan_in[%d]" % (index, chain.scan_in, index))
        if chain.tiles != ["u_tile_%d" % index]:
            raise CheckError("chain %d passes through tiles %s, not u_tile_%d"
                             % (index, ", ".join(chain.tiles) or "none", index))
        if len(chain.latches) != 1 or chain.order[-2:] != ["latch", "tile"]:
            raise CheckError("chain %d does not reach its tile through exactly one lockup latch" % index)
        for flop in chain.flops:
            if flop in on_chain:
                raise CheckError("flop %s is on chains %d and %d" % (flop, on_chain[flop], index))
            on_chain[flop] = index
        log("  chain %d %s" % (index, describe(chain, tile_chain.length)))
        chains.append(chain)
    flops = scan_chains.scan_flops(top, cells)
    off_chain = set(flops) - set(on_chain)
    if off_chain:
        raise CheckError("%d of %d top flops are on no chain, for example %s"
                         % (len(off_chain), len(flops), sorted(off_chain)[0]))
    return chains


# Broken netlist for the failure demonstration

def instance_text(text, instance):
    spelled = instance.name + " " if instance.name.startswith("\\") else instance.name
    start = text.find(" %s %s " % (instance.cell, spelled))
    if start < 0:
        raise CheckError("cannot find instance %s in the netlist text" % instance.name)
    return start, text.index(");", start) + 2


def break_netlist(source, fault, module, chain, cells, build):
    with open(source) as handle:
        text = handle.read()
    if fault == "swap":
        first = module.instances[chain.flops[len(chain.flops) // 3]]
        second = module.instances[chain.flops[2 * len(chain.flops) // 3]]
        spans = sorted([instance_text(text, first), instance_text(text, second)])
        pieces = [text[span[0]:span[1]] for span in spans]
        links = [re.search(r"\.SI\(([^()]*)\)", piece).group(1) for piece in pieces]
        pieces = [pieces[0].replace(".SI(%s)" % links[0], ".SI(%s)" % links[1]),
                  pieces[1].replace(".SI(%s)" % links[1], ".SI(%s)" % links[0])]
        text = (text[:spans[0][0]] + pieces[0] + text[spans[0][1]:spans[1][0]] + pieces[1]
                + text[spans[1][1]:])
        log("broken copy: SI links of %s and %s swapped" % (first.name, second.name))
    elif fault == "enable":
        victim = module.instances[chain.flops[len(chain.flops) // 2]]
        start, end = instance_text(text, victim)
        piece = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", text[start:end])
        text = text[:start] + piece + text[end:]
        log("broken copy: SE of %s tied low" % victim.name)
    else:
        if not chain.gates:
            raise CheckError("chain %s has no gate to break" % chain.scan_out)
        gate = module.instances[chain.gates[-1]]
        start, end = instance_text(text, gate)
        piece = text[start:end]
        for pin in cells[gate.cell].inputs():
            value = scan_chains.shift_value(module, scan_chains.pin_net(module, gate, pin), cells)
            if value is not None:
                piece = re.sub(r"\.%s\([^()]*\)" % pin, ".%s(1'b%d)" % (pin, value), piece)
        text = text[:start] + piece + text[end:]
        log("broken copy: %s held at its shift value" % gate.name)
    path = os.path.join(build, "%s_broken_%s.v" % (module.name, fault))
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Simulation

def run_logged(command, log_path, limit, echo):
    """Run a command with a time limit, keep its output in a log and return the lines."""
    lines = []
    started = time.time()
    with open(log_path, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(limit, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if echo:
                    log("    " + line.rstrip("\n"))
            process.wait()
        finally:
            watchdog.cancel()
    if time.time() - started >= limit:
        raise CheckError("%s ran over its limit of %d s, see %s" % (command[0], limit, log_path))
    if process.returncode != 0:
        tail = "\n".join(lines[-15:])
        raise CheckError("%s exited with %d, see %s\n%s" % (command[0], process.returncode, log_path, tail))
    return lines, time.time() - started


def build_simulation(simulator, top_module, sources, work, jobs):
    os.makedirs(work, exist_ok=True)
    build_log = os.path.join(work, "build.log")
    if simulator == "icarus":
        binary = os.path.join(work, "bench.vvp")
        command = ["iverilog", "-g2012", "-s", top_module, "-o", binary] + sources
    else:
        binary = os.path.join(work, "obj", "bench")
        # DFG optimization and C++ optimization cost more build time than they save in a run of seconds
        command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-fno-dfg",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-assign", "unique", "--x-initial", "unique", "--top-module", top_module,
                   "--Mdir", os.path.join(work, "obj"), "-o", "bench",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
    log("  building with %s" % simulator)
    _, seconds = run_logged(command, build_log, BUILD_LIMIT, False)
    log("  built in %.0f s" % seconds)
    return binary


def run_simulation(simulator, binary, plusargs, work, seed):
    if simulator == "icarus":
        command = ["vvp", "-n", binary] + plusargs
    else:
        # Start every flop at a random value, as X stays out of a two-state model
        command = [binary] + plusargs + ["+verilator+rand+reset+2", "+verilator+seed+%d" % seed]
    lines, seconds = run_logged(command, os.path.join(work, "run.log"), RUN_LIMIT, True)
    log("  simulated in %.0f s" % seconds)
    return lines


RESULT = re.compile(r"^chain (\d+) length (\d+) polarity (\d+) compared (\d+) mismatches (\d+) unknown (\d+)$")
KNOWN = re.compile(r"^(shifting \d+ cycles.*|seed \d+, longest chain \d+|scan_en 0 for \d+ cycles|cycle \d+ of \d+.*|ERROR .*|PASS|FAIL"
                   r"|gated scan_out errors \d+|- .*|.*: \$finish called at .*)$")


def check_results(lines, chains):
    """Hold the bench output to the traced chains; every line must be understood."""
    problems = []
    seen = {}
    verdicts = []
    for line in lines:
        match = RESULT.match(line)
        if match:
            seen[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line in ("PASS", "FAIL"):
            verdicts.append(line)
        elif line.startswith("gated scan_out errors") and line.split()[-1] != "0":
            problems.append(line)
        elif line.startswith("ERROR"):
            problems.append(line)
        elif not KNOWN.match(line):
            problems.append("unexpected output: " + line)
    for index, chain in enumerate(chains):
        if index not in seen:
            problems.append("no result for chain %d" % index)
            continue
        length, polarity, compared, mismatches, unknown = seen[index]
        if (length, polarity) != (chain.length, chain.polarity):
            problems.append("chain %d ran with length %d polarity %d, traced %d %d"
                            % (index, length, polarity, chain.length, chain.polarity))
        if compared <= EXTRA or mismatches or unknown:
            problems.append("chain %d: %d compared, %d mismatches, %d unknown"
                            % (index, compared, mismatches, unknown))
    if verdicts != ["PASS"]:
        problems.append("bench verdict %s" % (" ".join(verdicts) or "missing"))
    return problems


# Levels

def check_tile(args, netlist, models, physical, tile_chain):
    work = os.path.join(args.build, "tile")
    sources = [os.path.join(HERE, "scan_tile_tb.sv"), netlist, models, physical,
               os.path.join(ROOT, "sim", "ICGx1_ASAP7_75t_L.v"), os.path.join(ROOT, "sim", "ICGx2_5_ASAP7_75t_L.v")]
    binary = build_simulation(args.tile_simulator, "scan_tile_tb", sources, work, args.jobs)
    plusargs = ["+length=%d" % tile_chain.length, "+polarity=%d" % tile_chain.polarity,
                "+seed=%d" % args.seed, "+extra=%d" % EXTRA]
    lines = run_simulation(args.tile_simulator, binary, plusargs, work, args.seed)
    return check_results(lines, [tile_chain])


def check_top(args, top_netlist, models, physical, chains):
    work = os.path.join(args.build, "top")
    os.makedirs(work, exist_ok=True)
    chains_file = os.path.join(work, "chains.txt")
    with open(chains_file, "w") as handle:
        for chain in chains:
            handle.write("%d %d\n" % (chain.length, chain.polarity))
    sources = [os.path.join(HERE, "scan_top_tb.sv"), top_netlist, args.tile_netlist, models, physical,
               os.path.join(ROOT, "sim", "ICGx1_ASAP7_75t_L.v"), os.path.join(ROOT, "sim", "ICGx2_5_ASAP7_75t_L.v"),
               os.path.join(ROOT, "sim", "fakeram7_64x256.v")]
    binary = build_simulation(args.top_simulator, "scan_top_tb", sources, work, args.jobs)
    plusargs = ["+chains=%s" % chains_file, "+seed=%d" % args.seed, "+extra=%d" % EXTRA]
    lines = run_simulation(args.top_simulator, binary, plusargs, work, args.seed)
    return check_results(lines, chains)


def run(args):
    """Return the list of failures."""
    os.makedirs(args.build, exist_ok=True)
    if args.fault:
        levels = ["top"] if args.fault == "gate" else ["tile"]
    else:
        levels = {"tile": ["tile"], "top": ["top"], "all": ["tile", "top"]}[args.level]
    simulators = {args.tile_simulator} if "tile" in levels else set()
    if "top" in levels:
        simulators.add(args.top_simulator)
    tools = ["yosys"] + (["iverilog", "vvp"] if "icarus" in simulators else []) + \
            (["verilator"] if "verilator" in simulators else [])
    require_tools(tools)
    require_file(args.tile_netlist)
    if "top" in levels:
        require_file(args.top_netlist)
    # The clock gates of drive 2 to 5 share one model file
    for name in ("ICGx1_ASAP7_75t_L", "ICGx2_5_ASAP7_75t_L", "fakeram7_64x256"):
        require_file(os.path.join(ROOT, "sim", name + ".v"))

    # Read the netlists and the cells they use
    log("== reading netlists")
    modules = {}
    scan_chains.read_netlist(args.tile_netlist, modules)
    if "top" in levels:
        scan_chains.read_netlist(args.top_netlist, modules)
    for name in ["cbr_tile"] + (["cbr_top"] if "top" in levels else []):
        if name not in modules:
            raise CheckError("module %s not found in the netlists" % name)
    used = {instance.cell for module in modules.values() for instance in module.instances.values()}
    paths = liberty_files(used)
    cells = scan_chains.read_liberty(paths, {})
    models, model_names = build_models(paths, args.build)
    physical = physical_stubs(modules, cells, model_names, args.build)
    for module in modules.values():
        scan_chains.connect(module, cells, modules)

    # Trace the chains
    log("== tracing chains")
    tile_chain = trace_tile(modules["cbr_tile"], cells, modules)
    tile_netlist = args.tile_netlist
    if args.fault in ("swap", "enable"):
        tile_netlist = break_netlist(tile_netlist, args.fault, modules["cbr_tile"], tile_chain, cells, args.build)
        broken = {}
        scan_chains.read_netlist(tile_netlist, broken)
        scan_chains.connect(broken["cbr_tile"], cells, broken)
        tile_chain = trace_tile(broken["cbr_tile"], cells, broken)
    top_netlist = args.top_netlist
    top_chains = None
    if "top" in levels:
        top_chains = trace_top(modules["cbr_top"], cells, modules, tile_chain)
    if args.fault == "gate":
        top_netlist = break_netlist(top_netlist, args.fault, modules["cbr_top"], top_chains[0], cells, args.build)
        broken = {"cbr_tile": modules["cbr_tile"]}
        scan_chains.read_netlist(top_netlist, broken)
        scan_chains.connect(broken["cbr_top"], cells, broken)
        top_chains = trace_top(broken["cbr_top"], cells, broken, tile_chain)

    # Shift through each level
    failures = []
    if "tile" in levels:
        log("== tile: %s" % tile_netlist)
        problems = check_tile(args, tile_netlist, models, physical, tile_chain)
        report("tile chain", problems, failures)
    if "top" in levels:
        log("== top: %s" % top_netlist)
        problems = check_top(args, top_netlist, models, physical, top_chains)
        report("top chains", problems, failures)
    return failures


def report(name, problems, failures):
    for problem in problems:
        log("  " + problem)
    if problems:
        failures.append(name)
        log("FAIL  " + name)
    else:
        log("PASS  " + name)


def main():
    args = parse_arguments()
    try:
        failures = run(args)
    except (CheckError, scan_chains.TraceError, OSError) as error:
        log("ERROR " + str(error))
        failures = ["scan check"]
        log("FAIL  scan check")
    if args.fault:
        if failures:
            log("expected failure seen on the broken netlist")
            return 0
        log("FAIL  the broken netlist passed")
        return 1
    log("%s" % ("all chains pass" if not failures else "%d failed: %s" % (len(failures), ", ".join(failures))))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
