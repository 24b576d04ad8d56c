#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin table of a routed level from its DEF
# ============================================================================
"""Prints the pins of a DEF grouped by bus, as a reStructuredText table."""

import argparse
import re
import sys
from collections import OrderedDict

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
DIEAREA = re.compile(r"^DIEAREA\s+(.*);")


def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if units is None and UNITS.match(line):
                units = int(UNITS.match(line).group(1))
            if die is None and DIEAREA.match(line):
                points = [int(value) for value in re.findall(r"-?\d+", DIEAREA.match(line).group(1))]
                die = list(zip(points[0::2], points[1::2]))
                if len(die) == 2:
                    (x0, y0), (x1, y1) = die
                    die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            if line.startswith("PINS "):
                in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            if not in_pins:
                continue
            match = PIN_START.match(line)
            if match:
                current = {"name": match.group(1), "direction": match.group(2).lower()}
                pins.append(current)
                continue
            match = PIN_LAYER.search(line)
            if match and current is not None:
                current["layer"] = match.group(1)
                current["box"] = [int(match.group(index)) for index in range(2, 6)]
            match = PIN_PLACE.search(line)
            if match and current is not None:
                current["at"] = (int(match.group(1)), int(match.group(2)))
    if units is None or die is None or not pins:
        sys.exit(f"{path}: no units, die area or pins")
    return units, die, pins


def edge_of(point, die):
    x, y = point
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if x0 == x1 and abs(x - x0) <= 200 and min(y0, y1) <= y <= max(y0, y1):
            return ("vertical", x0)
        if y0 == y1 and abs(y - y0) <= 200 and min(x0, x1) <= x <= max(x0, x1):
            return ("horizontal", y0)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--supply", nargs="*", default=["VDD", "VSS"])
    args = parser.parse_args()
    units, die, pins = read_pins(args.def_file)

    groups = OrderedDict()
    for pin in pins:
        if pin["name"] in args.supply:
            continue
        if "at" not in pin or "layer" not in pin:
            sys.exit(f"{args.def_file}: pin {pin['name']} has no placed shape")
        bus = re.sub(r"\[\d+\]$", "", pin["name"])
        edge = edge_of(pin["at"], die)
        if edge is None:
            sys.exit(f"{args.def_file}: pin {pin['name']} lies on no edge of the die")
        key = (bus, pin["direction"], edge, pin["layer"])
        groups.setdefault(key, []).append(pin)

    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    rows = []
    for (bus, direction, (kind, where), layer), members in groups.items():
        if kind == "vertical":
            side = "west" if where == min(xs) else ("east" if where == max(xs) else "notch west")
            along = [member["at"][1] for member in members]
            axis = "y"
        else:
            side = "south" if where == min(ys) else ("north" if where == max(ys) else "notch north")
            along = [member["at"][0] for member in members]
            axis = "x"
        if min(along) == max(along):
            span = f"{axis} {min(along) / units:.3f}"
        else:
            span = f"{axis} {min(along) / units:.3f} to {max(along) / units:.3f}"
        rows.append((f"{bus} ({len(members)})" if len(members) > 1 else bus, direction, side, layer, span))

    widths = [max(len(row[column]) for row in rows + [("Pins", "Dir.", "Edge", "Layer", "Position (um)")])
              for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("Pins", "Dir.", "Edge", "Layer", "Position (um)"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
