#!/usr/bin/env python3
# ============================================================================
# bump_map.py
# Bump feed points on M9 for each bump-grid phase
# ============================================================================

import argparse
import json
import math
import os
import sys

PITCH = 50.0
LANDING = 16.0
STEP = 5.0
NETS = ("VDD", "VSS")


# ============================================================================
# Strap map
# ============================================================================

def load_map(path):
    with open(path) as handle:
        data = json.load(handle)
    straps = {}
    for key, boxes in data["straps"].items():
        net, layer = key.split()
        straps[(net, layer)] = [tuple(box) for box in boxes]
    return data["die"], data["regions"], straps


def other(net):
    return NETS[1] if net == NETS[0] else NETS[0]


# ============================================================================
# Bumps and feed points
# ============================================================================

def bumps(die, phase_x, phase_y, first):
    """Bumps whose center lies on the die, as (x, y, net)."""
    x_lo, y_lo, x_hi, y_hi = die
    result = []
    row = 0
    while y_lo + phase_y + row * PITCH <= y_hi + 1e-6:
        column = 0
        while x_lo + phase_x + column * PITCH <= x_hi + 1e-6:
            net = first if (row + column) % 2 == 0 else other(first)
            result.append((x_lo + phase_x + column * PITCH, y_lo + phase_y + row * PITCH, net))
            column += 1
        row += 1
    return result


def landing(die, x, y):
    half = LANDING / 2.0
    return (max(x - half, die[0]), max(y - half, die[1]),
            min(x + half, die[2]), min(y + half, die[3]))


def feed_points(die, straps, x, y, net):
    """Crossings of the net's M9 and M8 straps under the bump's landing."""
    area = landing(die, x, y)
    points = []
    for m9 in straps[(net, "M9")]:
        strap_x = (m9[0] + m9[2]) / 2.0
        if not area[0] <= strap_x <= area[2]:
            continue
        for m8 in straps[(net, "M8")]:
            strap_y = (m8[1] + m8[3]) / 2.0
            if (area[1] <= strap_y <= area[3] and m8[0] <= strap_x <= m8[2]
                    and m9[1] <= strap_y <= m9[3]):
                points.append((round(strap_x, 3), round(strap_y, 3)))
    return sorted(points)


def sources(die, straps, phase_x, phase_y, first, corner=None):
    result = {net: [] for net in NETS}
    for x, y, net in bumps(die, phase_x, phase_y, first):
        if corner is None or math.hypot(x - die[0], y - die[1]) <= corner:
            result[net].extend(feed_points(die, straps, x, y, net))
    return result


def region_of(regions, x):
    for name, box in regions.items():
        if box[0] <= x <= box[2]:
            return name
    return "edge"


# ============================================================================
# Output
# ============================================================================

def toml_text(die, straps, phase_x, phase_y, first, corner=None):
    lines = [f"# bump grid phase {phase_x:g} um, {phase_y:g} um, {first} on the first bump"]
    if corner is not None:
        lines.append(f"# only the bumps within {corner:g} um of the lower left corner")
    lines.append("[power]")
    for net, points in sources(die, straps, phase_x, phase_y, first, corner).items():
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")
    return "\n".join(lines) + "\n"


def phases():
    steps = [STEP * index for index in range(int(PITCH / STEP))]
    for phase_x in steps:
        for phase_y in steps:
            for first in NETS:
                yield phase_x, phase_y, first


def sweep(die, regions, straps, directory):
    os.makedirs(directory, exist_ok=True)
    names = list(regions)
    header = ["phase_x", "phase_y", "first", "bumps"]
    header += [f"{name}_{net}" for name in names for net in NETS]
    rows = ["\t".join(header)]
    for phase_x, phase_y, first in phases():
        name = f"phase_x{int(phase_x):02d}_y{int(phase_y):02d}_{first.lower()}.toml"
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(toml_text(die, straps, phase_x, phase_y, first))
        placed = bumps(die, phase_x, phase_y, first)
        counts = {(region, net): 0 for region in names for net in NETS}
        for x, _, net in placed:
            region = region_of(regions, x)
            if region in names:
                counts[(region, net)] += 1
        row = [f"{phase_x:g}", f"{phase_y:g}", first, str(len(placed))]
        row += [str(counts[(region, net)]) for region in names for net in NETS]
        rows.append("\t".join(row))
    with open(os.path.join(directory, "sweep.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    return len(rows) - 1


# ============================================================================
# Checks
# ============================================================================

def check(die, straps):
    """Every bump of every phase has feed points on its own net's straps."""
    errors = []
    for phase_x, phase_y, first in phases():
        for x, y, net in bumps(die, phase_x, phase_y, first):
            points = feed_points(die, straps, x, y, net)
            if not points:
                errors.append(f"phase {phase_x:g} {phase_y:g} {first}: "
                              f"{net} bump at ({x:g}, {y:g}) has no feed point")
            area = landing(die, x, y)
            for px, py in points:
                on_strap = any(box[0] <= px <= box[2] and box[1] <= py <= box[3]
                               for box in straps[(net, "M9")])
                inside = area[0] <= px <= area[2] and area[1] <= py <= area[3]
                if not on_strap or not inside:
                    errors.append(f"phase {phase_x:g} {phase_y:g} {first}: "
                                  f"point ({px}, {py}) is off its {net} landing")
    return errors


def stripes(first, x_lo, x_hi, y_lo, y_hi, width, pitch, offset, vertical):
    """Evenly interleaved straps of both nets, as in the top grid."""
    result = {net: [] for net in NETS}
    start, end = (x_lo, x_hi) if vertical else (y_lo, y_hi)
    position = start + offset
    while position + pitch / 2.0 + width <= end:
        for shift, net in ((0.0, first), (pitch / 2.0, other(first))):
            low = position + shift
            box = (low, y_lo, low + width, y_hi) if vertical else (x_lo, low, x_hi, low + width)
            result[net].append(box)
        position += pitch
    return result


def synthetic_map(m9_pitch):
    die = (0.0, 0.0, 503.01, 126.63)
    regions = {"u_lane0": [0.0, 0.288, 108.0, 126.288], "u_lane1": [118.0, 0.288, 226.0, 126.288],
               "center": [226.0, 0.0, 277.01, 126.63], "u_lane2": [277.01, 0.288, 385.01, 126.288],
               "u_lane3": [395.01, 0.288, 503.01, 126.288]}
    straps = {}
    for net, boxes in stripes("VSS", 0.0, 503.01, 0.261, 126.369, 1.6, m9_pitch, 0.7, True).items():
        straps[(net, "M9")] = boxes
    for net, boxes in stripes("VSS", 0.0, 503.01, 0.27, 126.36, 1.6, 6.0, 0.7, False).items():
        straps[(net, "M8")] = boxes
    return die, regions, straps


def self_test():
    failures = []
    die, regions, straps = synthetic_map(6.0)

    # Two rows at phase_y 30: ten columns, or eleven where phase_x fits 500 um
    for phase_x in (5.0 * index for index in range(10)):
        count = len(bumps(die, phase_x, 30.0, "VDD"))
        expected = 22 if phase_x <= 3.01 else 20
        if count != expected:
            failures.append(f"phase_x {phase_x:g}: {count} bumps, expected {expected}")

    # Checkerboard: u_lane0 holds three VDD bumps at phase_x 0 and two at 10
    for phase_x, expected in ((0.0, 3), (10.0, 2)):
        count = sum(1 for x, _, net in bumps(die, phase_x, 30.0, "VDD")
                    if net == "VDD" and region_of(regions, x) == "u_lane0")
        if count != expected:
            failures.append(f"u_lane0 at phase_x {phase_x:g}: {count} VDD bumps, expected {expected}")

    # The center holds one column, so one VDD bump, at phase_x 40
    count = sum(1 for x, _, net in bumps(die, 40.0, 30.0, "VDD")
                if net == "VDD" and region_of(regions, x) == "center")
    if count != 1:
        failures.append(f"center at phase_x 40: {count} VDD bumps, expected 1")

    # Swapping the assignment swaps every bump
    plain = bumps(die, 15.0, 10.0, "VDD")
    swapped = bumps(die, 15.0, 10.0, "VSS")
    if any(a[:2] != b[:2] or a[2] == b[2] for a, b in zip(plain, swapped)):
        failures.append("VSS-first map is not the VDD-first map with nets swapped")

    # A 6 um strap pitch feeds every landing, a 20 um pitch does not
    if check(die, straps):
        failures.append("6 um M9 pitch leaves a landing without feed points")
    coarse_die, _, coarse_straps = synthetic_map(20.0)
    if not check(coarse_die, coarse_straps):
        failures.append("20 um M9 pitch passed the landing check")
    return failures


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Feed points on M9 under the bumps of one phase of the 50 um bump grid, "
                    "as [power] sources for signoff.")
    parser.add_argument("straps", nargs="?", help="strap map written after the grid (JSON)")
    parser.add_argument("--phase", nargs=2, type=float, metavar=("X", "Y"),
                        help="offset of the bump grid from the die origin, 0 to 50 um")
    parser.add_argument("--first", choices=NETS, default="VDD", help="net of the bump at the phase origin")
    parser.add_argument("--corner", type=float, metavar="UM",
                        help="with --phase, keep only the bumps within this distance of the lower left corner")
    parser.add_argument("--output", metavar="FILE", help="with --phase, write the map to this file under a banner")
    parser.add_argument("--sweep", metavar="DIR", help="write every phase in 5 um steps, both assignments")
    parser.add_argument("--check", action="store_true", help="check every landing of every phase")
    parser.add_argument("--self-test", action="store_true", help="run the built-in cases")
    args = parser.parse_args()

    if args.self_test:
        failures = self_test()
        for failure in failures:
            print(f"FAIL {failure}")
        print("self-test " + ("failed" if failures else "passed"))
        return 1 if failures else 0

    if not args.straps:
        parser.error("a strap map is needed")
    die, regions, straps = load_map(args.straps)

    if args.phase:
        phase_x, phase_y = args.phase
        if not (0.0 <= phase_x < PITCH and 0.0 <= phase_y < PITCH):
            parser.error("phase must lie in [0, 50) um")
        text = toml_text(die, straps, phase_x, phase_y, args.first, args.corner)
        if args.output:
            rule = "# " + "=" * 76
            banner = [rule, f"# {os.path.basename(args.output)}", "# Bump feed points of one grid phase", rule, "",
                      "# Generated by scripts/bump_map.py from the top's strap map. Do not edit.", ""]
            with open(args.output, "w") as handle:
                handle.write("\n".join(banner) + "\n" + text)
        else:
            sys.stdout.write(text)

    if args.sweep:
        count = sweep(die, regions, straps, args.sweep)
        print(f"{count} phase maps in {args.sweep}")

    if args.check:
        errors = check(die, straps)
        for error in errors[:20]:
            print(f"FAIL {error}")
        print(f"landing check {'failed' if errors else 'passed'}: {len(errors)} errors")
        return 1 if errors else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
