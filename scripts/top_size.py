#!/usr/bin/env python3
# ============================================================================
# top_size.py
# Cells and flip-flops of the top level by unit
# ============================================================================

import argparse
import collections
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW_HOME / "platforms/asap7/lib/NLDM"

# Mapping libraries, one threshold voltage at SS, and the flow's dont-use list
MAP_GROUPS = ["AO_RVT", "INVBUF_RVT", "OA_RVT", "SIMPLE_RVT", "SEQ_RVT"]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "ICG*", "DFFHQx4*"]
MEMORIES = ["fakeregfile_64x64", "fakeram_256x128", "fakeregfile_128x64"]

# Units in table order: name, instance paths below fps_top (a trailing dot
# takes the whole subtree), registers of the instance's own module that the
# unit takes (None: all that no other unit takes), and the entry registers
# that give the storage column.
UNITS = [
    ("Input FIFO", ["u_input_fifo."], None, r"gen_entry\[\d+\]\.value"),
    ("Loader and lane load registers", ["u_loader."], None, None),
    ("Bucket table wrappers and BIST", ["u_table."], None, None),
    ("Scan: axis-term squarers", ["u_scan.u_term_x.", "u_scan.u_term_yz."], None, None),
    ("Scan: bound units", ["u_scan.gen_bound[0].", "u_scan.gen_bound[1].",
                           "u_scan.gen_bound[2].", "u_scan.gen_bound[3]."], None, None),
    ("Scan: term stores, row stages, untouched fold", ["u_scan."], None, None),
    ("Dispatch: row buffer, credits, descriptors", ["u_dispatch."], None, r"gen_row\[\d+\]\.value"),
    ("Join queue", ["u_dispatch.u_join_queue."], None, r"gen_bank\[\d+\]\.gen_row\[\d+\]\.value"),
    ("Record queues", ["u_join.gen_queue[0].", "u_join.gen_queue[1].",
                       "u_join.gen_queue[2].", "u_join.gen_queue[3]."],
     None, r"gen_bank\[\d+\]\.gen_row\[\d+\]\.value"),
    ("Join: record inputs, join pipeline", ["u_join."], None, None),
    ("Join: per-lane best, closing records", ["u_join."],
     r"(lane_pair|lane_best|closed|gen_close\[\d+\]\.point|fetched_point)(\[.*)?", None),
    ("Sequencer and sample broadcast", ["u_sequencer."], None, None),
    ("Output stream", ["u_output."], None, r"gen_entry\[\d+\]\.value"),
    ("Reset control and BIST control", ["u_reset.", "u_mbist_ctrl."], None, None),
    ("Chain-end gating", [""], None, None),
]

FLOP_TYPE = re.compile(r"^\$_(S?DFFE?|ALDFFE?|DFFSRE?)_")
MAPPED_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


# ============================================================================
# Synthesis
# ============================================================================

def unpack(work):
    folder = work / "lib"
    folder.mkdir(parents=True, exist_ok=True)
    files = {}
    for group in MAP_GROUPS + ["SEQ_LVT"]:
        found = sorted(KIT.glob(f"asap7sc7p5t_{group}_SS_nldm_*.lib*"))
        if not found:
            sys.exit(f"no {group} SS Liberty in {KIT}")
        target = folder / found[0].name.removesuffix(".gz")
        if not target.exists():
            if found[0].suffix == ".gz":
                with gzip.open(found[0], "rb") as source, open(target, "wb") as sink:
                    shutil.copyfileobj(source, sink)
            else:
                shutil.copy(found[0], target)
        files[group] = target
    return files


def synthesize(work, libraries):
    sources = [str(path) for folder in ("common", "lane", "top")
               for path in sorted((ROOT / "rtl" / folder).glob("*.sv"))]
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in DONT_USE)
    mapping = " ".join(f"-liberty {libraries[group]}" for group in MAP_GROUPS)
    black_boxes = "\n".join(f"read_liberty -lib {KIT / (name + '.lib')}" for name in MEMORIES)

    # The lane is a black box. The kit's clock gate comes from the LVT
    # Liberty, since the RTL names the LVT cell.
    script = f"""\
read_liberty -lib {libraries['SEQ_LVT']}
{black_boxes}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top fps_top --blackboxed-module fps_lane {' '.join(sources)}
hierarchy -check -top fps_top
synth -top fps_top -hieropt
write_json {work / 'generic.json'}
dfflibmap -liberty {libraries['SEQ_RVT']} {dont_use}
abc -D 943 {mapping} {dont_use}
opt_clean
tee -q -o {work / 'stat.json'} stat -json
"""
    (work / "top_size.ys").write_text(script)
    log = work / "yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), str(work / "top_size.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"yosys failed, see {log}")
    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True).stdout.strip()
    return version


# ============================================================================
# Counts
# ============================================================================

def instance_path(module):
    """Path below fps_top with a trailing dot, "" for fps_top, None for a library cell."""
    name = module.lstrip("\\")
    if name == "fps_top":
        return ""
    if "$" not in name:
        return None
    path = name.split("$", 1)[1]
    if not path.startswith("fps_top."):
        sys.exit(f"unexpected module name {module}")
    return path[len("fps_top."):] + "."


def registers(generic):
    """{instance path: Counter(register names: flip-flops)} of each module's own flops.

    A register is keyed by every public name of its output bit, since a
    generate block's register also has the name of the array it drives.
    """
    found = {}
    for module, body in generic["modules"].items():
        path = instance_path(module)
        if path is None or body.get("attributes", {}).get("blackbox"):
            continue
        names = {}
        for net, value in body["netnames"].items():
            if net.startswith("$"):
                continue
            for bit in value["bits"]:
                if isinstance(bit, int):
                    names.setdefault(bit, []).append(net)
        counts = collections.Counter()
        for cell in body["cells"].values():
            if FLOP_TYPE.match(cell["type"]):
                counts[tuple(sorted(names.get(cell["connections"]["Q"][0], ["(unnamed)"])))] += 1
        found[path] = counts
    return found


def own_cells(statistics):
    """{instance path: (cells, flip-flops)} without submodule instances."""
    found = {}
    for module, body in statistics["modules"].items():
        path = instance_path(module)
        if path is None:
            continue
        by_type = body["num_cells_by_type"]
        cells = sum(count for kind, count in by_type.items() if not kind.startswith("fps_"))
        flops = sum(count for kind, count in by_type.items() if MAPPED_FLOP.match(kind))
        found[path] = (cells, flops)
    return found


def matches(pattern, aliases):
    return any(re.fullmatch(pattern, name) for name in aliases)


def owner(path):
    """Index of the unit whose listed path is the longest prefix of path."""
    best, length = None, -1
    for index, (_, prefixes, pattern, _) in enumerate(UNITS):
        if pattern is not None:
            continue
        for prefix in prefixes:
            if path.startswith(prefix) and len(prefix) > length:
                best, length = index, len(prefix)
    return best


def tabulate(statistics, generic):
    cells = own_cells(statistics)
    flops = registers(generic)
    rows = [{"cells": 0, "flops": 0, "entries": 0, "bits": 0} for _ in UNITS]

    for path, (count, mapped) in cells.items():
        index = owner(path)
        if index is None:
            sys.exit(f"instance {path or 'fps_top'} is in no unit")
        if sum(flops[path].values()) != mapped:
            sys.exit(f"{path}: {sum(flops[path].values())} flip-flops before mapping, {mapped} after")
        rows[index]["cells"] += count
        rows[index]["flops"] += mapped

        # Register groups taken from the instance's own flops
        for split, (_, prefixes, pattern, _) in enumerate(UNITS):
            if pattern is not None and path in prefixes:
                taken = sum(number for aliases, number in flops[path].items() if matches(pattern, aliases))
                rows[split]["flops"] += taken
                rows[index]["flops"] -= taken

        entry = UNITS[index][3]
        if entry:
            names = [aliases for aliases in flops[path] if matches(entry, aliases)]
            rows[index]["entries"] += len(names)
            rows[index]["bits"] += sum(flops[path][name] for name in names)

    for (name, _, pattern, entry), row in zip(UNITS, rows):
        if pattern is not None and not row["flops"]:
            sys.exit(f"unit {name} took no register")
        if entry and not row["entries"]:
            sys.exit(f"unit {name} has no entry register matching {entry}")
    return rows


# ============================================================================
# Table
# ============================================================================

def render(rows, version):
    header = ("Unit", "Entries x bits", "Cells", "Flip-flops")
    body = []
    for (name, prefixes, pattern, _), row in zip(UNITS, rows):
        shape = ""
        copies = len(prefixes)
        if row["entries"] and copies > 1:
            shape = f"{copies} x {row['entries'] // copies} x {row['bits'] // row['entries']}"
        elif row["entries"]:
            shape = f"{row['entries']} x {row['bits'] // row['entries']}"
        cell_text = "--" if pattern is not None else f"{row['cells']:,}"
        body.append((name, shape, cell_text, f"{row['flops']:,}"))
    total_cells = sum(row["cells"] for row in rows)
    total_flops = sum(row["flops"] for row in rows)
    body.append(("Total", "", f"{total_cells:,}", f"{total_flops:,}"))

    widths = [max(len(line[column]) for line in [header] + body) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/top_size.py ({version}); do not edit by hand.", "",
             ".. table:: Cells and flip-flops of the top level by unit", "", "   " + rule]
    lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for line in body:
        aligned = [line[0].ljust(widths[0]), line[1].ljust(widths[1]),
                   line[2].rjust(widths[2]), line[3].rjust(widths[3])]
        lines.append("   " + "  ".join(aligned).rstrip())
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/top_size", help="folder for the synthesis")
    parser.add_argument("--output", help="write the table to this file as well")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    version = synthesize(work, unpack(work))
    statistics = json.loads((work / "stat.json").read_text())
    generic = json.loads((work / "generic.json").read_text())
    table = render(tabulate(statistics, generic), version.split(" (")[0])
    sys.stdout.write(table)
    if arguments.output:
        Path(arguments.output).write_text(table)


if __name__ == "__main__":
    main()
