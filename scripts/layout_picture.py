#!/usr/bin/env python3
# usage: $PYTHON_EXE scripts/layout_picture.py DATABASE.odb PICTURE.png [--width 800] [--small SMALL.png]
import argparse
import os
import pathlib
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

# fill and frame colours of the drawn layers, in drawing order
LAYERS = [
    ("cells", db.LayerInfo(2, 0), 0xdde4ec, 0xa9b8ca),
    ("macros", db.LayerInfo(3, 0), 0xf4a261, 0x8c3d0f),
    ("straps", db.LayerInfo(4, 0), 0x6a3d9a, 0x6a3d9a),
    ("die", db.LayerInfo(1, 0), None, 0x303030),
]
STRAP_LAYERS = ("M5", "M6", "M7", "M8", "M9")


def export_def(database, definition):
    script = definition.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_def {definition}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                   check=True, stdout=subprocess.DEVNULL)


# every master of the DEF that has a LEF of its own in the kit is a macro
def macro_lefs(definition, lef_directory):
    masters = set()
    inside = False
    with open(definition) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    return sorted(str(lef_directory / f"{name}.lef") for name in masters if (lef_directory / f"{name}.lef").exists())


def read_def(definition, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.produce_net_names = True
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(str(definition), options)
    return layout


def picture_layout(layout, macro_names, strap_layers=STRAP_LAYERS):
    top = layout.top_cell()
    picture = db.Layout()
    picture.dbu = layout.dbu
    cell = picture.create_cell(top.name)
    index = {name: picture.layer(info) for name, info, _, _ in LAYERS}

    # instance outlines by kind, vias aside
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA"):
            continue
        kind = "macros" if name in macro_names else "cells"
        cell.shapes(index[kind]).insert(instance.bbox(outline))

    # supply straps from the special nets, both rails alike because a pair merges at this scale
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.name not in strap_layers:
            continue
        for shape in top.shapes(layer).each():
            if shape.property(1) in ("VDD", "VSS"):
                cell.shapes(index["straps"]).insert(shape.polygon)

    cell.shapes(index["die"]).insert(top.bbox())
    return picture


# the view takes the layout over, so one view draws every size
def render(picture, pictures):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for name, info, fill, frame in LAYERS:
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = frame
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    box = view.active_cellview().cell.dbbox()
    margin = 0.02 * box.width()
    box = box.enlarged(margin, margin)
    for png, width in pictures:
        height = round(width * box.height() / box.width())
        view.save_image_with_options(str(png), width, height, 0, 3, 0, box, False)
        print(f"{png}: {width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--small")
    parser.add_argument("--small-width", type=int, default=400)
    parser.add_argument("--lef", action="append", default=[], help="further macro LEF, for example a partition's")
    parser.add_argument("--straps", default=",".join(STRAP_LAYERS),
                        help="supply layers drawn, comma-separated; a top's M8 and M9 hide everything under them")
    arguments = parser.parse_args()

    # Paths are taken from the caller's folder. KLayout would read a relative
    # LEF path from the DEF's folder and leave the macro blank without a word.
    database = pathlib.Path(arguments.database).resolve()
    arguments.picture = str(pathlib.Path(arguments.picture).resolve())
    if arguments.small:
        arguments.small = str(pathlib.Path(arguments.small).resolve())
    arguments.lef = [str(pathlib.Path(path).resolve()) for path in arguments.lef]
    for path in [database] + [pathlib.Path(path) for path in arguments.lef]:
        if not path.exists():
            sys.exit(f"{path} not found")
    root = pathlib.Path(__file__).resolve().parents[1]
    os.chdir(root)
    work = pathlib.Path("build") / "layout_picture"
    work.mkdir(parents=True, exist_ok=True)
    definition = work / f"{database.parent.name}_{database.stem}.def"
    export_def(database, definition)

    lef_directory = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    cell_lefs = [str(lef_directory / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    macros = macro_lefs(definition, lef_directory) + arguments.lef
    layout = read_def(definition, [str(lef_directory / "asap7_tech_1x_201209.lef")] + cell_lefs + macros)
    picture = picture_layout(layout, {pathlib.Path(path).stem for path in macros}, tuple(arguments.straps.split(",")))

    pathlib.Path(arguments.picture).parent.mkdir(parents=True, exist_ok=True)
    pictures = [(arguments.picture, arguments.width)]
    if arguments.small:
        pictures.append((arguments.small, arguments.small_width))
    render(picture, pictures)


if __name__ == "__main__":
    main()
