#!/usr/bin/env python3
# ============================================================================
# alter_node.py
# Sign-off run copy with one voltage node altered
# ============================================================================

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Copy the ir inputs of a sign-off run into a new folder and alter the worst node of one "
                    "rail's voltage file, for the IR scale check.")
    parser.add_argument("run", type=Path, help="output folder of a sign-off run")
    parser.add_argument("out", type=Path, help="new run folder")
    parser.add_argument("--net", default="VDD")
    change = parser.add_mutually_exclusive_group()
    change.add_argument("--shift-mv", type=float, default=0.05, help="extra drop of the worst node, mV")
    change.add_argument("--drop", action="store_true", help="leave the worst node out instead")
    args = parser.parse_args()

    source = args.run / "ir" / f"{args.net}.voltage.csv"
    lines = source.read_text().splitlines(keepends=True)
    if len(lines) < 2:
        sys.exit(f"{source} holds no node")
    volts = [float(line.rsplit(",", 1)[1]) for line in lines[1:]]
    worst = 1 + (volts.index(min(volts)) if args.net == "VDD" else volts.index(max(volts)))

    # The database and the solve's inputs stay linked to the real run
    (args.out / "ir").mkdir(parents=True, exist_ok=True)
    for name in ("layout", "report.json", f"ir/{args.net}.tcl"):
        link = args.out / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to((args.run / name).resolve())

    if args.drop:
        said = f"left out line {worst + 1}: {lines[worst].strip()}"
        del lines[worst]
    else:
        name, value = lines[worst].rstrip("\n").rsplit(",", 1)
        shift = args.shift_mv / 1000.0 * (-1.0 if args.net == "VDD" else 1.0)
        lines[worst] = f"{name},{float(value) + shift:.6f}\n"
        said = f"line {worst + 1}: {value} V to {float(value) + shift:.6f} V on {name.split(',')[0]}"
    (args.out / "ir" / f"{args.net}.voltage.csv").write_text("".join(lines))
    print(f"{args.out / 'ir' / (args.net + '.voltage.csv')}: {said}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
