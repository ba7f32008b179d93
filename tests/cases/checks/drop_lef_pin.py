#!/usr/bin/env python3
# ============================================================================
# drop_lef_pin.py
# Copies a block LEF with one pin left out
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", default="rt_stall", help="pin to leave out")
arguments = parser.parse_args()

text = open(arguments.source).read()
pattern = re.compile(rf"^  PIN {re.escape(arguments.pin)}\n.*?^  END {re.escape(arguments.pin)}\n", re.S | re.M)
text, count = pattern.subn("", text)
if count != 1:
    sys.exit(f"{arguments.source} has {count} pins named {arguments.pin}")
open(arguments.target, "w").write(text)
print(f"left out pin {arguments.pin}")
