#!/usr/bin/env python3
# ============================================================================
# macro_power.py
# Memory accesses in the power window, and macro power
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# Cell models of the clock gates, then the access monitors
EXTRA_FILES = ["tb/models/asap7_cells.sv", "tb/power/fps_access_monitor.sv", "tb/power/fps_access_binds.sv"]
PERIOD_NS = 0.943

# Stated power of each master at one access a cycle, in mW, and its level
MASTERS = {
    "fakeram_256x128":    (2.8, "fps_lane"),
    "fakeregfile_128x64": (1.9, "fps_lane"),
    "fakeregfile_64x64":  (1.2, "fps_top"),
}
INSTANCES = {"fakeram_256x128": 8, "fakeregfile_128x64": 16, "fakeregfile_64x64": 4}


# ============================================================================
# Bench with monitors
# ============================================================================

def build(folder, threads):
    design = json.loads((ROOT / "design.json").read_text())
    files = design["files"] + design["bench"]["files"] + EXTRA_FILES
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads),
               "--top-module", design["bench"]["top"], "-Mdir", str(folder / "obj"), *files]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"bench build failed, see {folder / 'build.log'}")
    return folder / "obj" / f"V{design['bench']['top']}"


def run(program, folder, name, extra):
    command = [str(program), "+test=workload", *extra, f"+period_ns={PERIOD_NS}"]
    output = subprocess.run(command, cwd=ROOT, capture_output=True, text=True).stdout
    (folder / f"{name}.log").write_text(output)
    lines = output.splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        sys.exit(f"workload run did not pass, see {folder / f'{name}.log'}")
    return output


def figures(output):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", output, re.M)}


def accesses(output):
    """{instance: (master, cycles, reads, writes)} from the monitors' final lines."""
    found = {}
    pattern = r"^ACCESS (\S+)\.u_access_monitor (\S+) cycles (\d+) reads (\d+) writes (\d+)$"
    for instance, master, cycles, reads, writes in re.findall(pattern, output, re.M):
        found[instance.removeprefix("fps_tb.dut.")] = (master, int(cycles), int(reads), int(writes))
    return found


# ============================================================================
# Macro power
# ============================================================================

def macro_power(found):
    """{master: (worst instance, reads a cycle, writes a cycle, accesses a cycle, mW)}."""
    result = {}
    for master, (stated, _) in MASTERS.items():
        rows = [(instance, reads / cycles, writes / cycles)
                for instance, (name, cycles, reads, writes) in sorted(found.items()) if name == master]
        instance, reads, writes = max(rows, key=lambda row: row[1] + row[2])
        rate = reads + writes
        result[master] = (instance, reads, writes, rate, stated * max(1.0, rate))
    return result


def check(found, cycles_expected):
    errors = []
    for master, count in INSTANCES.items():
        seen = sum(1 for name, *_ in found.values() if name == master)
        if seen != count:
            errors.append(f"{master}: {seen} instances monitored, expected {count}")
    for instance, (_, cycles, _, _) in found.items():
        if abs(cycles - cycles_expected) > 1:
            errors.append(f"{instance}: {cycles} cycles in the window, expected {cycles_expected}")

    # Every lane streams a point every cycle of the window
    for instance, (master, cycles, reads, _) in sorted(found.items()):
        if master == "fakeram_256x128" and reads != cycles:
            errors.append(f"{instance}: {reads} reads in {cycles} cycles, so its lane does not stream "
                          f"every cycle of the window")
    return errors


def report(found, window, power):
    from_ns, to_ns = window
    print(f"window {from_ns:.3f} to {to_ns:.3f} ns, {round((to_ns - from_ns) / PERIOD_NS)} cycles of {PERIOD_NS} ns")
    print()
    print(f"{'instance':52} {'master':20} {'reads':>6} {'writes':>6} {'per cycle':>9}")
    for instance, (master, cycles, reads, writes) in sorted(found.items()):
        print(f"{instance:52} {master:20} {reads:6d} {writes:6d} {(reads + writes) / cycles:9.3f}")
    print()
    print(f"{'master':20} {'worst instance':52} {'reads':>6} {'writes':>6} {'total':>6}  mW")
    for master, (instance, reads, writes, rate, milliwatts) in power.items():
        stated = MASTERS[master][0]
        print(f"{master:20} {instance:52} {reads:6.3f} {writes:6.3f} {rate:6.3f}  "
              f"{stated} x max(1, {rate:.3f}) = {milliwatts:.3f}")
    for level in ("fps_lane", "fps_top"):
        print()
        print(f"# signoff/{level}.toml")
        print("[power]")
        for master, (_, _, _, _, milliwatts) in power.items():
            if MASTERS[master][1] == level:
                print(f"macro_mw.{master} = {milliwatts:.3f}")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Count the reads and writes of every memory in the workload run's power window, "
                    "and give each master's power for [power] macro_mw.")
    parser.add_argument("--out", default="build/power/macro", help="build and log folder")
    parser.add_argument("--window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"),
                        help="count in this window instead of the bench's power window")
    parser.add_argument("--no-build", action="store_true", help="reuse the bench built before")
    parser.add_argument("-j", "--threads", type=int, default=4)
    args = parser.parse_args()

    folder = (ROOT / args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    program = folder / "obj" / "Vfps_tb" if args.no_build else build(folder, args.threads)

    if args.window:
        window = tuple(args.window)
    else:
        found = figures(run(program, folder, "figures", []))
        if "scan_window_from_ns" not in found or "scan_window_to_ns" not in found:
            sys.exit("the workload run printed no power window")
        window = (found["scan_window_from_ns"], found["scan_window_to_ns"])
    if window[1] - window[0] < PERIOD_NS:
        sys.exit(f"the window {window[0]:g} to {window[1]:g} ns holds no whole cycle")

    output = run(program, folder, "window", [f"+access_from_ns={window[0]}", f"+access_to_ns={window[1]}"])
    found = accesses(output)
    errors = check(found, round((window[1] - window[0]) / PERIOD_NS))
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        print("POWER WINDOW FAIL")
        return 1
    report(found, window, macro_power(found))
    print()
    print("POWER WINDOW PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
