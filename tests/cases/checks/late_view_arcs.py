#!/usr/bin/env python3
# ============================================================================
# late_view_arcs.py
# Copies a Liberty view with later clock-to-output arcs
# ============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--ps", type=float, default=12.0, help="delay added to every clock-to-output arc")
arguments = parser.parse_args()

# The default is the mean error of the lane's fast view when its 10 fF
# port load was counted into every clock-to-output arc (run T9).
timing_type = None
changed = 0
with open(arguments.source) as source, open(arguments.target, "w") as target:
    table = None
    for line in source:
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r"\s*(cell_rise|cell_fall)\(", line)
        if match:
            table = match.group(1)
        if table and timing_type == "rising_edge" and line.lstrip().startswith("values("):
            rows = re.findall(r'"([^"]*)"', line)
            later = ", ".join('"' + ", ".join(f"{float(number) + arguments.ps:.5f}" for number in row.split(","))
                              + '"' for row in rows)
            line = line[:line.index("values(")] + f"values({later});\n"
            changed += 1
            table = None
        if line.strip() == "}":
            table = None
        target.write(line)

if changed == 0:
    raise SystemExit("no clock-to-output tables found")
print(f"{changed} clock-to-output tables {arguments.ps:+.1f} ps")
