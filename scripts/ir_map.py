#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# IR drop map of each rail from a sign-off run
# ============================================================================

import argparse
import csv
import json
import math
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy
import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_sweep  # noqa: E402

NETS = ir_sweep.NETS

BLOCKS_TCL = """read_db {odb}
set block [ord::get_db_block]
set units [expr {{double([$block getDbUnitsPerMicron])}}]
set die [$block getDieArea]
puts "DIE [expr {{[$die xMin] / $units}}] [expr {{[$die yMin] / $units}}]\
 [expr {{[$die xMax] / $units}}] [expr {{[$die yMax] / $units}}]"
foreach inst [$block getInsts] {{
  if {{![[$inst getMaster] isBlock]}} continue
  set box [$inst getBBox]
  puts "BLOCK [$inst getName] [expr {{[$box xMin] / $units}}] [expr {{[$box yMin] / $units}}]\
 [expr {{[$box xMax] / $units}}] [expr {{[$box yMax] / $units}}]"
}}
"""

# Map size in pixels, and colour scale from low to high drop
MAP_WIDTH = 760
MAP_HEIGHT = 440
CELL_PIXELS = 2
LEVELS = 48
SCALE = [(0.00, (48, 18, 59)), (0.20, (65, 105, 225)), (0.40, (30, 200, 200)),
         (0.60, (160, 230, 60)), (0.80, (250, 170, 40)), (1.00, (170, 20, 10))]
NO_NODE = 0xd8d8d8
INK = 0x000000
LIMIT_INK = 0x000000
SHARE_INK = 0xd020d0


class MapError(Exception):
    pass


# ============================================================================
# Report
# ============================================================================

def report_figures(run):
    """{net: figure} of the run's ir check, with its limit."""
    try:
        result = ir_sweep.read_phase(run, run / "signoff.log", {})
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise MapError(f"{run / 'report.json'} cannot be parsed: {error}") from None
    if result["verdict"] == "missing":
        raise MapError(f"{run} holds no sign-off report: {result['problem']}")
    report = json.loads((run / "report.json").read_text())
    figures = {}
    for net in NETS:
        figure = result["nets"].get(net)
        if figure is None:
            raise MapError(f"{run / 'report.json'} has no drop/{net} item in its ir check")
        if not figure["pct"]:
            raise MapError(f"drop/{net} of {run / 'report.json'} gives no drop: {figure['text']}")
        limit = re.search(r"\(at most ([\d.]+)\)", figure["text"])
        figures[net] = {**figure, "limit": float(limit[1]) if limit else None,
                        "supply": figure["mv"] / figure["pct"] * 100.0 / 1000.0}
    return report, figures


def supply_volts(run, figures):
    """Supply of the analysis from the VDD log, else from the report's mV and %."""
    log = run / "ir" / "VDD.log"
    if log.is_file():
        found = re.search(r"^Supply voltage\s*:\s*([-+\d.eE]+) V", log.read_text(), re.M)
        if found and float(found[1]) > 0.0:
            return float(found[1])
    return figures["VDD"]["supply"]


def voltages(path):
    """[(instance, x, y, volts)] of every pin node in a voltage file of analyze_power_grid."""
    if not path.is_file():
        raise MapError(f"{path} is missing")
    nodes = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise MapError(f"{path} does not start with the voltage file's header: {header}")
        for number, row in enumerate(reader, start=2):
            try:
                name, _, _, x, y, volts = row
                nodes.append((name.replace("\\", ""), float(x), float(y), float(volts)))
            except ValueError:
                raise MapError(f"{path}, line {number}, cannot be parsed: {','.join(row)}") from None
    if not nodes:
        raise MapError(f"{path} holds no node")
    return nodes


def layout_outlines(odb):
    """Die box and {instance: box} of every macro and hardened block, in um."""
    if not odb.is_file():
        raise MapError(f"{odb} is missing; the map needs the run's database for the die and the macros")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "blocks.tcl"
        script.write_text(BLOCKS_TCL.format(odb=odb))
        try:
            done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                                  capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise MapError(f"openroad could not read {odb}: {error}") from None
    die, blocks = None, {}
    for line in done.stdout.splitlines():
        words = line.split()
        if words[:1] == ["DIE"]:
            die = tuple(float(value) for value in words[1:])
        elif words[:1] == ["BLOCK"]:
            blocks[words[1].replace("\\", "")] = tuple(float(value) for value in words[2:])
    if die is None:
        raise MapError(f"openroad gave no die box for {odb}: {(done.stderr or done.stdout).strip()[-300:]}")
    return die, blocks


# ============================================================================
# Picture
# ============================================================================

def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            rgb = [round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0


def level_of(drop, top):
    return min(LEVELS - 1, int(drop / top * LEVELS)) if top > 0 else 0


def nice_step(span, count=5):
    raw = span / count
    power = 10.0 ** math.floor(math.log10(raw))
    return next(step * power for step in (1, 2, 2.5, 5, 10) if step * power >= raw)


class Canvas:
    """A klayout view in pixel units: one database unit is a hundredth of a pixel."""

    def __init__(self, width, height):
        self.width, self.height = width, height
        self.layout = kdb.Layout()
        self.layout.dbu = 0.01
        self.cell = self.layout.create_cell("MAP")
        self.layers = []

    def layer(self, rgb, filled=True, line=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, rgb, filled, line))
        return self.cell.shapes(index)

    def to_dbu(self, value):
        return int(round(value / self.layout.dbu))

    def box(self, shapes, x_lo, y_lo, x_hi, y_hi):
        shapes.insert(kdb.DBox(x_lo, y_lo, x_hi, y_hi))

    def text(self, shapes, string, x, y, halign=kdb.HAlign.HAlignLeft, valign=kdb.VAlign.VAlignBottom):
        text = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
        text.halign, text.valign = halign, valign
        shapes.insert(text)

    def save(self, path):
        view = klay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                           ("default-font-size", "1"), ("text-color", "#000000"), ("apply-text-trans", "false"),
                           ("text-point-mode", "false"), ("bitmap-oversampling", "1")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.max_hier()

        # Later layers are drawn on top. The view's default entries are cleared first, since their
        # hatch would show through the hollow frames.
        view.clear_layers()
        for index, rgb, filled, line in self.layers:
            node = klay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = node.frame_color = rgb
            node.dither_pattern = 0 if filled else 1
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(str(path), self.width, self.height, 1, 1, 0,
                                     kdb.DBox(0, 0, self.width, self.height), False)


def drops_of(nodes, net, supply):
    """Names, x, y and drop in mV of every node."""
    reference = supply if net == "VDD" else 0.0
    names = numpy.array([node[0] for node in nodes])
    xs = numpy.array([node[1] for node in nodes])
    ys = numpy.array([node[2] for node in nodes])
    drops = numpy.abs(numpy.array([node[3] for node in nodes]) - reference) * 1000.0
    return names, xs, ys, drops


def draw(path, level, net, run_name, nodes, die, blocks, supply, scale, share, limit):
    """Drops are in mV at the drawn power; share and limit are in % of the supply at that power."""
    names, xs, ys, drops = nodes
    worst = int(numpy.argmax(drops))
    worst_mv = float(drops[worst])
    percent_mv = supply * 10.0
    top_mv = max(worst_mv, share * percent_mv)
    axis_mv = max(top_mv, limit * percent_mv)

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    zoom = min(MAP_WIDTH / die_width, MAP_HEIGHT / die_height)
    map_width, map_height = die_width * zoom, die_height * zoom
    cell = CELL_PIXELS / zoom
    margin, line = 16, 15
    bar_width, bar_height = 560, 12
    legend_height = 10 + line + 4 + bar_height + 4 + line + 6 + line + 6 + 3 * line
    width = int(math.ceil(max(map_width, 780) + 2 * margin))
    height = int(math.ceil(2 * margin + 3 * line + 10 + map_height + legend_height))
    canvas = Canvas(width, height)
    map_x, map_y = margin, height - margin - 3 * line - 10 - map_height

    def at(x, y):
        return map_x + (x - die[0]) * zoom, map_y + (y - die[1]) * zoom

    def pixel_box(box):
        x_lo, y_lo = at(box[0], box[1])
        x_hi, y_hi = at(box[2], box[3])
        return kdb.Box(canvas.to_dbu(x_lo), canvas.to_dbu(y_lo), canvas.to_dbu(x_hi), canvas.to_dbu(y_hi))

    # Worst node of each cell, and each block's own node
    block_mv = {}
    for name, value in zip(names, drops):
        if name in blocks:
            block_mv[name] = max(block_mv.get(name, 0.0), float(value))
    in_cells = ~numpy.isin(names, list(blocks))
    columns = int(math.ceil(die_width / cell))
    rows = int(math.ceil(die_height / cell))
    column = numpy.clip(((xs[in_cells] - die[0]) / cell).astype(int), 0, columns - 1)
    row = numpy.clip(((ys[in_cells] - die[1]) / cell).astype(int), 0, rows - 1)
    grid = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(grid, (row, column), drops[in_cells])

    # Drop map by colour level
    regions = [kdb.Region() for _ in range(LEVELS)]
    for row_index, column_index in zip(*numpy.nonzero(grid >= 0.0)):
        regions[level_of(grid[row_index, column_index], top_mv)].insert(
            pixel_box((die[0] + column_index * cell, die[1] + row_index * cell,
                       die[0] + (column_index + 1) * cell, die[1] + (row_index + 1) * cell)))
    covered = kdb.Region()
    for name, box in blocks.items():
        if name in block_mv:
            regions[level_of(block_mv[name], top_mv)].insert(pixel_box(box))
        covered.insert(pixel_box(box))
    die_box = pixel_box(die)
    empty = kdb.Region(die_box)
    for region in regions:
        region.merge()
        empty -= region
    canvas.layer(NO_NODE).insert(empty - covered)
    levels = [canvas.layer(colour((index + 0.5) / LEVELS)) for index in range(LEVELS)]
    for shapes, region in zip(levels, regions):
        shapes.insert(region)

    # Outlines, block names and the worst point
    frames = canvas.layer(0x404040, filled=False)
    ink = canvas.layer(INK)
    labels = canvas.layer(INK)
    frames.insert(die_box)
    for name, box in blocks.items():
        frames.insert(pixel_box(box))
        x_lo, _ = at(box[0], box[1])
        x_hi, y_hi = at(box[2], box[3])
        for label in (f"{name} {block_mv[name]:.2f} mV" if name in block_mv else name, name):
            if len(label) * 9 + 10 < x_hi - x_lo:
                canvas.text(labels, label, (x_lo + x_hi) / 2, y_hi - 4, kdb.HAlign.HAlignCenter,
                            kdb.VAlign.VAlignTop)
                break
    worst_x, worst_y = at(xs[worst], ys[worst])
    for size, shapes in ((2.0, ink), (1.0, canvas.layer(0xffffff))):
        arm = kdb.Region()
        for x_lo, y_lo, x_hi, y_hi in ((worst_x - 12, worst_y - size / 2, worst_x - 5, worst_y + size / 2),
                                       (worst_x + 5, worst_y - size / 2, worst_x + 12, worst_y + size / 2),
                                       (worst_x - size / 2, worst_y - 12, worst_x + size / 2, worst_y - 5),
                                       (worst_x - size / 2, worst_y + 5, worst_x + size / 2, worst_y + 12)):
            arm.insert(kdb.Box(canvas.to_dbu(x_lo - size / 2), canvas.to_dbu(y_lo), canvas.to_dbu(x_hi + size / 2),
                               canvas.to_dbu(y_hi)) if x_hi - x_lo > y_hi - y_lo else
                       kdb.Box(canvas.to_dbu(x_lo), canvas.to_dbu(y_lo - size / 2), canvas.to_dbu(x_hi),
                               canvas.to_dbu(y_hi + size / 2)))
        ring = kdb.Region(kdb.Box(canvas.to_dbu(worst_x - 4 - size), canvas.to_dbu(worst_y - 4 - size),
                                  canvas.to_dbu(worst_x + 4 + size), canvas.to_dbu(worst_y + 4 + size)))
        ring -= ring.sized(-canvas.to_dbu(2 * size))
        shapes.insert(arm + ring)

    # Title
    pct = worst_mv / percent_mv
    title_y = height - margin
    canvas.text(labels, f"{level}  {net}  static IR drop at {scale:g} x the workload's power  run {run_name}",
                margin, title_y, valign=kdb.VAlign.VAlignTop)
    canvas.text(labels, f"worst {worst_mv:.2f} mV = {pct:.3f} % of {supply:.2f} V"
                        f"  at ({xs[worst]:.2f}, {ys[worst]:.2f}) um", margin, title_y - line,
                valign=kdb.VAlign.VAlignTop)
    canvas.text(labels, f"on {names[worst]}", margin, title_y - 2 * line, valign=kdb.VAlign.VAlignTop)

    # Colour bar up to the larger of the worst drop and the share, axis on to the limit
    bar_x, bar_y = margin + 16, map_y - 10 - line - 4 - bar_height
    colour_width = bar_width * top_mv / axis_mv
    for index, shapes in enumerate(levels):
        canvas.box(shapes, bar_x + colour_width * index / LEVELS, bar_y,
                   bar_x + colour_width * (index + 1) / LEVELS, bar_y + bar_height)
    canvas.box(frames, bar_x, bar_y, bar_x + bar_width, bar_y + bar_height)

    # Ticks, mV above and % of the supply below
    for span, top, above in ((axis_mv, top_mv, True), (axis_mv / percent_mv, top_mv / percent_mv, False)):
        step = min(nice_step(span, 6), nice_step(top, 3))
        while bar_width * step / span < 9 * max(len(f"{index * step:g}")
                                                for index in range(int(span / step + 1e-6) + 1)) + 8:
            step = nice_step(step * 1.01, 1)
        for index in range(int(span / step + 1e-6) + 1):
            value = index * step
            x = bar_x + bar_width * value / span
            if above:
                canvas.box(ink, x - 0.5, bar_y + bar_height, x + 0.5, bar_y + bar_height + 3)
                canvas.text(labels, f"{value:g}", x, bar_y + bar_height + 4, kdb.HAlign.HAlignCenter)
            else:
                canvas.box(ink, x - 0.5, bar_y - 3, x + 0.5, bar_y)
                canvas.text(labels, f"{value:g}", x, bar_y - 4, kdb.HAlign.HAlignCenter, kdb.VAlign.VAlignTop)
    canvas.text(labels, "mV", bar_x + bar_width + 22, bar_y + bar_height + 4)
    canvas.text(labels, f"% of {supply:.2f} V", bar_x + bar_width + 22, bar_y - 4, valign=kdb.VAlign.VAlignTop)

    # Marks of the limit and the share, keyed below the bar
    key_y = bar_y - 4 - line - 6
    key_x = bar_x
    for value, rgb, label in ((limit, LIMIT_INK, f"limit {limit:g} % (specification, at {scale:g} x)"),
                              (share, SHARE_INK, f"{level} share {share:g} % ({share / scale:g} % at 1 x)")):
        shapes = canvas.layer(rgb)
        x = bar_x + bar_width * value * percent_mv / axis_mv
        canvas.box(shapes, x - 1.5, bar_y - 4, x + 1.5, bar_y + bar_height + 4)
        canvas.box(shapes, key_x, key_y - 11, key_x + 3, key_y)
        canvas.text(labels, label, key_x + 8, key_y, valign=kdb.VAlign.VAlignTop)
        key_x += 8 + 9 * len(label) + 30

    # Notes
    note_y = key_y - line - 6
    canvas.text(labels, f"Drops of the run's own solve times {scale:g}, as a static drop scales with the power.",
                margin, note_y, valign=kdb.VAlign.VAlignTop)
    canvas.text(labels, f"Each {cell:.2f} um cell shows its worst pin node, and each macro or block its own "
                        "supply node.", margin, note_y - line, valign=kdb.VAlign.VAlignTop)
    canvas.text(labels, "Grey: no node. Drawn by scripts/ir_map.py from the run's ir check.", margin,
                note_y - 2 * line, valign=kdb.VAlign.VAlignTop)
    canvas.save(path)


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Draw the static IR drop of each rail of a sign-off run, from its own ir check, as one PNG "
                    "a rail.")
    parser.add_argument("run", type=Path, help="output folder of a sign-off run (report.json, ir/, layout/)")
    parser.add_argument("--name", required=True, help="run name printed on the picture, for example S10")
    parser.add_argument("--out", type=Path, required=True, help="folder for ir_LEVEL_NET.png")
    parser.add_argument("--scale", type=float, default=1.25,
                        help="power of the map over the workload's power, applied to the solved drops")
    parser.add_argument("--limit", type=float, default=3.0,
                        help="specification's limit on the static drop at the scaled power, %% of the supply")
    args = parser.parse_args()
    if args.scale <= 0.0 or args.limit <= 0.0:
        parser.error("--scale and --limit must be positive")

    try:
        report, figures = report_figures(args.run)
        level = report.get("top") or report.get("name")
        die, blocks = layout_outlines(args.run / "layout" / "final.odb")
        supply = supply_volts(args.run, figures)
        args.out.mkdir(parents=True, exist_ok=True)
        for net in NETS:
            figure = figures[net]
            nodes = voltages(args.run / "ir" / f"{net}.voltage.csv")
            outside = [node for node in nodes if not (die[0] - 1e-3 <= node[1] <= die[2] + 1e-3
                                                      and die[1] - 1e-3 <= node[2] <= die[3] + 1e-3)]
            if outside:
                raise MapError(f"{len(outside)} nodes of {net} lie off the die of {args.run}, "
                               f"for example {outside[0][0]} at ({outside[0][1]}, {outside[0][2]})")

            # The voltage file must hold the report's own worst point, at the workload's power
            names, xs, ys, drops = drops_of(nodes, net, supply)
            worst = int(numpy.argmax(drops))
            pct = drops[worst] / (supply * 10.0)
            if abs(pct - figure["pct"]) > 0.002:
                raise MapError(f"{net}: the worst drop of {args.run / 'ir' / (net + '.voltage.csv')}, "
                               f"{pct:.4f} %, is not the report's {figure['pct']} %")
            if figure["limit"] is None:
                raise MapError(f"drop/{net} of {args.run / 'report.json'} states no limit: {figure['text']}")

            share = figure["limit"] * args.scale
            path = args.out / f"ir_{level}_{net.lower()}.png"
            draw(path, level, net, args.name, (names, xs, ys, drops * args.scale), die, blocks, supply,
                 args.scale, share, args.limit)
            print(f"{path}: at {args.scale:g} x worst {drops[worst] * args.scale:.2f} mV ({pct * args.scale:.3f} %) "
                  f"at ({xs[worst]:.2f}, {ys[worst]:.2f}) um on {names[worst]}, share {share:g} %, "
                  f"limit {args.limit:g} %; report at 1 x: {figure['text']}")
    except MapError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
