#!/usr/bin/env python3
# ============================================================================
# ir_sweep.py
# Sign-off IR drop over every bump-grid phase
# ============================================================================

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bump_map  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
NETS = bump_map.NETS

# Folders of a phase's run that stay after it (see run_phase)
KEPT_FOLDERS = {"ir", "power", "grid", "placement"}

OUTLINE_TCL = """read_db {odb}
set block [ord::get_db_block]
set units [expr {{double([$block getDbUnitsPerMicron])}}]
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] getName] ne "{master}"}} continue
  set box [$inst getBBox]
  puts "OUTLINE [$inst getName] [expr {{[$box xMin] / $units}}] [expr {{[$box yMin] / $units}}]\
 [expr {{[$box xMax] / $units}}] [expr {{[$box yMax] / $units}}]"
}}
"""


# ============================================================================
# Phases
# ============================================================================

def project_path(path):
    """The path relative to the project root, without resolving links, since build/ may be one."""
    return Path(os.path.relpath(os.path.abspath(path), ROOT))


def phase_name(phase_x, phase_y, first):
    return f"phase_x{int(phase_x):02d}_y{int(phase_y):02d}_{first.lower()}"


def fewest_bump_phases(straps_path):
    """Every phase that gives some region its fewest bumps of a net, over all phases of the strap map.

    Returns [(phase_x, phase_y, first, reason)]."""
    die, regions, _ = bump_map.load_map(straps_path)
    counted = []
    for phase_x, phase_y, first in bump_map.phases():
        counts = {(region, net): 0 for region in regions for net in NETS}
        for x, _, net in bump_map.bumps(die, phase_x, phase_y, first):
            region = bump_map.region_of(regions, x)
            if region in regions:
                counts[(region, net)] += 1
        counted.append(((phase_x, phase_y, first), counts))
    fewest = {key: min(counts[key] for _, counts in counted) for key in counted[0][1]}
    chosen = []
    for phase, counts in counted:
        reasons = [f"{region} {net} {counts[(region, net)]}" for (region, net), least in fewest.items()
                   if counts[(region, net)] == least]
        if reasons:
            chosen.append((*phase, ", ".join(reasons)))
    return chosen


def write_maps(straps_path, chosen, folder):
    """Sources file of each chosen phase, from the strap map. Stops on a landing without feed points."""
    die, _, straps = bump_map.load_map(straps_path)
    errors = bump_map.check(die, straps)
    if errors:
        for error in errors[:10]:
            print(f"FAIL {error}")
        sys.exit(f"the strap map {straps_path} fails the landing check: {len(errors)} errors")
    folder.mkdir(parents=True, exist_ok=True)
    phases = []
    for phase_x, phase_y, first in chosen or bump_map.phases():
        path = folder / f"{phase_name(phase_x, phase_y, first)}.toml"
        path.write_text(bump_map.toml_text(die, straps, phase_x, phase_y, first))
        phases.append((path.stem, path))
    return phases


# ============================================================================
# Sign-off runs
# ============================================================================

def phase_config(config, sources, settings, folder):
    """A configuration that adds the phase's sources to the project's own, under the same name."""
    folder.mkdir(parents=True, exist_ok=True)
    includes = [str(config)] + [str(path) for path in settings] + ([str(sources)] if sources else [])
    path = folder / config.name
    path.write_text("include = [\n" + "".join(f'  "{include}",\n' for include in includes) + "]\n")
    return path


def run_phase(args, name, sources, threads):
    out = args.out / name
    if args.resume and (out / "report.json").is_file():
        return name, 0.0
    command = ["signoff", "run"]
    if args.define:
        command += [str(args.config), "-D", f"{args.define}={sources}"]
        for pair in args.set:
            command += ["-D", pair]
    else:
        wrapper = phase_config(args.config, sources, args.settings, args.out / "configs" / name)
        command += [str(project_path(wrapper))]
    command += ["--only", "power,ir", "--out", str(project_path(out)), "-j", str(threads)]
    start = time.time()
    log = args.out / "logs" / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    # A phase's run keeps about 430 MB of layout, parasitic and simulation files (run W2), which the
    # sweep does not read again: the 200 phases would not fit the build disk. The report and the
    # power, drop, grid and placement folders stay.
    if not args.keep_files and out.is_dir():
        for entry in out.iterdir():
            if entry.is_dir() and entry.name not in KEPT_FOLDERS:
                shutil.rmtree(entry)
    return name, time.time() - start


# ============================================================================
# Results
# ============================================================================

def outlines(odb, master, folder):
    """{instance: (x_lo, y_lo, x_hi, y_hi)} of every instance of master, in um."""
    script = folder / "outlines.tcl"
    script.write_text(OUTLINE_TCL.format(odb=odb, master=master))
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                          cwd=ROOT, capture_output=True, text=True)
    found = {}
    for line in done.stdout.splitlines():
        if line.startswith("OUTLINE "):
            name, *box = line.split()[1:]
            found[name.replace("\\", "")] = tuple(float(value) for value in box)
    return found


def read_phase(out, log, blocks):
    """Drop of each net at this level and within each block outline, from one run's report and voltage files."""
    result = {"verdict": "missing", "nets": {}, "blocks": {}, "power_mw": None, "problem": "", "notes": []}
    path = out / "report.json"
    if not path.is_file():
        said = [line for line in log.read_text().splitlines() if line.strip()] if log.is_file() else []
        result["problem"] = said[-1] if said else "no report.json"
        return result
    report = json.loads(path.read_text())
    result["verdict"] = report.get("verdict", "")
    result["power_mw"] = report.get("figures", {}).get("power_mw")
    checks = report.get("checks", {})
    problems = []
    for check in ("power", "ir"):
        entry = checks.get(check, {})
        result["notes"] += entry.get("notes", [])
        if not entry:
            problems.append(f"{check} not run")
        problems += [f"{check} {item['name']}: {item['text']}" for item in entry.get("items", [])
                     if item["status"] != "pass" and not item["name"].startswith("drop/")]
    result["problem"] = "; ".join(problems)
    for item in checks.get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)", item["name"])
        value = re.match(r"([-+\d.eE]+) % .*?([-+\d.eE]+) mV", item.get("text", ""))
        if match and value:
            result["nets"][match[1]] = {"pct": float(value[1]), "mv": float(value[2]), "status": item["status"],
                                        "text": item["text"]}
    # The solver's own supply voltage. The report's mV are rounded to three
    # digits, so a supply taken as their ratio to the percent is off by up
    # to 0.5%, 3.5 mV at 0.7 V, which goes whole into each block's drop.
    stated = None
    supply_log = out / "ir" / "VDD.log"
    if supply_log.is_file():
        found = re.search(r"^Supply voltage\s*:\s*([-+\d.eE]+) V", supply_log.read_text(), re.M)
        stated = float(found[1]) if found else None
    for net, figure in result["nets"].items():
        supply = figure["mv"] / figure["pct"] * 100.0 / 1000.0 if figure["pct"] else None
        if supply is not None and stated is not None and abs(stated - supply) <= 0.01 * supply:
            supply = stated
        elif supply is not None:
            result["notes"].append(f"{net}: supply taken from the report's rounded mV, not the solver's log")
        voltages = out / "ir" / f"{net}.voltage.csv"
        if supply is None or not voltages.is_file():
            continue
        level = supply if net == "VDD" else 0.0
        worst = {}
        with open(voltages) as stream:
            for row in csv.DictReader(stream):
                x, y = float(row["X location"]), float(row["Y location"])
                for name, box in blocks.items():
                    if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                        drop = abs(float(row["Voltage"]) - level)
                        worst[name] = max(worst.get(name, 0.0), drop)
        for name, drop in worst.items():
            result["blocks"].setdefault(name, {})[net] = 100.0 * drop / supply
    return result


def summary(level, phases, results, blocks, limit_note):
    lines = []
    names = sorted(blocks)
    header = ["phase", "verdict", "power_mw"] + [f"{level}_{net}" for net in NETS]
    header += [f"{name}_{net}" for name in names for net in NETS]
    rows = ["\t".join(header)]
    for name, _ in phases:
        result = results[name]
        row = [name, result["verdict"], f"{result['power_mw']:.3f}" if result["power_mw"] else "-"]
        row += [f"{result['nets'][net]['pct']:.4f}" if net in result["nets"] else "-" for net in NETS]
        row += [f"{result['blocks'][block][net]:.4f}" if net in result["blocks"].get(block, {}) else "-"
                for block in names for net in NETS]
        rows.append("\t".join(row))

    width = max(len(name) for name, _ in phases)
    lines.append(f"{'phase':{width}}  verdict  " + "  ".join(f"{net:>7}" for net in NETS)
                 + "".join(f"  {block + ' ' + net:>14}" for block in names for net in NETS))
    for name, _ in phases:
        result = results[name]
        cells = [f"{result['nets'][net]['pct']:7.3f}" if net in result["nets"] else f"{'-':>7}" for net in NETS]
        cells += [f"{result['blocks'][block][net]:14.3f}" if net in result["blocks"].get(block, {}) else f"{'-':>14}"
                  for block in names for net in NETS]
        lines.append(f"{name:{width}}  {result['verdict']:7}  " + "  ".join(cells[:len(NETS)])
                     + "".join(f"  {cell}" for cell in cells[len(NETS):]))

    lines.append("")
    lines.append(f"worst drop over {len(phases)} phases, % of the supply{limit_note}")
    for net in NETS:
        measured = [(results[name]["nets"][net]["pct"], name) for name, _ in phases if net in results[name]["nets"]]
        if measured:
            value, where = max(measured)
            lines.append(f"  {level} {net:4} {value:7.3f}  {where}")
        for block in names:
            measured = [(results[name]["blocks"][block][net], name) for name, _ in phases
                        if net in results[name]["blocks"].get(block, {})]
            if measured:
                value, where = max(measured)
                lines.append(f"  {block} {net:4} {value:7.3f}  {where}")
    overall = [(max(result["nets"][net]["pct"] for net in result["nets"]), name)
               for name, result in results.items() if result["nets"]]
    if overall:
        value, where = max(overall)
        lines.append(f"worst phase: {where}, {value:.3f} %")
    return "\n".join(lines) + "\n", "\n".join(rows) + "\n"


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Run the sign-off power and ir checks once for each bump-grid phase, and report the worst "
                    "drop of the level and of each block copy.")
    parser.add_argument("config", type=Path, help="sign-off configuration, for example signoff/fps_top.toml")
    parser.add_argument("--straps", type=Path, help="strap map written after the grid; all 200 phases unless --phase")
    parser.add_argument("--phase", nargs=3, action="append", metavar=("X", "Y", "FIRST"),
                        help="one phase of the strap map, for example 15 20 VSS (repeatable)")
    parser.add_argument("--fewest-bumps", action="store_true",
                        help="with --straps, only the phases that give some lane copy or the center its fewest bumps of a net")
    parser.add_argument("--sources", type=Path, nargs="+", default=[],
                        help="sources files to run as phases, named by their stems")
    parser.add_argument("--define", metavar="VAR",
                        help="give each phase's sources file as -D VAR=FILE; without it each phase gets a "
                             "configuration that includes the project's and the sources file")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="another -D entry, with --define")
    parser.add_argument("--settings", type=Path, action="append", default=[],
                        help="another file to include in each phase's configuration")
    parser.add_argument("--block", default="fps_lane", help="master whose copies get a figure of their own")
    parser.add_argument("--block-power-given", action="store_true",
                        help="the block's power comes from power.macro_mw, not from its own sign-off run")
    parser.add_argument("--out", type=Path, default=Path("build/power/sweep"))
    parser.add_argument("--parallel", type=int, default=1, help="phases run at once")
    parser.add_argument("-j", "--threads", type=int, default=4, help="threads over all runs")
    parser.add_argument("--resume", action="store_true", help="keep the phases that already have a report")
    parser.add_argument("--keep-files", action="store_true",
                        help="keep each phase's layout, parasitic and simulation files")
    args = parser.parse_args()

    args.out = ROOT / project_path(args.out)
    args.config = project_path(args.config)
    args.settings = [project_path(path) for path in args.settings]
    args.out.mkdir(parents=True, exist_ok=True)

    # Phases
    phases = []
    if args.straps:
        chosen = [(float(x), float(y), first.upper()) for x, y, first in args.phase or []]
        if args.fewest_bumps:
            for phase_x, phase_y, first, reason in fewest_bump_phases(args.straps):
                print(f"chosen {phase_name(phase_x, phase_y, first)}: fewest bumps of {reason}")
                if (phase_x, phase_y, first) not in chosen:
                    chosen.append((phase_x, phase_y, first))
        phases += write_maps(args.straps, chosen, args.out / "maps")
    phases += [(path.stem, path) for path in args.sources]
    phases = [(name, project_path(path)) for name, path in phases] or [("pins", None)]
    if args.define and any(path is None for _, path in phases):
        parser.error("--define needs a strap map or sources files")

    # Block outlines
    config = tomllib.loads((ROOT / args.config).read_text())
    odb = config.get("files", {}).get("odb")
    # A path may name entries of [vars], as the ECO's configuration does
    variables = config.get("vars", {})
    for _ in range(10):
        if not odb or "$" not in odb:
            break
        odb = re.sub(r"\$(\w+)", lambda found: str(variables.get(found[1], found[0])), odb)
    if not odb or "$" in odb or not (ROOT / odb).is_file():
        sys.exit(f"FAIL the configuration's files.odb ({odb}) is not a readable database")
    blocks = outlines(odb, args.block, args.out)
    print(f"phases: {len(phases)}, copies of {args.block}: {len(blocks)} {' '.join(sorted(blocks))}".rstrip())
    if not blocks:
        sys.exit(f"FAIL no instance of {args.block} in {odb}")

    # Runs
    parallel = max(1, min(args.parallel, args.threads))
    threads = max(1, args.threads // parallel)
    with concurrent.futures.ThreadPoolExecutor(parallel) as pool:
        jobs = [pool.submit(run_phase, args, name, path, threads) for name, path in phases]
        for job in concurrent.futures.as_completed(jobs):
            name, seconds = job.result()
            print(f"{name}: {seconds:.0f} s", flush=True)

    # Figures
    results = {name: read_phase(args.out / name, args.out / "logs" / f"{name}.log", blocks) for name, _ in phases}
    limits = {item["text"].split("(at most ")[1].split(")")[0] for result in results.values()
              for item in result["nets"].values() if "(at most " in item["text"]}
    limit_note = f", limit {', '.join(sorted(limits))} %" if limits else ""
    text, table = summary(args.config.stem, phases, results, blocks, limit_note)
    (args.out / "sweep.tsv").write_text(table)
    (args.out / "summary.txt").write_text(text)
    print(text, end="")

    notes = sorted({note for result in results.values() for note in result["notes"] if args.block in note})
    for note in notes:
        print(f"note: {note}")

    # Without a run of its own, a hardened block draws only what its Liberty states, which may be nothing
    if blocks and not args.block_power_given:
        for result in results.values():
            if result["nets"] and not any(f"each {args.block} counts with" in note for note in result["notes"]):
                missing = f"the copies of {args.block} do not count with the power of its own run"
                result["problem"] = "; ".join(filter(None, [result["problem"], missing]))

    failed = [name for name, result in results.items()
              if result["problem"] or not result["nets"]
              or any(figure["status"] != "pass" for figure in result["nets"].values())]
    for name in failed:
        result = results[name]
        reasons = [result["problem"]] + [f"{net} {figure['text']}" for net, figure in result["nets"].items()
                                         if figure["status"] != "pass"]
        reason = "; ".join(filter(None, reasons))
        print(f"FAIL {name}: {reason or 'no drop reported'}")
    passed = len(phases) - len(failed)
    print(f"sweep {'failed' if failed else 'passed'}: {passed} of {len(phases)} phases within the limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
