#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Standard-cell simulation models from the kit's Liberty
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
THRESHOLDS = ("L", "R", "SL")
LIBRARIES = (
    "AO_{vt}VT_TT_nldm_211120.lib.gz",
    "INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
    "OA_{vt}VT_TT_nldm_211120.lib.gz",
    "SEQ_{vt}VT_TT_nldm_220123.lib",
    "SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
)
CELL_LEF = "asap7sc7p5t_28_{vt}_1x_220121a.lef"
OWN_MODELS = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                          "..", "..", "tb", "models", "asap7_cells.sv")


def liberty_files():
    files = []
    for vt in THRESHOLDS:
        for pattern in LIBRARIES:
            name = "asap7sc7p5t_" + pattern.format(vt=vt)
            files.append(os.path.join(PLATFORM, "lib", "NLDM", name))
    return files


# ============================================================================
# Physical-only cells
# ============================================================================

# Taps, fillers and decaps have supply pins only and no Liberty entry. They
# get empty modules, so that a netlist that lists them still elaborates.
def physical_cells():
    cells = []
    for vt in THRESHOLDS:
        path = os.path.join(PLATFORM, "lef", CELL_LEF.format(vt=vt))
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            pins = re.findall(r"^\s*PIN \S+\n(.*?)^\s*END \S+", body, re.M | re.S)
            if all(re.search(r"USE (POWER|GROUND)", pin) for pin in pins):
                cells.append(match.group(1))
    return cells


def defined_modules(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


# ============================================================================
# Generation
# ============================================================================

def generate(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    liberty_path = os.path.join(out_dir, "asap7_liberty_cells.v")
    physical_path = os.path.join(out_dir, "asap7_physical_cells.v")
    log_path = os.path.join(out_dir, "cell_models.log")

    # ICGs carry a statetable that read_liberty cannot map, so they are left
    # out here and come from the project's own model.
    commands = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files()]
    commands.append(f"write_verilog -noattr {liberty_path}")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", "; ".join(commands)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout)
        raise RuntimeError(f"yosys failed, see {log_path}")

    generated = defined_modules(liberty_path)
    with open(physical_path, "w") as handle:
        handle.write("// Physical-only cells of the ASAP7 kit, generated from its LEF\n")
        for name in sorted(set(physical_cells()) - generated):
            handle.write(f"module {name};\nendmodule\n")

    return [liberty_path, physical_path, os.path.normpath(OWN_MODELS)]


def main():
    parser = argparse.ArgumentParser(description="Write the ASAP7 cell models for gate-level simulation.")
    parser.add_argument("--out", default="build/scan_check/cells")
    args = parser.parse_args()
    for path in generate(args.out):
        print(path)


if __name__ == "__main__":
    main()
