#!/usr/bin/env python3
"""ECO picture

Draws the cells of an ECO's finished DEF into a PNG: macros dark, kept cells
grey, and the cells that the base DEF does not have in red, so that you see
where the ECO's new cells went. Filler and tap cells are left out.

Usage: eco_picture.py BASE_DEF ECO_DEF PNG [--lef FILE ...] [--width PIXELS]
"""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_components(path):
    units = 1000.0
    die = None
    cells = {}
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = [int(value) / units for value in match.groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section or die is None:
        sys.exit(f"eco_picture: {path} has no COMPONENTS or DIEAREA section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x) / units, int(y) / units, orient)
    return die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    # Cell sizes from the kit's cell LEFs and the macros' own
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, "fakeregfile_32x46.lef")] + args.lef
    missing = [path for path in lefs + [args.base_def, args.eco_def] if not os.path.exists(path)]
    if missing:
        sys.exit(f"eco_picture: missing input {missing[0]}")
    sizes = read_sizes(lefs)

    # Sort the ECO layout's cells into macros, kept and new
    print(f"eco_picture: reading {args.base_def} and {args.eco_def}")
    _, base_cells = read_components(args.base_def)
    die, eco_cells = read_components(args.eco_def)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("outline", "macro", "kept", "new"))}
    top.shapes(layers["outline"]).insert(db.DBox(*die))
    counts = {"macro": 0, "kept": 0, "new": 0}
    unknown = set()
    for name, (master, x, y, orient) in eco_cells.items():
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if width > 5.0 and height > 5.0:
            kind = "macro"
        elif name in base_cells:
            kind = "kept"
        else:
            kind = "new"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    if unknown:
        sys.exit(f"eco_picture: no LEF size for {len(unknown)} masters, such as {sorted(unknown)[0]}")
    if counts["new"] == 0:
        sys.exit("eco_picture: the ECO DEF has no cell that the base DEF lacks")

    # Draw new cells last and strongest
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "eco"
    styles = {"outline": ("#000000", 0), "macro": ("#404040", 0), "kept": ("#c8c8c8", 0), "new": ("#e00000", 0)}
    for kind in ("outline", "macro", "kept", "new"):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind)}/0@{index + 1}"
        color = int(styles[kind][0][1:], 16)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1 if kind == "outline" else 0
        properties.width = 3 if kind == "new" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2.0))
    height = int(args.width * (die[3] - die[1] + 4.0) / (die[2] - die[0] + 4.0))
    view.save_image(args.png_file, args.width, height)
    if not os.path.exists(args.png_file):
        sys.exit("eco_picture: no picture was written")
    print(f"eco_picture: {counts['new']} new, {counts['kept']} kept cells and {counts['macro']} macros; wrote {args.png_file}")


if __name__ == "__main__":
    main()
