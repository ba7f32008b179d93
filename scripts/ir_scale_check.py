#!/usr/bin/env python3
# ============================================================================
# ir_scale_check.py
# Scaled static drop against a solve at scaled power
# ============================================================================
#
# The static solve treats every instance as a fixed current source (its power over the nominal
# supply) into a linear resistive grid, so G v = i and every drop scales exactly with the
# currents. This script solves one rail of a sign-off run again with every instance power
# scaled and compares each node's drop with the run's own drop times the scale.
#
# The voltage files give 1 uV steps, so rounding alone can part the two by 0.5 uV plus 1.25 x
# 0.5 uV. The solver factorizes G directly (sparse LU), which adds nothing near that, so the
# default tolerance is 2 uV.

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
INPUTS = {"volts", "watts", "ohms", "sources", "odb", "net"}
IGNORED = {"tcl", "here", "stem"}

SOLVE_TCL = """read_db {{{odb}}}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet {{{net}}}]
if {{$net eq "NULL" || $net eq ""}} {{ puts "SCALE-ERROR no net {net}"; exit 1 }}

# Layer resistances
foreach {{layer ohms}} {{{ohms}}} {{
  set found [$tech findLayer $layer]
  if {{$found eq "NULL" || $found eq ""}} {{ puts "SCALE-ERROR no layer $layer"; exit 1 }}
  $found setResistance $ohms
}}

# Supplies
foreach supply [$block getNets] {{
  switch [$supply getSigType] {{
    POWER  {{ set_pdnsim_net_voltage -net [$supply getName] -voltage {volts} }}
    GROUND {{ set_pdnsim_net_voltage -net [$supply getName] -voltage 0 }}
  }}
}}

# Instance powers
set powers [dict create]
set stream [open {{{powers}}}]
while {{[gets $stream line] >= 0}} {{
  lassign [split $line "\\t"] name watts
  dict set powers $name $watts
}}
close $stream
set powered 0
foreach inst [$block getInsts] {{
  set name [string map {{\\\\ {{}}}} [$inst getName]]
  if {{![dict exists $powers $name]}} continue
  psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
  incr powered
}}
puts "SCALE-POWERED $powered"

# Sources in place of the net's pins
# The pin metal stays in the grid as stripes, since the solver would drop it with the pins.
set stripes [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {{
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      odb::dbSBox_create $stripes [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }}
    odb::dbBPin_destroy $bpin
  }}
}}
set bterm [lindex [$net getBTerms] 0]
if {{$bterm eq ""}} {{ set bterm [odb::dbBTerm_create $net scaled_source] }}
set source [odb::dbBPin_create $bterm]
foreach {{layer x_lo y_lo x_hi y_hi}} {{{sources}}} {{
  odb::dbBox_create $source [$tech findLayer $layer] $x_lo $y_lo $x_hi $y_hi
}}
$source setPlacementStatus FIRM

analyze_power_grid -net {{{net}}} -voltage_file {{{voltages}}}
puts "SCALE-DONE"
"""


class CheckError(Exception):
    pass


# ============================================================================
# Inputs of the run's solve
# ============================================================================

def tcl_value(text, where):
    """A quoted word or a nested [list ...] of quoted words, as the run's input lines write them."""
    position = 0

    def skip():
        nonlocal position
        while position < len(text) and text[position] in " \t":
            position += 1

    def word():
        nonlocal position
        skip()
        if text.startswith("[list", position):
            position += len("[list")
            items = []
            while True:
                skip()
                if position >= len(text):
                    raise CheckError(f"{where}: unterminated list")
                if text[position] == "]":
                    position += 1
                    return items
                items.append(word())
        if position < len(text) and text[position] == '"':
            found = re.compile(r'"((?:[^"\\]|\\.)*)"').match(text, position)
            if not found:
                raise CheckError(f"{where}: unterminated quoted word")
            position = found.end()
            return re.sub(r"\\(.)", r"\1", found[1])
        raise CheckError(f"{where}: cannot parse from {text[position:position + 40]!r}")

    value = word()
    skip()
    if position != len(text):
        raise CheckError(f"{where}: text after the value: {text[position:position + 40]!r}")
    return value


def number(value, where):
    try:
        result = float(value)
    except (TypeError, ValueError):
        raise CheckError(f"{where}: {value!r} is not a number") from None
    if not math.isfinite(result):
        raise CheckError(f"{where}: {value!r} is not finite")
    return result


def read_inputs(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    found = {}
    for index, line in enumerate(path.read_text().splitlines(), start=1):
        match = re.match(r"set ::so::(\w+) (.*)$", line)
        if not match:
            continue
        name = match[1]
        if name in IGNORED:
            continue
        if name not in INPUTS:
            raise CheckError(f"{path}, line {index}: unknown input ::so::{name}")
        if name in found:
            raise CheckError(f"{path}, line {index}: ::so::{name} is set twice")
        found[name] = tcl_value(match[2], f"{path}, line {index}")
    missing = sorted(INPUTS - set(found))
    if missing:
        raise CheckError(f"{path} does not set {', '.join('::so::' + name for name in missing)}")

    volts = number(found["volts"], f"{path} ::so::volts")
    if volts <= 0.0:
        raise CheckError(f"{path}: supply {volts} V")
    pairs = {}
    for key in ("watts", "ohms"):
        flat = found[key]
        if not isinstance(flat, list) or len(flat) % 2 or not flat:
            raise CheckError(f"{path}: ::so::{key} is not a list of name and value pairs")
        pairs[key] = {name: number(value, f"{path} ::so::{key} {name}") for name, value in zip(flat[::2], flat[1::2])}
        if len(pairs[key]) != len(flat) // 2:
            raise CheckError(f"{path}: ::so::{key} names an entry twice")
    sources = []
    for source in found["sources"]:
        if (not isinstance(source, list) or len(source) != 2 or not isinstance(source[1], list)
                or len(source[1]) != 4):
            raise CheckError(f"{path}: a source box is not a layer and four coordinates: {source}")
        sources.append((source[0], *(int(number(value, f"{path} source box")) for value in source[1])))
    if not sources:
        raise CheckError(f"{path} gives no source box")
    return {"net": found["net"], "volts": volts, "watts": pairs["watts"], "ohms": pairs["ohms"],
            "sources": sources, "odb": found["odb"]}


def voltages(path):
    """{(instance, terminal, layer, x, y): volts} of a voltage file of analyze_power_grid."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    nodes = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path} does not start with the voltage file's header: {header}")
        for index, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise CheckError(f"{path}, line {index}, cannot be parsed: {','.join(row)}")
            try:
                key = (row[0], row[1], row[2], float(row[3]), float(row[4]))
                value = float(row[5])
            except ValueError:
                raise CheckError(f"{path}, line {index}, cannot be parsed: {','.join(row)}") from None
            if key in nodes:
                raise CheckError(f"{path}, line {index}: node {key} is listed twice")
            nodes[key] = value
    if not nodes:
        raise CheckError(f"{path} holds no node")
    return nodes


# ============================================================================
# Solve at the scaled power
# ============================================================================

def tcl_list(words):
    return " ".join("{" + str(word) + "}" for word in words)


def solve(inputs, odb, scale, out, threads, timeout):
    net = inputs["net"]
    out.mkdir(parents=True, exist_ok=True)
    powers = out / f"{net}.powers.txt"
    powers.write_text("".join(f"{name}\t{watts * scale!r}\n" for name, watts in inputs["watts"].items()))
    result = out / f"{net}.voltage.csv"
    if result.exists():
        result.unlink()
    script = out / f"{net}.tcl"
    script.write_text(SOLVE_TCL.format(
        odb=odb.resolve(), net=net, volts=inputs["volts"], powers=powers.resolve(), voltages=result.resolve(),
        ohms=tcl_list(word for pair in inputs["ohms"].items() for word in pair),
        sources=tcl_list(word for source in inputs["sources"] for word in source)))

    log = out / f"{net}.log"
    command = ["openroad", "-no_init", "-exit", "-threads", str(threads), str(script.resolve())]
    start = time.time()
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, cwd=out, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("openroad is not on the PATH") from None
    except subprocess.TimeoutExpired:
        raise CheckError(f"the solve ran past {timeout} s; log {log}") from None
    seconds = time.time() - start
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith(("SCALE-ERROR", "[ERROR", "Error"))]
    if done.returncode != 0 or errors or "SCALE-DONE" not in text:
        said = errors[:1] or text.strip().splitlines()[-1:] or ["no output"]
        raise CheckError(f"the solve failed (exit {done.returncode}): {said[0]}; log {log}")
    powered = re.search(r"^SCALE-POWERED (\d+)$", text, re.M)
    total = re.search(r"^Total power\s*:\s*([-+\d.eE]+) W", text, re.M)
    supply = re.search(r"^Supply voltage\s*:\s*([-+\d.eE]+) V", text, re.M)
    if not (powered and total and supply):
        raise CheckError(f"the solve's log lacks the power count or the IR report; log {log}")
    return {"voltages": result, "log": log, "seconds": seconds, "powered": int(powered[1]),
            "total_w": float(total[1]), "supply": float(supply[1])}


# ============================================================================
# Comparison
# ============================================================================

def drops(nodes, net_volts):
    return {key: abs(value - net_volts) * 1000.0 for key, value in nodes.items()}


def node_text(key):
    name = key[0].replace("\\", "")
    return f"{name} ({key[3]:.3f}, {key[4]:.3f}) um"


def main():
    parser = argparse.ArgumentParser(
        description="Solve one rail of a sign-off run again at a scaled power and compare every node's drop "
                    "with the run's own drop times the scale.")
    parser.add_argument("run", type=Path, help="output folder of a sign-off run (ir/NET.tcl, ir/NET.voltage.csv, "
                                               "layout/final.odb)")
    parser.add_argument("--net", default="VDD", help="rail, VDD or VSS")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the run's own power")
    parser.add_argument("--tolerance-mv", type=float, default=0.002, help="largest node difference that passes")
    parser.add_argument("--out", type=Path, required=True, help="folder for the solve's script, log and voltages")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for the solve")
    args = parser.parse_args()

    try:
        inputs = read_inputs(args.run / "ir" / f"{args.net}.tcl")
        if inputs["net"] != args.net:
            raise CheckError(f"{args.run / 'ir' / (args.net + '.tcl')} solves {inputs['net']}, not {args.net}")
        odb = args.run / "layout" / "final.odb"
        if not odb.is_file():
            raise CheckError(f"{odb} is missing")
        if os.path.exists(inputs["odb"]) and not os.path.samefile(inputs["odb"], odb):
            raise CheckError(f"the run's solve read {inputs['odb']}, not {odb}")
        reference = voltages(args.run / "ir" / f"{args.net}.voltage.csv")
        volts = inputs["volts"]
        net_volts = volts if args.net == "VDD" else 0.0
        print(f"run {args.run}, rail {args.net}, supply {volts:g} V, scale {args.scale:g}")
        print(f"inputs: {len(inputs['watts'])} instance powers, {sum(inputs['watts'].values()) * 1e3:.3f} mW at 1 x; "
              f"{len(inputs['ohms'])} layer resistances; {len(inputs['sources'])} source boxes")

        solved = solve(inputs, odb, args.scale, args.out, args.threads, args.timeout)
        print(f"solve: {solved['seconds']:.0f} s, {solved['powered']} of {len(inputs['watts'])} listed instances "
              f"powered, total {solved['total_w'] * 1e3:.0f} mW, {args.net} at {solved['supply']:g} V; "
              f"log {solved['log']}")
        if solved["powered"] == 0:
            raise CheckError("no listed instance was found in the database")
        if abs(solved["supply"] - net_volts) > 1e-6:
            raise CheckError(f"the solve held {args.net} at {solved['supply']} V, not {net_volts} V")
        scaled = voltages(solved["voltages"])

        # Same node set
        only_run = reference.keys() - scaled.keys()
        only_solve = scaled.keys() - reference.keys()
        if only_run or only_solve:
            example = next(iter(only_run or only_solve))
            raise CheckError(f"the node sets differ: {len(only_run)} nodes only in the run's file, {len(only_solve)} "
                             f"only in the solve's, for example {example}")

        # Node by node
        expected = {key: value * args.scale for key, value in drops(reference, net_volts).items()}
        measured = drops(scaled, net_volts)
        worst_expected = max(expected, key=expected.get)
        worst_measured = max(measured, key=measured.get)
        differences = {key: measured[key] - expected[key] for key in expected}
        largest = max(differences, key=lambda key: abs(differences[key]))
        largest_mv = abs(differences[largest])
        percent = 100.0 / (volts * 1000.0)
        print(f"nodes: {len(expected)} in both files")
        print(f"worst drop, run's file x {args.scale:g}: {expected[worst_expected]:.4f} mV "
              f"({expected[worst_expected] * percent:.4f} %) at {node_text(worst_expected)}")
        print(f"worst drop, solved at {args.scale:g} x:   {measured[worst_measured]:.4f} mV "
              f"({measured[worst_measured] * percent:.4f} %) at {node_text(worst_measured)}")
        print(f"largest node difference: {largest_mv:.4f} mV ({largest_mv * percent:.6f} % of {volts:g} V) at "
              f"{node_text(largest)}, solved {measured[largest]:.4f} mV against {expected[largest]:.4f} mV; "
              f"tolerance {args.tolerance_mv:g} mV")
        if largest_mv > args.tolerance_mv:
            over = sum(abs(value) > args.tolerance_mv for value in differences.values())
            raise CheckError(f"{over} nodes differ by more than {args.tolerance_mv:g} mV")
    except CheckError as error:
        print(f"FAIL {error}")
        print("IR SCALE CHECK FAIL")
        return 1
    print("IR SCALE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
