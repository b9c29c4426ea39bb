#!/usr/bin/env python3
# usage: $PYTHON_EXE scripts/ir_maps.py --workload NAME PARTITION_RUN TOP_RUN [--workload ...] --out doc/images
import argparse
import math
import os
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from ir_instances import INSTANCES, RAILS, SUPPLY_V, RunError, read_voltages, run_summary  # noqa: E402

# limits at the run's power, in % of the supply
LIMIT_PCT = {"partition": 0.6, "top": 1.8, "block": 2.4}
BIN_UM = {"partition": 1.0, "top": 2.0, "block": 2.0}
PIXELS_PER_UM = {"partition": 2.5, "top": 1.2, "block": 1.2}
BUMP_PITCH_UM = 50.0
BUMP_OFFSET_UM = 25.0
BUMP_PAD_UM = 20.0

# viridis up to the limit, then orange to dark red above it
BELOW = [0x440154, 0x3b528b, 0x21918c, 0x5ec962, 0xfde725]
ABOVE = [0xfdae61, 0xf46d43, 0xd73027, 0x7f0000]
SHADES = 40
GREY = 0xd0d0d0
INK = 0x202020


def die_and_components(definition, wanted):
    die = None
    units = 1000.0
    components = {}
    statement = ""
    inside = False
    try:
        with open(definition) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [float(value) / units for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    statement += line
                    if ";" not in line:
                        continue
                    fields = statement.split()
                    statement = ""
                    if len(fields) < 3 or fields[2] not in wanted:
                        continue
                    found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                      " ".join(fields))
                    if not found:
                        raise RunError(f"{definition}: {fields[1]} is not placed")
                    x, y = float(found.group(1)) / units, float(found.group(2)) / units
                    components[fields[1].replace("\\", "")] = (fields[2], x, y, found.group(3))
    except OSError as error:
        raise RunError(f"{definition}: {error.strerror}")
    if die is None:
        raise RunError(f"{definition}: no DIEAREA")
    return die, components


# every master with a LEF of its own in the kit is a macro
def kit_macros(lef_directory):
    lefs = {lef.stem: lef for lef in pathlib.Path(lef_directory).glob("*.lef")}
    if not lefs:
        raise RunError(f"no LEF in {lef_directory}")
    return lefs


def macro_sizes(components, lefs):
    sizes = {}
    for master in {value[0] for value in components.values()}:
        if master not in lefs:
            continue
        found = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lefs[master].read_text())
        if not found:
            raise RunError(f"{lefs[master]}: no SIZE")
        sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


# A macro's supply pins come as one row at its centre, so a macro is drawn
# as its outline at its worst pin drop, and cells as the worst pin in a bin.
def outlines(components, sizes, drops, path):
    boxes = []
    for name, (master, x, y, orientation) in components.items():
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name not in drops:
            raise RunError(f"{path}: no supply pin of {name}")
        boxes.append(((x, y, x + width, y + height), drops[name]))
    return boxes


def worst_by_instance(rows):
    drops = {}
    for name, _, _, drop in rows:
        name = name.replace("\\", "")
        drops[name] = max(drop, drops.get(name, drop))
    return drops


def cell_points(rows, excluded):
    kept = [(x, y, drop) for name, x, y, drop in rows if name.replace("\\", "") not in excluded]
    return np.array(kept, dtype=float).reshape(-1, 3)


def raster(die, step, points, boxes):
    x0, y0, x1, y1 = die
    columns = math.ceil((x1 - x0) / step)
    lines = math.ceil((y1 - y0) / step)
    grid = np.full(columns * lines, -np.inf)
    if len(points):
        column = np.clip(((points[:, 0] - x0) / step).astype(int), 0, columns - 1)
        line = np.clip(((points[:, 1] - y0) / step).astype(int), 0, lines - 1)
        np.maximum.at(grid, line * columns + column, points[:, 2])
    grid = grid.reshape(lines, columns)
    centres_x = x0 + (np.arange(columns) + 0.5) * step
    centres_y = y0 + (np.arange(lines) + 0.5) * step
    for (bx0, by0, bx1, by1), drop in boxes:
        across = (centres_x >= bx0) & (centres_x < bx1)
        up = (centres_y >= by0) & (centres_y < by1)
        grid[np.ix_(up, across)] = np.maximum(grid[np.ix_(up, across)], drop)
    grid[np.isneginf(grid)] = np.nan
    return grid


def blend(anchors, fraction):
    position = fraction * (len(anchors) - 1)
    low = min(int(position), len(anchors) - 2)
    weight = position - low
    channels = []
    for shift in (16, 8, 0):
        a = (anchors[low] >> shift) & 0xff
        b = (anchors[low + 1] >> shift) & 0xff
        channels.append(round(a + (b - a) * weight))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def palette(limit_mv, top_mv):
    below = max(1, round(SHADES * limit_mv / top_mv))
    above = max(1, SHADES - below)
    colours = [blend(BELOW, index / max(1, below - 1)) for index in range(below)]
    colours += [blend(ABOVE, index / max(1, above - 1)) for index in range(above)]
    edges = [limit_mv * index / below for index in range(below)]
    edges += [limit_mv + (top_mv - limit_mv) * index / above for index in range(above)]
    return colours, np.array(edges + [top_mv])


def nice_step(span, count=5):
    raw = span / count
    power = 10 ** math.floor(math.log10(raw))
    return next(factor * power for factor in (1, 2, 2.5, 5, 10) if factor * power >= raw)


def draw(path, title, grid, die, step, limit_pct, bumps, rail, pixels_per_um):
    limit_mv = limit_pct / 100.0 * SUPPLY_V * 1000.0
    worst = float(np.nanmax(grid))
    top_mv = max(worst, limit_mv) * 1.1
    colours, edges = palette(limit_mv, top_mv)
    shade = np.clip(np.searchsorted(edges, grid, side="right") - 1, 0, len(colours) - 1)

    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("map")
    layers = [picture.layer(100 + index, 0) for index in range(len(colours))]
    empty = picture.layer(1, 0)
    ink = picture.layer(2, 0)
    frame = picture.layer(3, 0)
    text_size = 12.0 / pixels_per_um
    generator = db.TextGenerator.default_generator()

    def text(string, x, y, size=text_size, right=False):
        region = generator.text(string, picture.dbu, size / 0.7)
        width = region.bbox().width() * picture.dbu
        shift = db.DCplxTrans(1.0, 0, False, x - (width if right else 0.0), y)
        cell.shapes(ink).insert(region.transformed(shift.to_itrans(picture.dbu)))

    # drop map, one box per run of equal shade along a line of bins
    x0, y0, x1, y1 = die
    lines, columns = grid.shape
    for line in range(lines):
        start = 0
        for column in range(1, columns + 1):
            if column < columns and (np.isnan(grid[line, column]) == np.isnan(grid[line, start])
                                     and shade[line, column] == shade[line, start]):
                continue
            box = db.DBox(x0 + start * step, y0 + line * step,
                          min(x1, x0 + column * step), min(y1, y0 + (line + 1) * step))
            layer = empty if np.isnan(grid[line, start]) else layers[shade[line, start]]
            cell.shapes(layer).insert(box)
            start = column
    cell.shapes(frame).insert(db.DBox(x0, y0, x1, y1))

    for bx, by in bumps:
        half = BUMP_PAD_UM / 2
        cell.shapes(frame).insert(db.DBox(bx - half, by - half, bx + half, by + half))

    # colour scale, mV on the left and % of the supply on the right
    height = y1 - y0
    bar_height = min(height, 120.0)
    bar_x = x1 + 4.5 * text_size
    bar_width = 1.5 * text_size
    bar_y = y0 + (height - bar_height) / 2
    scale = bar_height / top_mv
    for index, colour_layer in enumerate(layers):
        cell.shapes(colour_layer).insert(db.DBox(bar_x, bar_y + edges[index] * scale,
                                                 bar_x + bar_width, bar_y + edges[index + 1] * scale))
    cell.shapes(frame).insert(db.DBox(bar_x, bar_y, bar_x + bar_width, bar_y + bar_height))
    tick = 0.4 * text_size
    step_mv = nice_step(top_mv)
    value = 0.0
    while value <= top_mv + 1e-9:
        y = bar_y + value * scale
        cell.shapes(ink).insert(db.DBox(bar_x - tick, y - 0.05 * text_size, bar_x, y + 0.05 * text_size))
        text(f"{value:g}", bar_x - 1.4 * tick, y - 0.35 * text_size, right=True)
        value += step_mv
    top_pct = 100.0 * top_mv / (SUPPLY_V * 1000.0)
    step_pct = nice_step(top_pct)
    value = 0.0
    while value <= top_pct + 1e-9:
        y = bar_y + value / 100.0 * SUPPLY_V * 1000.0 * scale
        right = bar_x + bar_width
        cell.shapes(ink).insert(db.DBox(right, y - 0.05 * text_size, right + tick, y + 0.05 * text_size))
        text(f"{value:g}", right + 1.4 * tick, y - 0.35 * text_size)
        value += step_pct
    text("mV", bar_x - 1.4 * tick, bar_y + bar_height + 0.6 * text_size, right=True)
    text("%", bar_x + bar_width + 1.4 * tick, bar_y + bar_height + 0.6 * text_size)
    limit_y = bar_y + limit_mv * scale
    cell.shapes(ink).insert(db.DBox(bar_x - 2 * tick, limit_y - 0.15 * text_size,
                                    bar_x + bar_width + 2 * tick, limit_y + 0.15 * text_size))
    text(f"limit {limit_pct:g}%", bar_x + bar_width + 4.0 * text_size, limit_y - 0.35 * text_size)

    # title, worst drop and key
    lines_above = title + [f"worst {worst:.2f} mV ({100.0 * worst / (SUPPLY_V * 1000.0):.2f}%)"]
    for index, line in enumerate(lines_above):
        text(line, x0, y1 + (1.0 + 1.5 * (len(lines_above) - 1 - index)) * text_size)
    key = "grey: no supply pin"
    if bumps:
        key = f"squares: {rail} bumps, " + key
    text(key, x0, y0 - 1.8 * text_size, size=0.8 * text_size)
    text("drawn by scripts/ir_maps.py", x0, y0 - 3.2 * text_size, size=0.8 * text_size)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    styles = [(layer, colour, colour) for layer, colour in zip(layers, colours)]
    styles += [(empty, GREY, GREY), (frame, None, INK), (ink, INK, INK)]
    for layer, fill, outline in styles:
        info = picture.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = outline
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    box = cell.dbbox().enlarged(2 * text_size, 2 * text_size)
    width = round(box.width() * pixels_per_um)
    image_height = round(box.height() * pixels_per_um)
    path.parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(path), width, image_height, 0, 2, 0, box, False)
    print(f"{path}: {width} x {image_height} pixels, worst {worst:.2f} mV")


def rail_bumps(die, rail):
    x0, y0, x1, y1 = die
    bumps = []
    for i in range(int((x1 - x0) // BUMP_PITCH_UM) + 1):
        for j in range(int((y1 - y0) // BUMP_PITCH_UM) + 1):
            x = x0 + BUMP_OFFSET_UM + BUMP_PITCH_UM * i
            y = y0 + BUMP_OFFSET_UM + BUMP_PITCH_UM * j
            if x < x1 and y < y1 and ((i + j) % 2 == 0) == (rail == "VDD"):
                bumps.append((x, y))
    return bumps


def workload_maps(label, partition_run, top_run, lef_directory, out):
    partition = run_summary(partition_run)
    top = run_summary(top_run)
    if top["workload"] != partition["workload"]:
        raise RunError(f"the top ran {top['workload']} and the partition {partition['workload']}")
    lefs = kit_macros(lef_directory)
    partition_def = pathlib.Path(partition_run) / "layout" / "final.def"
    partition_die, partition_macros = die_and_components(partition_def, set(lefs))
    top_def = pathlib.Path(top_run) / "layout" / "final.def"
    top_die, top_components = die_and_components(top_def, set(lefs) | {partition["design"]})
    sizes = macro_sizes(partition_macros, lefs)
    sizes.update(macro_sizes(top_components, lefs))
    px0, py0, px1, py1 = partition_die
    sizes[partition["design"]] = (px1 - px0, py1 - py0)
    top_macros = {name: value for name, value in top_components.items() if value[0] != partition["design"]}
    origins = {}
    for instance in INSTANCES:
        if instance not in top_components or top_components[instance][0] != partition["design"]:
            raise RunError(f"{top_def}: no {partition['design']} named {instance}")
        _, x, y, orientation = top_components[instance]
        if orientation != "N":
            raise RunError(f"{top_def}: {instance} is placed {orientation}, and the map places R0 only")
        origins[instance] = (x - px0, y - py0)

    maps = []
    for rail in RAILS:
        partition_rows = read_voltages(partition_run, rail)
        top_rows = read_voltages(top_run, rail)
        partition_path = pathlib.Path(partition_run) / "ir" / f"{rail}.voltage.csv"
        top_path = pathlib.Path(top_run) / "ir" / f"{rail}.voltage.csv"
        partition_drops = worst_by_instance(partition_rows)
        top_drops = worst_by_instance(top_rows)
        partition_points = cell_points(partition_rows, set(partition_macros))
        partition_boxes = outlines(partition_macros, sizes, partition_drops, partition_path)
        top_points = cell_points(top_rows, set(top_components))
        top_boxes = outlines(top_components, sizes, top_drops, top_path)
        bumps = rail_bumps(top_die, rail)
        name = rail.lower()

        grid = raster(partition_die, BIN_UM["partition"], partition_points, partition_boxes)
        maps.append((out / f"ir_partition_{name}_{label}.png",
                     [f"{partition['design']} {rail}, {partition['workload']}", f"run {partition_run}"],
                     grid, partition_die, BIN_UM["partition"], LIMIT_PCT["partition"], [], rail,
                     PIXELS_PER_UM["partition"]))

        grid = raster(top_die, BIN_UM["top"], top_points, top_boxes)
        maps.append((out / f"ir_top_{name}_{label}.png",
                     [f"{top['design']} {rail}, {top['workload']}", f"run {top_run}"],
                     grid, top_die, BIN_UM["top"], LIMIT_PCT["top"], bumps, rail, PIXELS_PER_UM["top"]))

        # each instance's own drop on top of the top's drop at its pins
        points = [top_points]
        boxes = outlines(top_macros, sizes, top_drops, top_path)
        for instance, (x, y) in origins.items():
            pin_drop = top_drops[instance]
            points.append(partition_points + np.array([x, y, pin_drop]))
            for (bx0, by0, bx1, by1), drop in partition_boxes:
                boxes.append(((bx0 + x, by0 + y, bx1 + x, by1 + y), drop + pin_drop))
        grid = raster(top_die, BIN_UM["block"], np.vstack(points), boxes)
        maps.append((out / f"ir_block_{name}_{label}.png",
                     [f"whole block {rail}, {top['workload']}", f"runs {top_run}", f"and {partition_run}"],
                     grid, top_die, BIN_UM["block"], LIMIT_PCT["block"], bumps, rail, PIXELS_PER_UM["block"]))
    return maps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", nargs=3, action="append", required=True,
                        metavar=("NAME", "PARTITION_RUN", "TOP_RUN"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    # Every input is read before the first map is written, so that a failed
    # run leaves no partial set of maps behind.
    maps = []
    try:
        for label, partition_run, top_run in arguments.workload:
            maps += workload_maps(label, partition_run, top_run, arguments.lef_dir, pathlib.Path(arguments.out))
    except RunError as error:
        print(f"FAIL: {error}")
        return 2
    for drawing in maps:
        draw(*drawing)
    return 0


if __name__ == "__main__":
    sys.exit(main())
