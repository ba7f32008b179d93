#!/usr/bin/env python3
# ============================================================================
# drop_spef_nets.py
# Copies a SPEF with some nets left out
# ============================================================================

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--every", type=int, default=50, help="drop every Nth net")
arguments = parser.parse_args()

net_index = 0
dropping = False
dropped = 0
with open(arguments.source) as source, open(arguments.target, "w") as target:
    for line in source:
        if line.startswith("*D_NET"):
            dropping = net_index % arguments.every == 0
            dropped += dropping
            net_index += 1
        if not dropping:
            target.write(line)
        if line.startswith("*END"):
            dropping = False

print(f"dropped {dropped} of {net_index} nets")
