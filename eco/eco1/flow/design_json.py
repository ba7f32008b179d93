#!/usr/bin/env python3
# ============================================================================
# design_json.py
# Design description of the ECO's patched copy, seen from the repository
# ============================================================================

# The sign-off command reads a design description's paths from the
# repository's root and runs the bench there. The ECO's sign-off must
# read the patched copy's RTL, model, bench and cases, so each path of the
# copy's design.json gets the copy's folder in front, and the bench gets
# the define FPS_CASES_DIR for its case folder (tb/README.rst, section 1,
# in the patched copy). Paths that the copy does not hold (the
# specification, the flow configuration) keep the repository's.

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", type=Path, help="patched copy, relative to the repository's root")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    if args.tree.is_absolute():
        sys.exit("design_json.py: the copy's folder must be relative to the repository's root")

    design = json.loads((args.tree / "design.json").read_text())

    def moved(path):
        full = args.tree / path
        if not full.exists():
            sys.exit(f"design_json.py: {full} does not exist")
        return str(full)

    design["files"] = [moved(p) for p in design["files"]]
    design["inc"] = [moved(p) for p in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(p) for p in bench.get(key) or []]
    design["model"] = moved(design["model"])
    defines = bench.get("defines") or {}
    if not isinstance(defines, dict):
        sys.exit("design_json.py: the bench's defines are not a table")
    defines["FPS_CASES_DIR"] = '"' + str(args.tree / "tests" / "cases") + '/"'
    bench["defines"] = defines

    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
