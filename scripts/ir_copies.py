#!/usr/bin/env python3
# ============================================================================
# ir_copies.py
# Total IR drop of each lane copy against the allowance
# ============================================================================

import argparse
import csv
import json
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_sweep  # noqa: E402

NETS = ir_sweep.NETS


def read_run(run, blocks):
    """ir_sweep's figures of one sign-off run, and its report; a missing or broken report is an error."""
    try:
        result = ir_sweep.read_phase(run, run / "signoff.log", blocks)
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        sys.exit(f"FAIL the report or a voltage file of {run} cannot be parsed: {error}")
    if result["verdict"] == "missing":
        sys.exit(f"FAIL {run} holds no sign-off report: {result['problem']}")
    return result, json.loads((run / "report.json").read_text())


def pin_nodes(path, names):
    """{copy: volts} of the node that the analysis gives each copy's supply pins, named by the copy."""
    found = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            if name in names:
                found[name] = float(row["Voltage"])
    return found


def sweep_pins(folder, copies, block, lane_mw, supply):
    """{(copy, net): (pct, phase)} of the worst drop at each copy's pins over the phases of a sweep."""
    table = folder / "sweep.tsv"
    if not table.is_file():
        sys.exit(f"FAIL {table} is missing; the sweep's phases are read from it")
    phases = [line.split("\t")[0] for line in table.read_text().splitlines()[1:] if line.strip()]
    if not phases:
        sys.exit(f"FAIL {table} lists no phase")
    worst, problems = {}, []
    for phase in phases:
        result, _ = read_run(folder / phase, copies)
        if result["problem"]:
            problems.append(f"sweep phase {phase}: {result['problem']}")
        figure = result["nets"].get("VDD")
        if not figure or not figure["pct"] or abs(figure["mv"] / figure["pct"] * 0.1 - supply) > 0.01 * supply:
            problems.append(f"sweep phase {phase} gives no drop/VDD at the top run's supply")
        counted = [re.search(rf"each {block} counts with the ([\d.]+) mW of its own run", note)
                   for note in result["notes"]]
        counted = [float(match[1]) for match in counted if match]
        if not counted or lane_mw is None or abs(counted[0] - lane_mw) > 0.01:
            problems.append(f"sweep phase {phase} does not count the copies with the lane run's {lane_mw} mW")
        for name in copies:
            for net in NETS:
                pct = result["blocks"].get(name, {}).get(net)
                if pct is None:
                    problems.append(f"sweep phase {phase} gives no {net} drop within the outline of {name}")
                elif pct > worst.get((name, net), (-1.0, ""))[0]:
                    worst[(name, net)] = (pct, phase)
    return worst, problems, len(phases)


def main():
    parser = argparse.ArgumentParser(
        description="Add the top's drop at each lane copy's supply pins to the lane's own worst drop, and check "
                    "the sum of each copy and rail against the total allowance.")
    parser.add_argument("top", type=Path, help="output folder of the top's sign-off run")
    parser.add_argument("lane", type=Path, help="output folder of the lane's sign-off run")
    parser.add_argument("--block", default="fps_lane", help="master of the lane copies")
    parser.add_argument("--limit", type=float, default=3.0, help="total static drop at the scaled power, %%")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the limit over the workload's power")
    parser.add_argument("--sweep", type=Path,
                        help="output folder of ir_sweep.py on the top; each copy's pins then take their worst drop "
                             "over its phases, in place of the top run's")
    args = parser.parse_args()
    allowance = args.limit / args.scale
    problems = []

    # Copies in the top's database
    odb = args.top / "layout" / "final.odb"
    if not odb.is_file():
        sys.exit(f"FAIL {odb} is missing; the copies' outlines are read from it")
    with tempfile.TemporaryDirectory() as folder:
        copies = ir_sweep.outlines(odb.resolve(), args.block, Path(folder))
    if not copies:
        sys.exit(f"FAIL {odb} holds no copy of {args.block}")

    top, top_report = read_run(args.top, copies)
    lane, lane_report = read_run(args.lane, {})
    for level, result in (("top", top), ("lane", lane)):
        for net in NETS:
            if net not in result["nets"]:
                problems.append(f"the {level} run's ir check gives no drop/{net}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    # The runs must belong together
    if lane_report.get("top") != args.block:
        problems.append(f"the lane run {args.lane} signs off {lane_report.get('top')}, not {args.block}")
    supply = top["nets"]["VDD"]["mv"] / top["nets"]["VDD"]["pct"] * 0.1
    lane_supply = lane["nets"]["VDD"]["mv"] / lane["nets"]["VDD"]["pct"] * 0.1
    if abs(supply - lane_supply) > 0.01 * supply:
        problems.append(f"the top is analysed at {supply:.3f} V and the lane at {lane_supply:.3f} V")

    # The solver's own supply, since the report's mV are rounded
    supply_source = "the report's rounded mV over its %"
    log = args.top / "ir" / "VDD.log"
    stated = re.search(r"^Supply voltage\s*:\s*([-+\d.eE]+) V", log.read_text(), re.M) if log.is_file() else None
    if stated and abs(float(stated[1]) - supply) <= 0.01 * supply:
        supply, supply_source = float(stated[1]), f"from {log}"
    counted = [re.search(rf"each {args.block} counts with the ([\d.]+) mW of its own run", note)
               for note in top["notes"]]
    counted = [float(match[1]) for match in counted if match]
    lane_mw = lane_report.get("figures", {}).get("power_mw")
    if not counted:
        problems.append(f"the top's power check does not count the copies of {args.block} with the lane's own run")
    elif lane_mw is None or abs(counted[0] - lane_mw) > 0.01:
        problems.append(f"the top counts each copy at {counted[0]} mW, the lane run gives {lane_mw} mW")
    lane_size = (lane_report.get("figures", {}).get("die_width_um"), lane_report.get("figures", {}).get("die_height_um"))
    for name, box in sorted(copies.items()):
        size = (box[2] - box[0], box[3] - box[1])
        if None in lane_size or any(abs(a - b) > 0.001 for a, b in zip(size, lane_size)):
            problems.append(f"{name} is {size[0]:.3f} x {size[1]:.3f} um, the lane run's die {lane_size[0]} x "
                            f"{lane_size[1]} um")

    # Each copy's own pin node must be in the top's report
    for net in NETS:
        voltages = args.top / "ir" / f"{net}.voltage.csv"
        found = pin_nodes(voltages, set(copies)) if voltages.is_file() else {}
        for name in sorted(copies):
            if name not in found:
                problems.append(f"{voltages} has no node of {name}'s {net} pins")
            elif net not in top["blocks"].get(name, {}):
                problems.append(f"no {net} drop within the outline of {name}")

    # Worst pins over the sweep's phases
    pins = {(name, net): (top["blocks"][name][net], "") for name in copies for net in NETS
            if net in top["blocks"].get(name, {})}
    source = f"top run {args.top}"
    if args.sweep:
        pins, sweep_problems, count = sweep_pins(args.sweep, copies, args.block, lane_mw, supply)
        problems += sweep_problems
        source = f"worst pins over the {count} phases of the sweep {args.sweep} (database of {args.top})"

    # Table
    print(f"{source}, lane run {args.lane}")
    print(f"each copy and rail at {args.scale:g} x the workload's power against the {args.limit:.2f} % limit "
          f"({allowance:.2f} % at 1 x), supply {supply:.3f} V ({supply_source})")
    print()
    scaled = f"sum at {args.scale:g} x"
    phase_head = "  phase of the top's figure" if args.sweep else ""
    print(f"{'copy':8} {'rail':4}  {'top at pins':>16}  {'lane own worst':>16}  {scaled:>16}  {'limit':>7}  "
          f"{'margin':>8}  {'sum at 1 x':>10}  verdict{phase_head}")
    failed = 0
    rows = 0
    for name in sorted(copies):
        for net in NETS:
            if (name, net) not in pins:
                continue
            top_pct, phase = pins[(name, net)]
            lane_pct = lane["nets"][net]["pct"]
            total = top_pct + lane_pct
            verdict = "pass" if total * args.scale <= args.limit else "FAIL"
            failed += verdict != "pass"
            rows += 1
            cells = [f"{pct * args.scale:6.3f} % {pct * args.scale * supply * 10.0:6.2f} mV"
                     for pct in (top_pct, lane_pct, total)]
            print(f"{name:8} {net:4}  {cells[0]:>16}  {cells[1]:>16}  {cells[2]:>16}  {args.limit:5.2f} %  "
                  f"{args.limit - total * args.scale:6.3f} %  {total:8.3f} %  "
                  + (f"{verdict:7}  {phase}" if args.sweep else verdict))
    print()
    for problem in problems:
        print(f"FAIL {problem}")
    if failed or problems or not rows:
        print(f"copies check failed: {rows - failed} of {rows} rows within {args.limit:g} % at {args.scale:g} x, "
              f"{len(problems)} other faults")
        return 1
    print(f"copies check passed: {rows} of {rows} rows within {args.limit:g} % at {args.scale:g} x")
    return 0


if __name__ == "__main__":
    sys.exit(main())
