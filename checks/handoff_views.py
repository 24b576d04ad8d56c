# ============================================================================
# handoff_views.py : completeness and agreement of the hand-off views
# ============================================================================

import argparse
import os
import re
import sys

LEF_MACRO    = re.compile(r"^\s*MACRO\s+(\S+)")
LEF_SIZE     = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
LEF_PIN      = re.compile(r"^\s*PIN\s+(\S+)")
LEF_PIN_END  = re.compile(r"^\s*END\s+(\S+)")
LEF_PROPERTY = re.compile(r"^\s*(DIRECTION|USE)\s+(\S+)\s*;")

DEF_UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DEF_DIE   = re.compile(r"^\s*DIEAREA\b(.*);")
DEF_POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

VERILOG_MODULE = re.compile(r"^\s*module\s+(\S+)\s*\(")
VERILOG_PORT   = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;")
VERILOG_BODY   = re.compile(r"^\s*(wire|reg|assign|endmodule)\b|^\s*[A-Za-z_\\]\S*\s+[A-Za-z_\\]\S*\s*\(")

LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
LIBERTY_VALUE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')

SDC_SOURCE    = re.compile(r"(^|[;\[])\s*source\b")
SDC_REFERENCE = re.compile(r"-reference_pin\b")

SUPPLY_USES = {"POWER", "GROUND"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("DESIGN", "FOLDER", "DEF"),
                        help="a level's design name, its hand-off folder and its routed DEF")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    return parser.parse_args()


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
# Each reader returns signal pins as {name: direction} with bus bits named
# name[index], and supply pins as a set of names.
def open_text(path):
    try:
        return open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")


def read_lef(path, design):
    size = None
    signals = {}
    supplies = set()
    macro = None
    pin = None
    properties = {}
    with open_text(path) as handle:
        for line in handle:
            found = LEF_MACRO.match(line)
            if found:
                macro = found.group(1)
                continue
            if macro != design:
                continue
            found = LEF_SIZE.match(line)
            if found and pin is None:
                size = (float(found.group(1)), float(found.group(2)))
                continue
            found = LEF_PIN.match(line)
            if found and pin is None:
                pin = found.group(1)
                properties = {}
                continue
            found = LEF_PROPERTY.match(line)
            if found and pin is not None:
                properties[found.group(1)] = found.group(2).upper()
                continue
            found = LEF_PIN_END.match(line)
            if found and pin is not None and found.group(1) == pin:
                if properties.get("USE") in SUPPLY_USES:
                    supplies.add(pin)
                else:
                    signals[pin] = properties.get("DIRECTION", "missing").lower()
                pin = None
                continue
            if found and found.group(1) == design:
                break
    if size is None:
        raise Unreadable(f"no SIZE of macro {design} in {path}")
    if not signals:
        raise Unreadable(f"no signal pins of macro {design} in {path}")
    return size, signals, supplies


def read_die(path):
    units = None
    with open_text(path) as handle:
        for line in handle:
            found = DEF_UNITS.match(line)
            if found:
                units = int(found.group(1))
                continue
            # An L-shaped die is a polygon, whose bounding box the LEF's SIZE gives.
            found = DEF_DIE.match(line)
            if found:
                points = [(int(x), int(y)) for x, y in DEF_POINT.findall(found.group(1))]
                if units is None or len(points) < 2:
                    raise Unreadable(f"DIEAREA without UNITS or points in {path}")
                xs = [x for x, y in points]
                ys = [y for x, y in points]
                return ((max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units)
            if line.startswith("COMPONENTS"):
                break
    raise Unreadable(f"no DIEAREA in {path}")


# The netlists are large, so only the module's port declarations are read.
def read_verilog_ports(path, design):
    signals = {}
    inside = False
    with open_text(path) as handle:
        for line in handle:
            found = VERILOG_MODULE.match(line)
            if found:
                inside = found.group(1) == design
                continue
            if not inside:
                continue
            found = VERILOG_PORT.match(line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    signals[name] = direction
                else:
                    step = 1 if int(low) >= int(high) else -1
                    for index in range(int(high), int(low) + step, step):
                        signals[f"{name}[{index}]"] = direction
                continue
            if signals and VERILOG_BODY.match(line):
                break
    if not signals:
        raise Unreadable(f"no ports of module {design} in {path}")
    return signals


def read_liberty(path, design):
    signals = {}
    supplies = set()
    types = {}
    stack = []
    attributes = [{}]
    with open_text(path) as handle:
        for line in handle:
            found = LIBERTY_GROUP.match(line)
            if found:
                stack.append((found.group(1), found.group(2)))
                attributes.append({})
                continue
            found = LIBERTY_VALUE.match(line)
            if found:
                attributes[-1][found.group(1)] = found.group(2).strip()
                continue
            if line.strip().startswith("}") and stack:
                kind, name = stack.pop()
                values = attributes.pop()
                in_cell = ("cell", design) in stack
                if kind == "type":
                    types[name] = values
                elif kind == "pg_pin" and in_cell:
                    supplies.add(name)
                elif kind == "pin" and in_cell and stack[-1][0] in ("cell", "bus"):
                    direction = values.get("direction") or attributes[-1].get("direction", "missing")
                    signals[name] = direction
                elif kind == "bus" and in_cell:
                    bus_type = types.get(values.get("bus_type"))
                    if bus_type is None:
                        raise Unreadable(f"bus {name} has no type in {path}")
                    first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
                    step = 1 if last >= first else -1
                    for index in range(first, last + step, step):
                        signals.setdefault(f"{name}[{index}]", values.get("direction", "missing"))
    if stack:
        raise Unreadable(f"unclosed group {stack[-1][0]} in {path}")
    if not signals:
        raise Unreadable(f"no pins of cell {design} in {path}")
    return signals, supplies


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------
def pin_differences(reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    notes = []
    if missing:
        notes.append(f"{len(missing)} only in the LEF ({', '.join(missing[:4])})")
    if extra:
        notes.append(f"{len(extra)} not in the LEF ({', '.join(extra[:4])})")
    if turned:
        notes.append(f"{len(turned)} of another direction ({', '.join(turned[:4])})")
    return notes


class Verdicts:
    def __init__(self):
        self.count = 0
        self.failures = 0

    def item(self, passed, level, name, detail):
        self.count += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {level:<10} {name:<28} {detail}")

    def attempt(self, level, name, action):
        try:
            return action()
        except Unreadable as error:
            self.item(False, level, name, str(error))
            return None


def check_level(verdicts, design, folder, def_path, corners, modes):
    views = {
        "gds": f"{design}.gds",
        "lef": f"{design}.lef",
        "netlist": f"{design}.v",
        "physical netlist": f"{design}_physical.v",
        "spef": f"{design}.spef",
    }
    for corner in corners:
        views[f"liberty {corner}"] = f"{design}_{corner}.lib"
    for mode in modes:
        for corner in corners:
            views[f"sdc {mode} {corner}"] = f"{design}_{mode}_{corner}.sdc"

    # Files
    for name, file_name in views.items():
        path = os.path.join(folder, file_name)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        verdicts.item(size > 0, design, f"{name} present", f"{path} ({size} bytes)")

    # Pins
    lef = verdicts.attempt(design, "LEF read", lambda: read_lef(os.path.join(folder, views["lef"]), design))
    netlist = verdicts.attempt(design, "netlist read",
                               lambda: read_verilog_ports(os.path.join(folder, views["netlist"]), design))
    physical = verdicts.attempt(design, "physical netlist read",
                                lambda: read_verilog_ports(os.path.join(folder, views["physical netlist"]), design))
    if lef:
        size, lef_signals, lef_supplies = lef
        if netlist:
            notes = pin_differences(lef_signals, netlist)
            verdicts.item(not notes, design, "pins LEF = netlist",
                          "; ".join(notes) or f"{len(lef_signals)} signal pins")
        if physical:
            physical_signals = {name: way for name, way in physical.items() if name not in lef_supplies}
            physical_supplies = {name for name in physical if name in lef_supplies}
            notes = pin_differences(lef_signals, physical_signals)
            if physical_supplies != lef_supplies:
                notes.append(f"supplies {sorted(physical_supplies)} against the LEF's {sorted(lef_supplies)}")
            verdicts.item(not notes, design, "pins LEF = physical netlist",
                          "; ".join(notes) or f"{len(lef_signals)} signal pins, supplies {' '.join(sorted(lef_supplies))}")
        for corner in corners:
            name = f"liberty {corner}"
            liberty = verdicts.attempt(design, f"{name} read",
                                       lambda: read_liberty(os.path.join(folder, views[name]), design))
            if liberty:
                liberty_signals, liberty_supplies = liberty
                notes = pin_differences(lef_signals, liberty_signals)
                if liberty_supplies != lef_supplies:
                    notes.append(f"supplies {sorted(liberty_supplies)} against the LEF's {sorted(lef_supplies)}")
                verdicts.item(not notes, design, f"pins LEF = Liberty {corner}",
                              "; ".join(notes) or f"{len(lef_signals)} signal pins")

        # Outline
        die = verdicts.attempt(design, "DEF read", lambda: read_die(def_path))
        if die:
            same = all(abs(a - b) < 0.0005 for a, b in zip(size, die))
            verdicts.item(same, design, "LEF size = DEF die",
                          f"LEF {size[0]:.3f} x {size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")

    # Constraints
    for mode in modes:
        for corner in corners:
            path = os.path.join(folder, views[f"sdc {mode} {corner}"])
            try:
                with open_text(path) as handle:
                    lines = [line.split("#", 1)[0] for line in handle]
            except Unreadable as error:
                verdicts.item(False, design, f"sdc {mode} {corner} alone", str(error))
                continue
            sources = sum(1 for line in lines if SDC_SOURCE.search(line))
            references = sum(1 for line in lines if SDC_REFERENCE.search(line))
            delays = sum(1 for line in lines if line.startswith(("set_input_delay", "set_output_delay")))
            verdicts.item(sources == 0 and references == 0 and delays > 0, design, f"sdc {mode} {corner} alone",
                          f"{sources} source commands, {references} reference pins, {delays} port delays")


def main():
    arguments = parse_arguments()
    verdicts = Verdicts()
    for design, folder, def_path in arguments.level:
        check_level(verdicts, design, folder, def_path, arguments.corners, arguments.modes)
    passed = verdicts.failures == 0
    print(f"hand-off views: {'PASS' if passed else 'FAIL'} "
          f"({verdicts.count - verdicts.failures} of {verdicts.count} items pass)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
