#!/usr/bin/env python3
# ============================================================================
# scan_flush.py
# Scan chain trace and flush of a gate-level netlist
# ============================================================================

import argparse
import glob
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_models
import netlist

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
BENCH = os.path.join(ROOT, "tb", "scan", "scan_flush_tb.sv")
DUMP = os.path.join(ROOT, "scripts", "scan", "dump_netlist.tcl")
MEMORY_MODELS = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "fake*.sv")))
MARGIN = 64
THREADS = 4


# ============================================================================
# Pattern
# ============================================================================

# 0011 repeated, shifted by the chain number, with one bit flipped at
# gaps that grow by one each time. The growing gaps let the response match
# at one shift only, and the offsets keep two chains apart.
def pattern_bit(chain, cycle):
    bit = ((cycle + chain) >> 1) & 1
    offset = cycle - 3 * chain
    if offset >= 0:
        step = 0
        while step * (step + 1) // 2 < offset:
            step += 1
        if step * (step + 1) // 2 == offset:
            bit ^= 1
    return bit


def measure(stimulus, response, cycles):
    for length in range(cycles - MARGIN):
        for parity in (0, 1):
            if all(response[cycle] == str(stimulus[cycle - length] ^ parity)
                   for cycle in range(length, cycles)):
                return length, parity
    return None


# ============================================================================
# Simulation
# ============================================================================

def write_wrapper(path, module, chains):
    lines = [
        "module scan_dut (",
        "  input  logic clk,",
        "  input  logic rst_n,",
        "  input  logic scan_en,",
        "  input  logic test_mode,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} u_top (",
    ]
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        if port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            value = port
        elif port == "clk" or port.endswith("_clk"):
            value = "clk"
        elif port == "rst_n" or port.endswith("_rst_n"):
            value = "rst_n"
        elif module.directions.get(port) == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-20:]
        sys.stdout.write("".join(tail))
        raise RuntimeError(f"{command[0]} failed, see {log_path}")


def simulate(args, sources, chains, cycles, pattern_path, response_path):
    parameters = {"CHAINS": chains, "CYCLES": cycles}
    plusargs = [f"+pattern={pattern_path}", f"+response={response_path}"]
    if args.simulator == "verilator":
        objects = os.path.join(args.out, "obj")
        # An unoptimized C++ build halves the build time of a flat netlist
        # and costs little, since the shift itself takes well under a second.
        command = ["verilator", "--binary", "--timing", "-j", str(THREADS),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "--top-module", "scan_flush_tb", "-Mdir", objects]
        command += [f"-G{name}={value}" for name, value in parameters.items()]
        run(command + sources, os.path.join(args.out, "build.log"))
        run([os.path.join(objects, "Vscan_flush_tb")] + plusargs, os.path.join(args.out, "sim.log"))
    else:
        image = os.path.join(args.out, "scan_flush.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb"]
        command += [f"-Pscan_flush_tb.{name}={value}" for name, value in parameters.items()]
        run(command + sources, os.path.join(args.out, "build.log"))
        run(["vvp", "-n", image] + plusargs, os.path.join(args.out, "sim.log"))


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace and flush every scan chain of a netlist.")
    parser.add_argument("netlists", nargs="+",
                        help="gate-level Verilog of the top and its submodules, or a lane database (.odb)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="*", default=MEMORY_MODELS,
                        help="extra simulation models (default: the memory models in tb/models)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--out", help="build folder (default: build/scan_check/flush_TOP)")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out or os.path.join(ROOT, "build", "scan_check", f"flush_{args.top}"))
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    for index, path in enumerate(args.netlists):
        if path.endswith(".odb"):
            dumped = os.path.join(args.out, os.path.basename(path)[:-4] + ".v")
            environment = dict(os.environ, SCAN_ODB=os.path.abspath(path), SCAN_NETLIST=dumped)
            with open(os.path.join(args.out, "dump.log"), "w") as log:
                subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(THREADS), DUMP],
                               stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, env=environment, check=True)
            args.netlists[index] = dumped

    modules = netlist.read_netlists(args.netlists)
    if args.top not in modules:
        print(f"top module {args.top} not found")
        print("SCAN FLUSH FAIL")
        return 1
    top = modules[args.top]
    chains = len(top.bits("scan_in")) if "scan_in" in top.directions else 0
    if chains == 0 or "scan_out" not in top.directions or len(top.bits("scan_out")) != chains:
        print(f"{args.top} has no matching scan_in and scan_out ports")
        print("SCAN FLUSH FAIL")
        return 1

    # Trace
    tracer = netlist.Tracer(modules)
    traced = []
    owners = {}
    for chain in range(chains):
        result = tracer.trace(args.top, f"scan_in[{chain}]")
        expected_end = f"scan_out[{chain}]"
        if result.error is None and result.end != expected_end:
            result.error = f"ends at {result.end}"
        for flop in result.flops:
            owners.setdefault(flop, []).append(chain)
        traced.append(result)

    total = tracer.scan_flops(args.top)
    shared = sum(1 for chains_of in owners.values() if len(chains_of) > 1)
    print(f"{args.top}: {chains} chains, {total} scan flops, {len(owners)} on chains, {shared} on two chains")

    # Flush
    longest = max([len(result.flops) for result in traced] + [-(-total // chains)])
    cycles = 2 * longest + MARGIN
    stimulus = [[pattern_bit(chain, cycle) for cycle in range(cycles)] for chain in range(chains)]
    pattern_path = os.path.join(args.out, "pattern.txt")
    response_path = os.path.join(args.out, "response.txt")
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    if os.path.exists(response_path):
        os.remove(response_path)

    wrapper_path = os.path.join(args.out, "scan_dut.sv")
    write_wrapper(wrapper_path, top, chains)
    models = cell_models.generate(os.path.join(args.out, "cells"))
    sources = [BENCH, wrapper_path] + [os.path.abspath(path) for path in args.netlists] + models + list(args.models)
    simulate(args, sources, chains, cycles, pattern_path, response_path)

    with open(response_path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        print(f"response has {len(lines)} of {cycles} cycles")
        print("SCAN FLUSH FAIL")
        return 1
    responses = [[line[chains - 1 - chain] for line in lines] for chain in range(chains)]

    # Report
    failures = 0
    print(f"{'chain':>5}  {'flops':>6}  {'buffers':>7}  {'inverts':>7}  {'measured':>8}  result")
    for chain, result in enumerate(traced):
        length = len(result.flops)
        found = measure(stimulus[chain], responses[chain], cycles)
        measured = "none" if found is None else f"{found[0]}{' inv' if found[1] else ''}"
        mismatches = sum(1 for cycle in range(length, cycles)
                         if responses[chain][cycle] != str(stimulus[chain][cycle - length] ^ result.parity))
        if result.error is not None:
            verdict = f"FAIL, {result.error}"
        elif mismatches:
            verdict = f"FAIL, {mismatches} of {cycles - length} cycles differ"
        else:
            verdict = "pass"
        failures += verdict != "pass"
        inverts = "yes" if result.parity else "no"
        print(f"{chain:>5}  {length:>6}  {result.buffers:>7}  {inverts:>7}  {measured:>8}  {verdict}")

    if len(owners) != total:
        print(f"{total - len(owners)} scan flops are on no chain")
        failures += 1
    if shared:
        print(f"{shared} scan flops are on two chains")
        failures += 1
    print(f"{cycles} shift cycles, {args.simulator}, {time.time() - start:.0f} s")
    print("SCAN FLUSH PASS" if failures == 0 else "SCAN FLUSH FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, subprocess.CalledProcessError) as error:
        print(error)
        print("SCAN FLUSH FAIL")
        sys.exit(1)
