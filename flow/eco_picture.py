#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : ECO cells marked on the top's floorplan
# ============================================================================
# Draws the die, the tiles and the SRAMs of a routed top from its DEF, and a
# marker on every cell that the ECO added, from the ECO stage's cell list.
#
#   flow/eco_picture.py --def build/plane_off/final/mmtp.def \
#       --cells build/plane_off/reports/eco_plane_off.txt --tile-lef TILE.lef \
#       --sram-lef SRAM.lef --out doc/images/mmtp_plane_off.png

import argparse
import re

import klayout.db as db
import klayout.lay as lay

MARK = 2.5  # um, half the side of a cell's marker

GROUPS = [
    ("registers", re.compile(r"plane_off_q|out_value"), "#ff3030"),
    ("repeaters", re.compile(r"repeater"), "#30a0ff"),
    ("hold buffers", re.compile(r"_hold_"), "#ffd030"),
    ("other logic", re.compile(r"."), "#40ff40"),
]


def macro_size(lef_path):
    with open(lef_path) as handle:
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.M)
    return float(found.group(1)), float(found.group(2))


def read_def(path, sizes):
    """Die outline, and the boxes of the tiles and SRAMs, in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.search(r"DIEAREA((?: \( -?\d+ -?\d+ \))+)", text)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", found.group(1))]
    die = points
    macros = []
    for name, cell, x, y, orient in re.findall(r"^\s*- (\S+) (mmtp_tile|fakeram7_256x32) .*?\( (\d+) (\d+) \) (\w+)", text, re.M):
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((cell, int(x) / units, int(y) / units, width, height))
    return die, macros


def read_cells(path):
    cells = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and re.fullmatch(r"-?[\d.]+", fields[2]) and re.fullmatch(r"-?[\d.]+", fields[3]):
                cells.append((fields[0], float(fields[2]), float(fields[3])))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    sizes = {"mmtp_tile": macro_size(arguments.tile_lef), "fakeram7_256x32": macro_size(arguments.sram_lef)}
    die, macros = read_def(arguments.def_path, sizes)
    cells = read_cells(arguments.cells)
    if not cells:
        raise SystemExit(f"no cells read from {arguments.cells}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mmtp")
    layers = {"die": layout.layer(1, 0), "tile": layout.layer(2, 0), "sram": layout.layer(3, 0)}
    for name, _, _ in GROUPS:
        layers[name] = layout.layer(10 + len(layers), 0)
    top.shapes(layers["die"]).insert(db.DPolygon([db.DPoint(x, y) for x, y in die]))
    for cell, x, y, width, height in macros:
        layer = layers["tile" if cell == "mmtp_tile" else "sram"]
        top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))
    for name, x, y in cells:
        group = next(group for group, pattern, _ in GROUPS if pattern.search(name))
        top.shapes(layers[group]).insert(db.DBox(x - MARK, y - MARK, x + MARK, y + MARK))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = {"die": ("#a0a0a0", 1), "tile": ("#603040", 0), "sram": ("#303080", 0)}
    colours.update({name: (colour, 0) for name, _, colour in GROUPS})
    # The later a layer is inserted, the lower it is drawn, so the markers go
    # in first and the registers first of all.
    for name, layer in reversed(list(layers.items())):
        colour, hollow = colours[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * 0.55)
    view.save_image(arguments.out, arguments.width, height)


if __name__ == "__main__":
    main()
