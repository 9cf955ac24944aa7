#!/usr/bin/env python3
"""Join the top's SPEF and a hardened partition's SPEF into one flat SPEF."""

import argparse
import os
import re
import sys
import time


class StitchError(Exception):
    pass


# Netlists

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = {}
        self.references = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    try:
        return parse_netlist(path)
    except IndexError:
        raise StitchError(f"{path} ends inside a statement") from None


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise StitchError(f"{path}: expected '{value}' at '{' '.join(tokens[position:position + 8])}'")
        position += 1

    def identifier():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def expression(module):
        # Bits most significant first; None for a constant bit
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            width = token.split("'")[0]
            return [None] * (int(width) if width else 32)
        position += 1
        if token.startswith("\\"):
            return [token]
        if tokens[position] == "[":
            position += 1
            msb = int(identifier())
            lsb = msb
            if tokens[position] == ":":
                position += 1
                lsb = int(identifier())
            expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(token)

    def count(module, bits):
        for bit in bits:
            if bit is not None:
                module.references[bit] = module.references.get(bit, 0) + 1

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(identifier())
        modules[module.name] = module
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(tokens[position])
            position += 1
        expect(")")
        expect(";")
        while tokens[position] != "endmodule":
            keyword = identifier()
            if keyword in DECLARATIONS:
                bounds = None
                if tokens[position] == "[":
                    position += 1
                    msb = int(identifier())
                    expect(":")
                    bounds = (msb, int(identifier()))
                    expect("]")
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position])
                    position += 1
                position += 1
                for name in names:
                    if bounds:
                        module.ranges[name] = bounds
                    if keyword in ("input", "output", "inout"):
                        count(module, module.bits(name))
                continue
            if keyword == "assign":
                count(module, expression(module))
                expect("=")
                count(module, expression(module))
                expect(";")
                continue
            if tokens[position] == "#":
                depth = 0
                while True:
                    position += 1
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                position += 1
            instance = identifier()
            expect("(")
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise StitchError(f"{path}: instance {instance} has connections by position")
                position += 1
                pin = identifier()
                expect("(")
                bits = [] if tokens[position] == ")" else expression(module)
                expect(")")
                connections[pin] = bits
                count(module, bits)
            expect(")")
            expect(";")
            module.instances[instance] = (keyword, connections)
        position += 1
    return modules


def boundary_connections(top_path, core_path, instance):
    """Which side of each partition pin connects to anything, by pin bit."""
    core_modules = read_netlist(core_path)
    if len(core_modules) != 1:
        raise StitchError(f"{core_path}: expected one module, found {len(core_modules)}")
    core = next(iter(core_modules.values()))
    top_modules = read_netlist(top_path)
    tops = [module for module in top_modules.values() if instance in module.instances]
    if len(tops) != 1:
        raise StitchError(f"{top_path}: no single module holds instance {instance}")
    top = tops[0]
    cell, connections = top.instances[instance]
    if cell != core.name:
        raise StitchError(f"{instance} is a {cell}, but {core_path} holds {core.name}")

    inside = {}
    outside = {}
    top_nets = {}
    for port in core.ports:
        bits = core.bits(port)
        for bit in bits:
            # The declaration counts once
            inside[bit] = core.references.get(bit, 0) > 1
            outside[bit] = False
        if port not in connections or not connections[port]:
            continue
        nets = connections[port]
        if len(nets) != len(bits):
            raise StitchError(f"{instance}.{port} has {len(bits)} bits but is given {len(nets)}")
        for bit, net in zip(bits, nets):
            outside[bit] = net is not None and top.references.get(net, 0) > 1
            top_nets[bit] = net
    for pin in connections:
        if pin not in core.ports:
            raise StitchError(f"{instance} connects {pin}, which {core.name} does not have")
    return top.name, core.name, inside, outside, top_nets


# SPEF

UNIT_SCALES = {
    "T_UNIT": {"NS": 1e-9, "PS": 1e-12},
    "C_UNIT": {"PF": 1e-12, "FF": 1e-15},
    "R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
    "L_UNIT": {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6},
}


class Spef:
    """One SPEF file in memory, with its nets located but not yet rewritten."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.header = []
        self.fields = {}
        self.name_map = {}
        self.ports = []
        self.nets = []
        self.net_index = {}
        self.read_header()
        self.locate_nets()

    def fail(self, line_number, message):
        raise StitchError(f"{self.path} line {line_number + 1}: {message}")

    def read_header(self):
        line_number = 0
        lines = self.lines
        while line_number < len(lines):
            line = lines[line_number].strip()
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            if line.startswith("*"):
                self.header.append(lines[line_number])
                keyword, _, value = line.partition(" ")
                self.fields[keyword[1:]] = value.strip()
            line_number += 1
        for keyword in ("DESIGN", "DIVIDER", "DELIMITER", "BUS_DELIMITER", *UNIT_SCALES):
            if keyword not in self.fields:
                self.fail(line_number, f"no *{keyword} in the header")
        self.design = self.fields["DESIGN"].strip('"')
        self.divider = self.fields["DIVIDER"]
        self.delimiter = self.fields["DELIMITER"]
        bus = self.fields["BUS_DELIMITER"].replace(" ", "")
        self.bus = (bus[0], bus[-1])
        self.units = {}
        for keyword, scales in UNIT_SCALES.items():
            value, _, unit = self.fields[keyword].partition(" ")
            if unit.strip().upper() not in scales:
                self.fail(line_number, f"unknown unit in *{keyword} {self.fields[keyword]}")
            self.units[keyword] = float(value) * scales[unit.strip().upper()]

        if lines[line_number].startswith("*NAME_MAP"):
            line_number += 1
            while line_number < len(lines):
                line = lines[line_number]
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    break
                if line.startswith("*"):
                    index, _, name = line.partition(" ")
                    self.name_map[index] = name.strip()
                line_number += 1
        if line_number < len(lines) and lines[line_number].startswith("*PORTS"):
            line_number += 1
            while line_number < len(lines) and not lines[line_number].startswith("*D_NET"):
                if lines[line_number].strip():
                    self.ports.append(lines[line_number])
                line_number += 1
        self.body = line_number

    def locate_nets(self):
        lines = self.lines
        line_number = self.body
        while line_number < len(lines):
            line = lines[line_number]
            if not line.startswith("*D_NET"):
                if line.strip() and not line.startswith("//"):
                    self.fail(line_number, f"unexpected line outside a net: {line[:80]}")
                line_number += 1
                continue
            fields = line.split()
            start = line_number
            while line_number < len(lines) and not lines[line_number].startswith("*END"):
                line_number += 1
            if line_number == len(lines):
                self.fail(start, f"net {fields[1]} has no *END")
            name = self.resolve(fields[1])
            self.net_index[name] = len(self.nets)
            self.nets.append((name, fields[1], fields[2], start, line_number))
            line_number += 1

    def resolve(self, token):
        if token.startswith("*"):
            if token not in self.name_map:
                raise StitchError(f"{self.path}: {token} is not in the name map")
            return self.name_map[token]
        return token

    def split_node(self, token):
        if "\\" not in token:
            cut = token.rfind(self.delimiter)
        else:
            cut = -1
            escaped = False
            for index, char in enumerate(token):
                if escaped:
                    escaped = False
                elif char == "\\":
                    escaped = True
                elif char == self.delimiter:
                    cut = index
        if cut < 0:
            return token, None
        return token[:cut], token[cut + 1:]

    def key(self, name):
        """A pin or port name as plain text with [] for bus bits, for matching."""
        text = []
        escaped = False
        for char in name:
            if escaped:
                text.append(char)
                escaped = False
            elif char == "\\":
                escaped = True
            elif char == self.bus[0]:
                text.append("[")
            elif char == self.bus[1]:
                text.append("]")
            else:
                text.append(char)
        return "".join(text)

    def sections(self, net):
        """The *CONN, *CAP and *RES lines of one net, split into fields."""
        _, _, _, start, end = net
        parts = {"CONN": [], "CAP": [], "RES": []}
        current = None
        for line_number in range(start + 1, end):
            line = self.lines[line_number]
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            if stripped in ("*CONN", "*CAP", "*RES"):
                current = parts[stripped[1:]]
                continue
            if current is None or stripped.startswith("*INDUC"):
                self.fail(line_number, f"unexpected line in net {net[1]}: {stripped[:80]}")
            current.append(stripped.split())
        return parts


def convert_name(name, source, target):
    """Rewrite a name from one file's divider and bus characters to another's."""
    if (source.divider, source.delimiter, source.bus) == (target.divider, target.delimiter, target.bus):
        return name
    special = {target.divider, target.delimiter, *target.bus}
    text = []
    escaped = False
    for char in name:
        if escaped:
            text.append("\\" + char)
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == source.divider:
            text.append(target.divider)
        elif char == source.bus[0]:
            text.append(target.bus[0])
        elif char == source.bus[1]:
            text.append(target.bus[1])
        elif char in special:
            text.append("\\" + char)
        else:
            text.append(char)
    return "".join(text)


def verilog_to_spef(name, spef):
    """A net of a Verilog netlist, as the SPEF file would name it."""
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", name)
    if match:
        return f"{escape(match.group(1))}{spef.bus[0]}{match.group(2)}{spef.bus[1]}"
    return escape(name[1:] if name.startswith("\\") else name)


def escape(name):
    return "".join(char if char.isalnum() or char == "_" else "\\" + char for char in name)


def add_values(first, second):
    """Sum two SPEF values, either of which may be a triplet."""
    left = [float(value) for value in first.split(":")]
    right = [float(value) for value in second.split(":")]
    if len(left) != len(right):
        if len(left) == 1:
            left = left * len(right)
        elif len(right) == 1:
            right = right * len(left)
        else:
            raise StitchError(f"cannot add {first} and {second}")
    return ":".join(f"{a + b:.6g}" for a, b in zip(left, right))


class Stitcher:
    def __init__(self, top, core, instance, inside, outside, top_nets):
        self.top = top
        self.core = core
        self.notes = []
        self.check_headers()

        instance_entries = [index for index, name in top.name_map.items() if top.key(name) == instance]
        self.instance_tokens = {instance, *instance_entries}
        self.instance_name = top.name_map[instance_entries[0]] if instance_entries else instance
        self.core_prefix = self.instance_name + top.divider
        self.map_offset = max((int(index[1:]) for index in top.name_map), default=0)

        self.top_pins = self.find_top_pins()
        self.core_ports = self.find_core_ports()
        self.match(inside, outside, top_nets)

    def check_headers(self):
        top, core = self.top, self.core
        for keyword in UNIT_SCALES:
            if abs(top.units[keyword] - core.units[keyword]) > 1e-9 * abs(top.units[keyword]):
                # The signoff command writes each RC corner as a scaled unit,
                # so differing units mean that the files come from different corners.
                raise StitchError(f"*{keyword} differs: {top.fields[keyword]} in {top.path}, "
                                  f"{core.fields[keyword]} in {core.path}")
        if top.fields.get("DESIGN_FLOW") != core.fields.get("DESIGN_FLOW"):
            raise StitchError(f"*DESIGN_FLOW differs: {top.fields.get('DESIGN_FLOW')} in {top.path}, "
                              f"{core.fields.get('DESIGN_FLOW')} in {core.path}")

    def find_top_pins(self):
        """Partition pins on top nets, each with its net's index."""
        pins = {}
        for index, net in enumerate(self.top.nets):
            for line_number in range(net[3] + 1, net[4]):
                line = self.top.lines[line_number]
                if not line.startswith("*I "):
                    continue
                token = line.split()[1]
                head, pin = self.top.split_node(token)
                if head in self.instance_tokens:
                    key = self.top.key(pin)
                    if key in pins:
                        raise StitchError(f"{self.instance_name} pin {key} is on two top nets")
                    pins[key] = index
        return pins

    def find_core_ports(self):
        ports = {}
        for index, net in enumerate(self.core.nets):
            for line_number in range(net[3] + 1, net[4]):
                line = self.core.lines[line_number]
                if line.startswith("*P "):
                    key = self.core.key(self.core.resolve(line.split()[1]))
                    if key in ports:
                        raise StitchError(f"{self.core.design} port {key} is on two core nets")
                    ports[key] = index
                elif line.startswith("*CAP"):
                    break
        return ports

    def match(self, inside, outside, top_wires):
        # Nets that touch one another through a partition pin form one group
        parent = {}

        def find(item):
            while parent.setdefault(item, item) != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        junctions = []
        used_on_both_sides = {pin for pin in inside if inside[pin] and outside[pin]}
        for pin in sorted(set(self.top_pins) | set(self.core_ports) | used_on_both_sides):
            if pin not in inside:
                raise StitchError(f"{self.instance_name} pin {pin} is not a port of {self.core.design}")
            top_net = self.top_pins.get(pin)
            core_net = self.core_ports.get(pin)
            label = f"{self.instance_name}/{pin}"
            if top_net is None and outside[pin]:
                where = f"core net {self.core.nets[core_net][0]}" if core_net is not None else "both files"
                raise StitchError(f"boundary net at {label} has no top net in {self.top.path} ({where} has it)")
            if core_net is None and inside[pin]:
                where = f"top net {self.top.nets[top_net][0]}" if top_net is not None else "both files"
                raise StitchError(f"boundary net at {label} has no core net in {self.core.path} ({where} has it)")
            if top_net is not None and core_net is not None:
                parent[find(("core", core_net))] = find(("top", top_net))
                junctions.append((pin, top_net, core_net))
            elif top_net is not None:
                find(("top", top_net))
                junctions.append((pin, top_net, None))
                self.notes.append(f"{label} has no load in {self.core.design}, "
                                  f"top net {self.top.nets[top_net][0]} ends there")
            elif core_net is not None:
                find(("core", core_net))
                junctions.append((pin, None, core_net))
                self.notes.append(f"{label} is left open at the top, "
                                  f"core net {self.core.nets[core_net][0]} ends there")

        groups = {}
        for item in list(parent):
            groups.setdefault(find(item), []).append(item)

        # Output net and node numbers of each group
        self.top_group = {}
        self.core_group = {}
        self.junction_node = {}
        self.core_node_offset = {}
        self.joined = 0
        for members in groups.values():
            top_nets = sorted(index for side, index in members if side == "top")
            core_nets = sorted(index for side, index in members if side == "core")
            if len(top_nets) > 1 or (not top_nets and len(core_nets) > 1):
                names = [self.top.nets[i][0] for i in top_nets] + [self.core.nets[i][0] for i in core_nets]
                raise StitchError(f"nets {', '.join(names)} meet through {self.instance_name}, "
                                  f"which a flat SPEF cannot name as one net")
            if top_nets:
                net_token = self.top.nets[top_nets[0]][1]
                next_id = self.max_node_id(self.top, top_nets[0]) + 1
                self.top_group[top_nets[0]] = core_nets
                self.joined += bool(core_nets)
            else:
                # A pin left on a wire of its own at the top: the wire is the
                # flat net that the timer looks up, so the net takes its name.
                pins = [pin for pin, _, core_net in junctions if core_net == core_nets[0]]
                wire = top_wires.get(pins[0]) if len(pins) == 1 else None
                if wire is not None:
                    net_token = verilog_to_spef(wire, self.top)
                else:
                    net_token = self.core_net_token(core_nets[0])
                next_id = self.max_node_id(self.core, core_nets[0]) + 1
            for pin, top_net, core_net in junctions:
                side = ("top", top_net) if top_net is not None else ("core", core_net)
                if side in members:
                    self.junction_node[pin] = f"{net_token}{self.top.delimiter}{next_id}"
                    next_id += 1
            for core_net in core_nets:
                if top_nets:
                    self.core_group[core_net] = top_nets[0]
                    self.core_node_offset[core_net] = (net_token, next_id)
                    next_id += self.max_node_id(self.core, core_net) + 1
                else:
                    self.core_node_offset[core_net] = (net_token, 0)

    def max_node_id(self, spef, index):
        name, token, _, start, end = spef.nets[index]
        highest = 0
        for line_number in range(start + 1, end):
            for field in spef.lines[line_number].split()[1:3]:
                head, suffix = spef.split_node(field)
                if suffix is not None and suffix.isdigit() and (head == token or spef.resolve(head) == name):
                    highest = max(highest, int(suffix))
        return highest

    def core_net_token(self, index):
        token = self.core.nets[index][1]
        if token.startswith("*"):
            return f"*{int(token[1:]) + self.map_offset}"
        return self.core_prefix + convert_name(token, self.core, self.top)

    # Node names in the output

    def top_node(self, token):
        if token.find(self.top.delimiter) < 0:
            return token
        head, pin = self.top.split_node(token)
        if pin is not None and head in self.instance_tokens:
            key = self.top.key(pin)
            if key not in self.junction_node:
                raise StitchError(f"{self.top.path}: node {token} is on no top net")
            return self.junction_node[key]
        return token

    def core_node(self, token):
        core = self.core
        head, suffix = core.split_node(token)
        if suffix is None:
            pin = core.key(core.resolve(token))
            if pin not in self.junction_node:
                raise StitchError(f"{core.path}: node {token} is no port on a core net")
            return self.junction_node[pin]
        name = core.resolve(head)
        net = core.net_index.get(name)
        if net is not None and suffix.isdigit():
            net_token, offset = self.core_node_offset.get(net, (None, 0))
            if net_token is None:
                net_token = self.core_net_token(net)
            return f"{net_token}{self.top.delimiter}{int(suffix) + offset}"
        if head.startswith("*"):
            head = f"*{int(head[1:]) + self.map_offset}"
        else:
            head = self.core_prefix + convert_name(head, core, self.top)
        return f"{head}{self.top.delimiter}{convert_name(suffix, core, self.top)}"

    # Writing

    def write(self, path, sources):
        top, core = self.top, self.core
        with open(path, "w") as out:
            write = out.write
            for line in top.header:
                write(line + "\n")
            write(f"// Flat parasitics of {top.design} with {core.design} in place as "
                  f"{self.instance_name}, joined by checks/stitch_spef.py from\n")
            for source in sources:
                write(f"//   {source}\n")
            write("\n*NAME_MAP\n")
            for index, name in top.name_map.items():
                write(f"{index} {name}\n")
            for index, name in core.name_map.items():
                write(f"*{int(index[1:]) + self.map_offset} {self.core_prefix}"
                      f"{convert_name(name, core, top)}\n")
            write("\n*PORTS\n")
            for line in top.ports:
                write(line + "\n")

            instance_marks = [token + top.delimiter for token in self.instance_tokens]
            written = 0
            for index, net in enumerate(top.nets):
                if index in self.top_group:
                    self.write_group(write, index, self.top_group[index])
                elif any(mark in top.lines[line_number] for line_number in range(net[3], net[4])
                         for mark in instance_marks):
                    self.write_group(write, index, [])
                else:
                    write("\n" + "\n".join(top.lines[net[3]:net[4] + 1]) + "\n")
                written += 1
            for index, net in enumerate(core.nets):
                if index not in self.core_group:
                    self.write_core_net(write, index)
                    written += 1
        return written

    def write_group(self, write, top_index, core_indices):
        top, core = self.top, self.core
        _, net_token, total, _, _ = top.nets[top_index]
        top_parts = top.sections(top.nets[top_index])
        core_parts = [core.sections(core.nets[index]) for index in core_indices]
        for index in core_indices:
            total = add_values(total, core.nets[index][2])

        connections = []
        for fields in top_parts["CONN"]:
            if fields[0] == "*I" and top.split_node(fields[1])[0] in self.instance_tokens:
                continue
            connections.append(" ".join(fields))
        for parts in core_parts:
            for fields in parts["CONN"]:
                if fields[0] == "*P":
                    continue
                connections.append(" ".join([fields[0], self.core_node(fields[1]), *fields[2:]]))

        ground = {}
        capacitors = []
        resistors = []
        for parts, node in [(top_parts, self.top_node)] + [(parts, self.core_node) for parts in core_parts]:
            for fields in parts["CAP"]:
                if len(fields) == 3:
                    name = node(fields[1])
                    if name in ground:
                        ground[name] = add_values(ground[name], fields[2])
                    else:
                        ground[name] = fields[2]
                        capacitors.append(name)
                else:
                    capacitors.append((node(fields[1]), node(fields[2]), fields[3]))
            for fields in parts["RES"]:
                resistors.append((node(fields[1]), node(fields[2]), fields[3]))

        lines = [f"\n*D_NET {net_token} {total}", "*CONN", *connections, "*CAP"]
        for number, capacitor in enumerate(capacitors, 1):
            if isinstance(capacitor, str):
                lines.append(f"{number} {capacitor} {ground[capacitor]}")
            else:
                lines.append(f"{number} {' '.join(capacitor)}")
        lines.append("*RES")
        for number, resistor in enumerate(resistors, 1):
            lines.append(f"{number} {' '.join(resistor)}")
        lines.append("*END")
        write("\n".join(lines) + "\n")

    def write_core_net(self, write, index):
        core = self.core
        net = core.nets[index]
        token, offset = self.core_node_offset.get(index, (self.core_net_token(index), 0))
        node = self.core_node
        lines = [f"\n*D_NET {token} {net[2]}"]
        for line_number in range(net[3] + 1, net[4]):
            fields = core.lines[line_number].split()
            if not fields or fields[0].startswith("//"):
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                lines.append(fields[0])
            elif fields[0] == "*P":
                continue
            elif fields[0] in ("*I", "*N"):
                lines.append(" ".join([fields[0], node(fields[1]), *fields[2:]]))
            elif len(fields) == 3:
                lines.append(f"{fields[0]} {node(fields[1])} {fields[2]}")
            elif len(fields) == 4:
                lines.append(f"{fields[0]} {node(fields[1])} {node(fields[2])} {fields[3]}")
            else:
                core.fail(line_number, f"unexpected line in net {net[1]}: {' '.join(fields)[:80]}")
        lines.append("*END")
        write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--core-netlist", required=True)
    parser.add_argument("--core-spef", required=True)
    parser.add_argument("--instance", default="u_core")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    start = time.time()

    try:
        top_design, core_design, inside, outside, top_nets = boundary_connections(
            arguments.top_netlist, arguments.core_netlist, arguments.instance)
        top = Spef(arguments.top_spef)
        core = Spef(arguments.core_spef)
        for spef, design in ((top, top_design), (core, core_design)):
            if spef.design != design:
                raise StitchError(f"{spef.path} is for {spef.design}, not {design}")
        stitcher = Stitcher(top, core, arguments.instance, inside, outside, top_nets)
        written = stitcher.write(arguments.output, [arguments.top_spef, arguments.core_spef])
    except (OSError, ValueError, StitchError) as error:
        if os.path.exists(arguments.output):
            os.remove(arguments.output)
        print(f"stitch_spef: {error}", file=sys.stderr)
        sys.exit(1)

    for note in stitcher.notes:
        print(f"stitch_spef: {note}")
    print(f"stitch_spef: {stitcher.joined} nets joined at {arguments.instance}'s pins, "
          f"{written} nets written to {arguments.output} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
