#!/usr/bin/env python3
# ============================================================================
# stitch_spef.py : flat SPEF of the top with its tiles joined
# ============================================================================

import argparse
import os
import re
import sys
import time

SAME_HEADER   = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")
CAP_UNITS     = {"FF": 1e-3, "PF": 1.0}
REFERENCE     = re.compile(r"\*(\d+)")
SUBNODE       = re.compile(r"\*(\d+):(\d+)(?=\s)")
TEMPLATE_NODE = re.compile(r"\*(\d+)(?::(\d+)(?=\s))?")
ESCAPE        = re.compile(r"\\(.)")


class StitchError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="SPEF of the top")
    parser.add_argument("--tile", required=True, help="SPEF of the tile")
    parser.add_argument("--cell", required=True, help="master name of the tile in the top")
    parser.add_argument("--tile-netlist", required=True, help="Verilog netlist of the tile")
    parser.add_argument("--out", required=True, help="flat SPEF to write")
    parser.add_argument("--parts", required=True, help="table of the joined nets and their parts")
    return parser.parse_args()


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def sta_name(spef_name):
    return ESCAPE.sub(r"\1", spef_name)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
class Net:
    def __init__(self, index, total, number):
        self.index = index
        self.total = total
        self.number = number
        self.lines = []
        self.conns = []
        self.caps = []
        self.res = []


class Spef:
    def __init__(self, path):
        self.path = path
        try:
            self.handle = open(path)
        except OSError as error:
            raise StitchError(f"cannot read {path} ({error.strerror})")
        self.number = 0
        self.header = {}
        self.names = {}
        self.ports = {}
        self.first_net = None
        self.read_header()

    def fail(self, message, number=None):
        raise StitchError(f"{self.path}:{self.number if number is None else number}: {message}")

    def read_header(self):
        section = None
        for line in self.handle:
            self.number += 1
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*D_NET":
                self.first_net = (self.number, line)
                return
            if key in ("*NAME_MAP", "*PORTS"):
                section = key
            elif section is None and key.startswith("*"):
                self.header[key] = " ".join(fields[1:])
            elif section == "*NAME_MAP" and len(fields) == 2 and REFERENCE.fullmatch(key):
                self.names[int(key[1:])] = fields[1]
            elif section == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                self.ports[self.name(key)] = fields[1]
            else:
                self.fail(f"cannot parse header line: {line.strip()}")
        self.fail("no *D_NET")

    def name(self, token):
        if not token.startswith("*"):
            return token
        index = token[1:]
        if not index.isdigit() or int(index) not in self.names:
            self.fail(f"name {token} not in the name map")
        return self.names[int(index)]

    def check_node(self, token):
        if token.startswith("*"):
            index, colon, sub = token[1:].partition(":")
            if not colon or not sub or not index.isdigit():
                self.fail(f"cannot parse node {token}")
            if int(index) not in self.names:
                self.fail(f"name *{index} of node {token} not in the name map")
        elif token not in self.ports:
            self.fail(f"node {token} is neither in the name map nor a port")

    def check_conn(self, fields):
        if fields[0] == "*I" and len(fields) >= 3:
            self.check_node(fields[1])
        elif fields[0] == "*P" and len(fields) >= 3:
            if self.name(fields[1]) not in self.ports:
                self.fail(f"port {fields[1]} not in *PORTS")
        else:
            self.fail(f"cannot parse connection: {' '.join(fields)}")

    def check_element(self, fields, section):
        sizes = (3, 4) if section == "*CAP" else (4,)
        if len(fields) not in sizes or not fields[0].isdigit() or not is_number(fields[-1]):
            self.fail(f"cannot parse {section} line: {' '.join(fields)}")
        for node in fields[1:-1]:
            self.check_node(node)

    def nets(self, keep_lines):
        net = None
        section = None
        for number, line in self.lines():
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*D_NET":
                if net is not None:
                    self.fail(f"net *{net.index} has no *END")
                if len(fields) != 3 or not REFERENCE.fullmatch(fields[1]) or not is_number(fields[2]):
                    self.fail(f"cannot parse net header: {line.strip()}")
                self.name(fields[1])
                net = Net(int(fields[1][1:]), fields[2], number)
                section = None
            elif net is None:
                self.fail(f"line outside a net: {line.strip()}")
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                section = None
            elif section == "*CONN":
                self.check_conn(fields)
                net.conns.append(fields)
            elif section in ("*CAP", "*RES"):
                self.check_element(fields, section)
                (net.caps if section == "*CAP" else net.res).append(fields)
            else:
                self.fail(f"cannot parse net line: {line.strip()}")
            if keep_lines:
                net.lines.append(line)
            if key == "*END":
                yield net
                net = None
        if net is not None:
            self.fail(f"net *{net.index} has no *END")
        self.handle.close()

    def lines(self):
        self.number, line = self.first_net
        yield self.number, line
        for line in self.handle:
            self.number += 1
            yield self.number, line

    def cap_scale(self):
        value, _, unit = self.header.get("*C_UNIT", "").partition(" ")
        if not is_number(value) or unit.upper() not in CAP_UNITS:
            self.fail(f"cannot read *C_UNIT {self.header.get('*C_UNIT')}")
        return float(value) * CAP_UNITS[unit.upper()]


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
# The extractor writes no net for a port that the tile never reads. Such a
# port is taken as a net without parasitics, but only where the tile's
# netlist names the bit nowhere outside the port declarations.
def unread_ports(path, ports):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise StitchError(f"cannot read {path} ({error.strerror})")
    header = text.find(");")
    if not text.lstrip().startswith("module") or header < 0:
        raise StitchError(f"{path}: no module header")
    body = re.sub(r"^\s*(input|output|inout)\b[^;]*;", "", text[header + 2:], flags=re.M)
    names = set(re.findall(r"[A-Za-z_][\w$]*(?:\[\d+\])?", body))
    return {port for port in ports if port not in names and port.partition("[")[0] not in names}


# In the tile's own file a port node is a bare name. The template writes it
# as *0:port (name maps start at 1), so that one substitution per instance
# moves every index and names the instance pin.
class Tile:
    def __init__(self, path, cell, unread):
        self.cell = cell
        self.unread = []
        self.spef = Spef(path)
        if 0 in self.spef.names:
            self.spef.fail("name map holds index 0")
        self.port_nets = {}
        self.templates = []
        for net in self.spef.nets(keep_lines=False):
            ports = [self.spef.name(fields[1]) for fields in net.conns if fields[0] == "*P"]
            if len(ports) > 1:
                self.spef.fail(f"net *{net.index} connects {len(ports)} ports: {' '.join(ports)}", net.number)
            if not ports:
                self.templates.append(self.template(net))
                continue
            if ports[0] in self.port_nets:
                self.spef.fail(f"port {ports[0]} has a second net *{net.index}", net.number)
            net.last_sub = last_subnode(net)
            self.port_nets[ports[0]] = net
        indexes = {name: index for index, name in self.spef.names.items()}
        for port in self.spef.ports:
            if port in self.port_nets:
                continue
            if port not in unread or port not in indexes:
                raise StitchError(f"{path}: port {port} has no net with exactly one *P")
            net = Net(indexes[port], "0", 0)
            net.conns.append(["*P", f"*{indexes[port]}", self.spef.ports[port]])
            net.last_sub = 0
            self.port_nets[port] = net
            self.unread.append(port)
        self.inner_count = len(self.templates)
        self.templates = "".join(self.templates)

    def template(self, net):
        lines = [f"*D_NET *{net.index} {net.total}", "*CONN"]
        for fields in net.conns:
            if fields[0] == "*P":
                lines.append(f"*I *0:{self.spef.name(fields[1])} {fields[2]} *D {self.cell}")
            else:
                lines.append(" ".join(fields))
        for section, elements in (("*CAP", net.caps), ("*RES", net.res)):
            lines.append(section)
            for fields in elements:
                nodes = [node if node.startswith("*") else f"*0:{node}" for node in fields[1:-1]]
                lines.append(" ".join([fields[0]] + nodes + [fields[-1]]))
        lines.append("*END")
        return "\n".join(lines) + "\n\n"

    def instance_text(self, kept_ports, instance, offset, moved):
        def rename(match):
            index = int(match.group(1))
            sub = match.group(2)
            if index == 0:
                return f"*{instance}" if sub is None else f"*{instance}:{sub}"
            if sub is None:
                return f"*{index + offset}"
            if index in moved:
                net, base = moved[index]
                return f"*{net}:{int(sub) + base}"
            return f"*{index + offset}:{sub}"

        kept = "".join(self.template(self.port_nets[port]) for port in sorted(kept_ports))
        return TEMPLATE_NODE.sub(rename, self.templates + kept)


def last_subnode(net):
    last = 0
    for fields in net.caps + net.res:
        for node in fields[1:-1]:
            index, _, sub = node[1:].partition(":")
            if node.startswith("*") and index == str(net.index) and sub.isdigit():
                last = max(last, int(sub))
    return last


# A joined tile net's subnodes are renumbered into the top net, also where
# another net's coupling line names them. OpenSTA adds a coupling cap only at
# nodes of the net it is reading, so under the tile net's own name it was
# dropped (0.34 fF of 25.25 fF on net3183).
def placed(node, instance, offset, moved):
    if not node.startswith("*"):
        return f"*{instance}:{node}"
    index, colon, sub = node[1:].partition(":")
    index = int(index)
    if index in moved and sub.isdigit():
        net, base = moved[index]
        return f"*{net}:{int(sub) + base}"
    return f"*{index + offset}{colon}{sub}"


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
class Join:
    def __init__(self, index):
        self.index = index
        self.pins = []
        self.last_sub = 0


def tile_pin(fields, cell):
    if fields[0] != "*I" or len(fields) < 5 or fields[-2] != "*D" or fields[-1] != cell:
        return None
    index, _, port = fields[1][1:].partition(":")
    if not index.isdigit():
        return None
    return int(index), port


# Tile pins of every top net, and the highest subnode of each such net
def scan_top(path, cell):
    joins = {}
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                net = int(fields[1][1:]) if len(fields) > 1 and fields[1][1:].isdigit() else None
            elif line.startswith("*I ") and line.rstrip().endswith(cell):
                found = tile_pin(line.split(), cell)
                if found and net is not None:
                    joins.setdefault(net, Join(net)).pins.append(found)
            elif net in joins and line[:1].isdigit():
                for index, sub in SUBNODE.findall(line):
                    if int(index) == net:
                        joins[net].last_sub = max(joins[net].last_sub, int(sub))
    return joins


# The pin's own node keeps one ground cap, the sum of both files' caps on it.
# A coupling at the pin of a cell inside the tile is written as a ground cap
# on that pin. Flat, the pin lies on the tile's inner net, not on the joined
# top net, and OpenSTA dropped such couplings (0.069 fF of 0.738 fF on _1285_
# in run D3, whose extractor puts couplings on pin nodes).
def joined_net(net, join, tile, offsets, moved):
    total = float(net.total)
    conns = [" ".join(fields) for fields in net.conns if not tile_pin(fields, tile.cell)]
    grounds = []
    couplings = []
    res = []
    pin_caps = {}
    parts = []

    for instance, port in join.pins:
        part = tile.port_nets[port]
        total += float(part.total)
        parts.append((instance, port, part.total))

        def place(node):
            return placed(node, instance, offsets[instance], moved[instance])

        for fields in part.conns:
            if fields[0] != "*P":
                conns.append(" ".join([fields[0], place(fields[1])] + fields[2:]))
        own_pins = {fields[1] for fields in part.conns if fields[0] == "*I"}
        for fields in part.caps:
            nodes = [place(node) for node in fields[1:-1]]
            pin_nodes = [place(node) for node in fields[1:-1] if node in own_pins]
            if len(nodes) == 2 and pin_nodes:
                grounds.append([pin_nodes[0], fields[-1]])
            elif len(nodes) == 2:
                couplings.append(nodes + [fields[-1]])
            elif fields[1] == port:
                pin_caps[nodes[0]] = pin_caps.get(nodes[0], 0.0) + float(fields[-1])
            else:
                grounds.append(nodes + [fields[-1]])
        for fields in part.res:
            res.append([place(node) for node in fields[1:-1]] + [fields[-1]])

    top_grounds = []
    for fields in net.caps:
        if len(fields) == 3 and fields[1] in pin_caps:
            top_grounds.append([fields[1], f"{float(fields[2]) + pin_caps.pop(fields[1]):.9g}"])
        elif len(fields) == 3:
            top_grounds.append(fields[1:])
    top_grounds += [[node, f"{cap:.9g}"] for node, cap in pin_caps.items()]
    top_couplings = [fields[1:] for fields in net.caps if len(fields) == 4]
    top_res = [fields[1:] for fields in net.res]

    lines = [f"*D_NET *{net.index} {total:.9g}", "*CONN"] + conns + ["*CAP"]
    for number, fields in enumerate(top_grounds + grounds + top_couplings + couplings, 1):
        lines.append(" ".join([str(number)] + fields))
    lines.append("*RES")
    for number, fields in enumerate(top_res + res, 1):
        lines.append(" ".join([str(number)] + fields))
    lines.append("*END")
    return "\n".join(lines) + "\n\n", parts


# ----------------------------------------------------------------------------
# Flat SPEF
# ----------------------------------------------------------------------------
def stitch(args):
    started = time.time()
    probe = Spef(args.tile)
    probe.handle.close()
    tile_ports = probe.ports
    tile = Tile(args.tile, args.cell, unread_ports(args.tile_netlist, tile_ports))
    top = Spef(args.top)
    for key in SAME_HEADER:
        if top.header.get(key) != tile.spef.header.get(key):
            raise StitchError(f"{key} differs: top {top.header.get(key)}, tile {tile.spef.header.get(key)}")
    scale = top.cap_scale()

    # Instances, their pins and the new place of each joined tile net
    joins = scan_top(args.top, args.cell)
    if not joins:
        raise StitchError(f"{args.top}: no pin of a {args.cell} instance")
    pins = {}
    for join in joins.values():
        for instance, port in join.pins:
            top.name(f"*{instance}")
            if port not in tile.port_nets:
                raise StitchError(f"{args.top}: pin {top.names[instance]}/{port} has no port net in {args.tile}")
            if port in pins.setdefault(instance, set()):
                raise StitchError(f"{args.top}: pin {top.names[instance]}/{port} is on two nets")
            pins[instance].add(port)
    instances = sorted(pins, key=lambda index: natural_key(top.names[index]))
    stride = 10 ** len(str(max(max(top.names), max(tile.spef.names))))
    offsets = {instance: stride * (number + 1) for number, instance in enumerate(instances)}
    kept = {instance: set(tile.port_nets) - pins[instance] for instance in instances}
    moved = {instance: {} for instance in instances}
    for join in joins.values():
        last = max([join.last_sub] + [tile.port_nets[port].last_sub for _, port in join.pins])
        step = 10 ** len(str(last))
        for number, (instance, port) in enumerate(join.pins):
            moved[instance][tile.port_nets[port].index] = (join.index, step * (number + 1))

    # Both files are written under a temporary name, so that a failed run
    # leaves no output that make would take as up to date.
    for path in (args.out, args.parts):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(args.out + ".tmp", "w") as out, open(args.parts + ".tmp", "w") as table:

        # Header, name map and ports
        for key, value in top.header.items():
            if key == "*PROGRAM":
                value = '"stitch_spef.py"'
            elif key == "*VERSION":
                value = '""'
            out.write(f"{key} {value}\n")
        out.write("\n*NAME_MAP\n")
        out.writelines(f"*{index} {name}\n" for index, name in sorted(top.names.items()))
        for instance in instances:
            prefix = top.names[instance] + top.header["*DIVIDER"]
            offset = offsets[instance]
            out.writelines(f"*{index + offset} {prefix}{name}\n" for index, name in sorted(tile.spef.names.items()))
        out.write("\n*PORTS\n")
        out.writelines(f"{port} {direction}\n" for port, direction in top.ports.items())
        out.write("\n")

        # Top nets, copied or joined with the tile's port nets
        table.write("net\ttop_pf\tinstance\tport\ttile_pf\n")
        copied = 0
        for net in top.nets(keep_lines=True):
            found = [pin for pin in (tile_pin(fields, args.cell) for fields in net.conns) if pin]
            if not found:
                out.writelines(net.lines)
                out.write("\n")
                copied += 1
                continue
            if net.index not in joins or joins[net.index].pins != found:
                top.fail(f"tile pins of net *{net.index} differ between two readings", net.number)
            text, parts = joined_net(net, joins[net.index], tile, offsets, moved)
            out.write(text)
            row = [sta_name(top.names[net.index]), f"{float(net.total) * scale:.9g}"]
            for instance, port, total in parts:
                row += [sta_name(top.names[instance]), sta_name(port), f"{float(total) * scale:.9g}"]
            table.write("\t".join(row) + "\n")

        # Tile nets under each instance
        for instance in instances:
            out.write(tile.instance_text(kept[instance], instance, offsets[instance], moved[instance]))

    os.replace(args.out + ".tmp", args.out)
    os.replace(args.parts + ".tmp", args.parts)

    # Summary
    print(f"stitch: {copied} top nets copied, {len(joins)} joined at {sum(map(len, pins.values()))} tile pins")
    groups = {}
    for instance in instances:
        groups.setdefault((tile.inner_count + len(kept[instance]), len(pins[instance])), []).append(top.names[instance])
    for (nets, joined), names in groups.items():
        which = f"{names[0]} to {names[-1]}" if len(names) == len(instances) else " ".join(names)
        print(f"stitch: {len(names)} instances of {args.cell} ({which}), "
              f"{nets} tile nets and {joined} joined port nets each")
    left = [f"{top.names[instance]}/{port}" for instance in instances for port in sorted(kept[instance])]
    print(f"stitch: {len(left)} tile ports left as nets of their instance" + (": " + " ".join(left) if left else ""))
    print(f"stitch: {len(tile.unread)} tile ports unread in the tile, with no parasitics" +
          (": " + " ".join(tile.unread) if tile.unread else ""))
    print(f"stitch: wrote {args.out} and {args.parts} in {time.time() - started:.0f} s")


def main():
    args = parse_arguments()
    try:
        stitch(args)
    except (StitchError, OSError) as error:
        for path in (args.out + ".tmp", args.parts + ".tmp"):
            if os.path.exists(path):
                os.remove(path)
        print(f"stitch: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
