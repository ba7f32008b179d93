#!/usr/bin/env python3
# ============================================================================
# drop_reset.py
# RTL copy with one control register left out of reset
# ============================================================================

import argparse
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

# File, the reset lines to find, and what replaces them
MUTANTS = {
    "out_valid": ("rtl/top/fps_out_stream.sv",
                  "    if (!rst_n) begin\n      out_valid <= 1'b0;\n",
                  "    if (!rst_n) begin\n"),
    "mbist_done": ("rtl/top/fps_mbist_ctrl.sv",
                   "      mbist_done       <= 1'b0;\n",
                   ""),
}


def main():
    parser = argparse.ArgumentParser(description="Write an RTL file with one control register left out of reset.")
    parser.add_argument("--register", choices=sorted(MUTANTS), default="out_valid")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan_check", "mutant"))
    args = parser.parse_args()

    source, removed, kept = MUTANTS[args.register]
    with open(os.path.join(ROOT, source)) as handle:
        text = handle.read()
    if text.count(removed) != 1:
        sys.exit(f"reset of {args.register} not found in {source}")

    out = os.path.join(os.path.abspath(args.out), args.register)
    os.makedirs(out, exist_ok=True)
    mutant = os.path.join(out, os.path.basename(source))
    with open(mutant, "w") as handle:
        handle.write(text.replace(removed, kept))
    print(mutant)


if __name__ == "__main__":
    main()
