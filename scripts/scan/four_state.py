#!/usr/bin/env python3
# ============================================================================
# four_state.py
# Four-state reset simulation of the sampler top level
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_models

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
BENCH = os.path.join(ROOT, "tb", "scan", "four_state_tb.sv")
MEMORY_MODELS = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "fake*.sv")))
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "models", "asap7_cells.sv")
BLACK_BOXES = ("fps_lane", "fakeregfile_64x64", "ICGx1_ASAP7_75t_L")
REPORTED = ("unknown ", "checked ")


def design_files(replacements):
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
    for replacement in replacements:
        matches = [index for index, path in enumerate(files)
                   if os.path.basename(path) == os.path.basename(replacement)]
        if len(matches) != 1:
            raise RuntimeError(f"{replacement} replaces no design file")
        files[matches[0]] = os.path.abspath(replacement)
    return files


# The top RTL is mapped to generic gates with the lanes, the table memories
# and the clock gates as black boxes. A mux with an unknown select then
# gives an unknown output, where an RTL if statement takes the else branch.
def synthesize(files, out):
    netlist = os.path.join(out, "fps_top_generic.v")
    arguments = ["--top", "fps_top", "--ignore-assertions"]
    for name in BLACK_BOXES:
        arguments += ["--blackboxed-module", name]
    arguments += files + [CLOCK_GATE_MODEL] + MEMORY_MODELS
    script = f"read_slang {' '.join(arguments)}; synth -top fps_top -flatten; write_verilog -noattr {netlist}"
    log_path = os.path.join(out, "synth.log")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed, see {log_path}")

    # read_slang leaves the lane's parameters on the black-box instances,
    # which Icarus rejects, so they are removed.
    with open(netlist) as handle:
        text = handle.read()
    text = re.sub(r"fps_lane\s*#\(.*?\)\s*(u_lane\d)", r"fps_lane \1", text, flags=re.S)
    with open(netlist, "w") as handle:
        handle.write(text)
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of fps_top is unknown after reset.")
    modes = parser.add_mutually_exclusive_group()
    modes.add_argument("--netlist", nargs="+", metavar="FILE",
                       help="gate-level netlists of fps_top and fps_lane instead of the RTL")
    modes.add_argument("--generic", metavar="LANE_NETLIST",
                       help="map the top RTL to generic gates and use this gate-level lane")
    parser.add_argument("--replace", nargs="+", default=[], metavar="FILE",
                        help="use FILE for the RTL file of the same name")
    parser.add_argument("--out", help="build folder (default: build/scan_check/four_state_LEVEL)")
    args = parser.parse_args()
    level = "gate" if args.netlist else "generic" if args.generic else "rtl"
    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "scan_check", f"four_state_{level}"))
    os.makedirs(out, exist_ok=True)
    start = time.time()

    if args.netlist:
        sources = [os.path.abspath(path) for path in args.netlist]
    elif args.generic:
        sources = [synthesize(design_files(args.replace), out), os.path.abspath(args.generic)]
    else:
        sources = design_files(args.replace) + [CLOCK_GATE_MODEL]
    if level != "rtl":
        sources += cell_models.generate(os.path.join(out, "cells"))
    sources += MEMORY_MODELS + [BENCH]

    image = os.path.join(out, "four_state.vvp")
    steps = (
        ("build", ["iverilog", "-g2012", "-o", image, "-s", "four_state_tb"] + sources),
        ("sim", ["vvp", "-n", image]),
    )
    for name, command in steps:
        log_path = os.path.join(out, f"{name}.log")
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
        if result.returncode != 0:
            raise RuntimeError(f"{command[0]} failed, see {log_path}")

    with open(os.path.join(out, "sim.log")) as handle:
        lines = [line.rstrip() for line in handle]
    for line in lines:
        if line.startswith(REPORTED):
            print(line)
    passed = "FOUR STATE PASS" in lines and "FOUR STATE FAIL" not in lines
    print(f"{level}, {time.time() - start:.0f} s")
    print("FOUR STATE PASS" if passed else "FOUR STATE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError) as error:
        print(error)
        print("FOUR STATE FAIL")
        sys.exit(1)
