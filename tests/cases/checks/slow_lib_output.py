#!/usr/bin/env python3
# ============================================================================
# slow_lib_output.py
# Copies a block Liberty with one output made slower
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", default="rt_close", help="output whose clock-to-out grows")
parser.add_argument("--add", type=float, default=200.0, help="ps added to every delay value")
arguments = parser.parse_args()

text = open(arguments.source).read()
start = text.find(f'pin("{arguments.pin}")')
end = text.find("pin(", start + 4)
if start < 0 or "rising_edge" not in text[start:end]:
    sys.exit(f"{arguments.source} has no clocked output {arguments.pin}")


def slower(match):
    values = ",".join(f"{float(value) + arguments.add:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


group = re.sub(r'(cell_(?:rise|fall)\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)',
               slower, text[start:end])
open(arguments.target, "w").write(text[:start] + group + text[end:])
print(f"{arguments.pin} clock-to-out raised by {arguments.add:.0f} ps")
