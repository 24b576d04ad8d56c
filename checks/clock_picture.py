#!/usr/bin/env python3
# ============================================================================
# clock_picture.py : core clock tree of the top over its floorplan
# ============================================================================

import argparse
import re
import sys
import time
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Output pin of each clock tree master, by name prefix
TREE_OUTPUTS = (("ICG", "GCLK"), ("BUF", "Y"), ("HB", "Y"), ("INV", "Y"), ("CKINV", "Y"))

# Layers of the drawing
DIE, REGION, TILE, SRAM, TILE_PIN, PORT, LABEL = 1, 2, 3, 4, 5, 6, 7
TRUNK, BRANCH, LEAF = 10, 11, 12

COLOURS = {
    DIE:      (0x404040, 0xf4f4f4),
    REGION:   (0x606060, None),
    TILE:     (0x7a8ca8, 0xdfe6f0),
    SRAM:     (0x9a8a6a, 0xeee6d4),
    LEAF:     (0x2a9d4a, 0x2a9d4a),
    BRANCH:   (0x1f5fd0, 0x1f5fd0),
    TRUNK:    (0xd02020, 0xd02020),
    TILE_PIN: (0x000000, 0xffc000),
    PORT:     (0x000000, 0xd02020),
    LABEL:    (0x202020, 0x202020),
}


class PictureError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--tile-lef", required=True, help="LEF view of the tile")
    parser.add_argument("--sram-lef", required=True, help="LEF of the SRAM")
    parser.add_argument("--clock", default="core_clk", help="clock port of the tree")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def progress(started, text):
    print(f"clock picture: {time.time() - started:5.1f} s  {text}", flush=True)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_macro(path, name, pin):
    """Size of a LEF macro and the rectangles of one of its pins, in microns"""
    try:
        text = open(path).read()
    except OSError as error:
        raise PictureError(f"cannot read {path} ({error.strerror})")
    match = re.search(rf"^\s*MACRO\s+{name}\b(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise PictureError(f"no macro {name} in {path}")
    body = match.group(1)
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise PictureError(f"no size of {name} in {path}")
    rects = []
    if pin:
        block = re.search(rf"^\s*PIN\s+{re.escape(pin)}\b(.*?)^\s*END\s+{re.escape(pin)}\b", body, re.S | re.M)
        if not block:
            raise PictureError(f"no pin {pin} of {name} in {path}")
        for found in re.finditer(r"\bRECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", block.group(1)):
            rects.append(tuple(float(value) for value in found.groups()))
        if not rects:
            raise PictureError(f"pin {pin} of {name} has no rectangle in {path}")
    return (float(size.group(1)), float(size.group(2))), rects


def place_box(box, size, origin, orient):
    """A box of a macro in the top, for the orientations the floorplan uses"""
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        xs, ys = (x1, x2), (y1, y2)
    elif orient == "FS":
        xs, ys = (x1, x2), (height - y2, height - y1)
    elif orient == "FN":
        xs, ys = (width - x2, width - x1), (y1, y2)
    elif orient == "S":
        xs, ys = (width - x2, width - x1), (height - y2, height - y1)
    else:
        raise PictureError(f"macro orientation {orient} is not drawn")
    return db.DBox(origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def sections(path):
    """The statements of each DEF section, and the die outline and units"""
    try:
        text = open(path).read()
    except OSError as error:
        raise PictureError(f"cannot read {path} ({error.strerror})")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise PictureError(f"{path} has no units or die area")
    scale = 1.0 / int(units.group(1))
    outline = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    found = {}
    for name in ("COMPONENTS", "PINS", "REGIONS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        found[name] = match.group(1).split(";") if match else []
    if not found["COMPONENTS"] or not found["NETS"]:
        raise PictureError(f"{path} has no components or nets")
    return scale, outline, found


def read_components(statements, scale):
    components = {}
    for statement in statements:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        origin = (int(place.group(1)) * scale, int(place.group(2)) * scale) if place else None
        components[fields[1]] = (fields[2], origin, place.group(3) if place else None)
    return components


def read_port(statements, name, scale):
    for statement in statements:
        fields = statement.split()
        if len(fields) < 2 or fields[1] != name:
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place:
            return int(place.group(1)) * scale, int(place.group(2)) * scale
    raise PictureError(f"no placed port {name}")


def read_regions(statements, scale):
    regions = []
    for statement in statements:
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        points = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        boxes = [db.DBox(*points[index], *points[index + 1]) for index in range(0, len(points) - 1, 2)]
        regions.append((fields[1], boxes))
    return regions


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def read_wires(routing, scale):
    """Centre-line segments of a net's routing, in microns"""
    segments = []
    tokens = TOKEN.findall(routing)
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW"):
            previous = None
            index += 2
            continue
        if token in ("RECT", "VIRTUAL"):
            # A patch is no part of the centre line, and a virtual point
            # starts a new one.
            close = tokens.index(")", index)
            if token == "VIRTUAL":
                values = tokens[index + 2:close]
                previous = (float(values[0]) * scale, float(values[1]) * scale)
            index = close + 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0]) * scale
            y = previous[1] if values[1] == "*" else int(values[1]) * scale
            if previous is not None and (x, y) != previous:
                segments.append((previous, (x, y)))
            previous = (x, y)
            index = close + 1
            continue
        index += 1
    return segments


def read_clock_nets(statements, scale):
    """Pins and wires of every net marked as a clock"""
    nets = {}
    for statement in statements:
        if "USE CLOCK" not in statement:
            continue
        head, _, rest = statement.partition("+")
        fields = head.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        routing = ""
        match = re.search(r"\+\s*ROUTED\b(.*)", statement, re.S)
        if match:
            routing = "ROUTED" + match.group(1)
            routing = re.split(r"\+\s*(?:SOURCE|USE|WEIGHT|PROPERTY|SHIELDNET|NONDEFAULTRULE)\b", routing)[0]
        nets[fields[1]] = (pins, read_wires(routing, scale) if routing else [])
    return nets


# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
def tree_output(master):
    for prefix, pin in TREE_OUTPUTS:
        if master.startswith(prefix):
            return pin
    return None


def walk_tree(clock, nets, components):
    """Depth of each net of the tree from the port, and the sinks of each net"""
    net_of_pin = {}
    for name, (pins, _) in nets.items():
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = name
    start = net_of_pin.get(("PIN", clock))
    if start is None:
        raise PictureError(f"no clock net on port {clock}")
    depth = {start: 0}
    sinks = defaultdict(list)
    queue = [start]
    while queue:
        name = queue.pop(0)
        for instance, pin in nets[name][0]:
            if instance == "PIN":
                continue
            master = components.get(instance, (None,))[0]
            if master is None:
                raise PictureError(f"net {name} names an unknown instance {instance}")
            output = tree_output(master)
            if output is None:
                sinks[name].append((instance, pin, master))
                continue
            if pin == output:
                continue
            following = net_of_pin.get((instance, output))
            if following is not None and following not in depth:
                depth[following] = depth[name] + 1
                queue.append(following)
    return depth, sinks


def classify(depth, sinks):
    """Trunk from the port to the first split, leaves at the sinks, branches between"""
    kinds = {}
    deepest_single = 0
    by_depth = defaultdict(list)
    for name, level in depth.items():
        by_depth[level].append(name)
    for level in sorted(by_depth):
        if len(by_depth[level]) == 1 and not sinks.get(by_depth[level][0]):
            deepest_single = level
        else:
            break
    for name, level in depth.items():
        if sinks.get(name):
            kinds[name] = LEAF
        elif level <= deepest_single + 1:
            kinds[name] = TRUNK
        else:
            kinds[name] = BRANCH
    return kinds


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def add_text(cell, layer, text, x, y, size):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.size = size
    cell.shapes(layer).insert(label)


def draw(arguments, started):
    scale, outline, found = sections(arguments.def_file)
    components = read_components(found["COMPONENTS"], scale)
    nets = read_clock_nets(found["NETS"], scale)
    port = read_port(found["PINS"], arguments.clock, scale)
    regions = read_regions(found["REGIONS"], scale)
    progress(started, f"{len(components)} components and {len(nets)} clock nets read")

    tile_size, tile_pins = read_macro(arguments.tile_lef, "mmtp_tile", arguments.clock)
    sram_size, _ = read_macro(arguments.sram_lef, "fakeram7_256x32", None)

    depth, sinks = walk_tree(arguments.clock, nets, components)
    masters = defaultdict(int)
    for loads in sinks.values():
        for _, _, master in loads:
            masters["tile" if master == "mmtp_tile" else "SRAM" if master == "fakeram7_256x32" else "register"] += 1
    print(f"clock picture: the tree reaches {masters['register']} registers, {masters['SRAM']} SRAMs "
          f"and {masters['tile']} tiles")
    if masters["tile"] != 16:
        raise PictureError(f"the tree reaches {masters['tile']} of the 16 tile clock pins")
    kinds = classify(depth, sinks)
    for kind, label in ((TRUNK, "trunk"), (BRANCH, "branch"), (LEAF, "leaf")):
        chosen = [name for name in kinds if kinds[name] == kind]
        levels = sorted({depth[name] for name in chosen})
        span = f"depth {levels[0]} to {levels[-1]}" if levels else "none"
        print(f"clock picture: {len(chosen):4d} {label} nets, {span}")
    unrouted = [name for name in depth if not nets[name][1]]
    print(f"clock picture: {len(unrouted)} nets of the tree without routing, drawn from driver to sinks")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock_tree")
    layers = {number: layout.layer(number, 0) for number in COLOURS}

    # Floorplan
    top.shapes(layers[DIE]).insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))
    for name, boxes in regions:
        for box in boxes:
            top.shapes(layers[REGION]).insert(box)
    tiles = []
    tile_pin_centres = {}
    for name, (master, origin, orient) in sorted(components.items()):
        if origin is None:
            continue
        if master == "mmtp_tile":
            box = place_box((0, 0) + tile_size, tile_size, origin, orient)
            top.shapes(layers[TILE]).insert(box)
            add_text(top, layers[LABEL], name, box.left + 2, box.top - 8, 6)
            for rect in tile_pins:
                pin = place_box(rect, tile_size, origin, orient)
                marker = db.DBox(pin.center(), pin.center()).enlarged(2.2, 2.2)
                top.shapes(layers[TILE_PIN]).insert(marker)
                tile_pin_centres[name] = (pin.center().x, pin.center().y)
            tiles.append(name)
        elif master == "fakeram7_256x32":
            box = place_box((0, 0) + sram_size, sram_size, origin, orient)
            top.shapes(layers[SRAM]).insert(box)
            label = name.split(".")[-2] if name.count(".") else name
            add_text(top, layers[LABEL], label, box.left + 1, box.top - 6, 4)
    if len(tiles) != 16:
        raise PictureError(f"found {len(tiles)} tiles, expected 16")
    top.shapes(layers[PORT]).insert(db.DBox(db.DPoint(*port), db.DPoint(*port)).enlarged(3, 3))
    add_text(top, layers[LABEL], arguments.clock, port[0] + 4, port[1] - 9, 5)

    # Tree, one layer a kind. A net without routing is drawn as straight
    # lines from its driver to its loads.
    for name, level in depth.items():
        pins, segments = nets[name]
        if not segments:
            driver = None
            loads = []
            for instance, pin in pins:
                if instance == "PIN":
                    driver = port
                    continue
                master, origin, _ = components[instance]
                if origin is None:
                    continue
                if pin == tree_output(master):
                    driver = origin
                else:
                    loads.append(tile_pin_centres.get(instance, origin))
            if driver is not None:
                segments = [(driver, load) for load in loads]
        shapes = top.shapes(layers[kinds[name]])
        for start, end in segments:
            shapes.insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], 0.9))

    # Legend below the die
    left, bottom = min(x for x, _ in outline), min(y for _, y in outline)
    right, top_edge = max(x for x, _ in outline), max(y for _, y in outline)
    row = bottom - 12
    entries = ((TRUNK, "trunk"), (BRANCH, "branches"), (LEAF, "leaves to registers, SRAMs and tiles"))
    x = left
    for kind, label in entries:
        top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x, row), db.DPoint(x + 14, row)], 1.6))
        add_text(top, layers[LABEL], label, x + 18, row - 2.5, 6)
        x += 32 + 4.4 * len(label)
    top.shapes(layers[TILE_PIN]).insert(db.DBox(db.DPoint(x + 4, row), db.DPoint(x + 4, row)).enlarged(2.2, 2.2))
    add_text(top, layers[LABEL], f"tile {arguments.clock} pin", x + 10, row - 2.5, 6)

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#202020")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number in (DIE, TILE, SRAM, LEAF, BRANCH, TRUNK, REGION, TILE_PIN, PORT, LABEL):
        frame, fill = COLOURS[number]
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.frame_color = frame
        if fill is None:
            node.dither_pattern = 1
            node.line_style = 2
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    margin = 6
    target = db.DBox(left - margin, row - 10, right + margin, top_edge + margin)
    height = int(round(arguments.width * target.height() / target.width()))
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, target, False)
    progress(started, f"wrote {arguments.out}, {arguments.width} x {height} px")


def main():
    arguments = parse_arguments()
    started = time.time()
    try:
        draw(arguments, started)
    except PictureError as error:
        print(f"clock picture: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
