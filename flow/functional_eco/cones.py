#!/usr/bin/env python3
"""Find the registers whose fan-in differs between two synthesized netlists, and write their cones as a Tcl patch."""

import argparse
import json
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|lgcp|slgcp)")
BUFFER = re.compile(r"^sg13g2_buf_")
CLOCK_RESET_PINS = {"CLK", "RESET_B", "SET_B", "GATE"}


def yosys(script, log):
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"cones: yosys failed, see {log}")


class Netlist:
    def __init__(self, path, libs, work, tag):
        out = os.path.join(work, f"{tag}.json")
        reads = "; ".join(f"read_liberty -lib {lib}" for lib in libs)
        yosys(f"{reads}; read_verilog {path}; write_json {out}", os.path.join(work, f"{tag}_json.log"))
        with open(out) as handle:
            data = json.load(handle)
        self.known = {name: module for name, module in data["modules"].items() if name != "gumweed_me"}
        module = data["modules"]["gumweed_me"]
        self.ports = module["ports"]
        self.cells = module["cells"]

        # Names of each bit: a scalar wire keeps its name, a bus bit gets an index
        self.bit_names = {}
        self.bit_db_names = {}
        self.widths = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name") or re.match(r"^_\d+_$", name):
                continue
            self.widths[name] = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    bit_name = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.bit_names.setdefault(bit, []).append(bit_name)
                    db_name = db_instance_name(name) if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.bit_db_names.setdefault(bit, []).append(db_name)

        self.drivers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", bit_key(name, index, len(port["bits"])))
        undecided = []
        for name, cell in self.cells.items():
            directions = cell.get("port_directions") or {}
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    undecided.append((name, pin, bits))
                    continue
                if direction == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = ("cell", name, bit_key(pin, index, len(bits)))
        # Pins of the hardened block: an output where nothing else drives the bit
        self.block_outputs = set()
        for name, pin, bits in undecided:
            for index, bit in enumerate(bits):
                if isinstance(bit, int) and bit not in self.drivers:
                    self.drivers[bit] = ("cell", name, bit_key(pin, index, len(bits)))
                    self.block_outputs.add((name, pin))

    def kind(self, cell_name):
        cell_type = self.cells[cell_name]["type"]
        if cell_type not in self.known:
            return "block"
        if cell_type.startswith("RM_IHPSG13"):
            return "block"
        if SEQUENTIAL.match(cell_type):
            return "register"
        if cell_type.startswith("sg13g2_tie"):
            return "tie"
        return "gate"

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        directions = cell.get("port_directions") or {}
        for pin, bits in cell["connections"].items():
            if directions.get(pin, "output" if (cell_name, pin) in self.block_outputs else "input") == "input":
                for index, bit in enumerate(bits):
                    yield bit_key(pin, index, len(bits)), bit

    def outputs(self, cell_name):
        cell = self.cells[cell_name]
        directions = cell.get("port_directions") or {}
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output" or (cell_name, pin) in self.block_outputs:
                for index, bit in enumerate(bits):
                    yield bit_key(pin, index, len(bits)), bit

    def registers(self):
        return {register_name(name): name for name in self.cells if self.kind(name) == "register"}

    # Cut points: register, block and port pins
    def source_key(self, bit):
        if not isinstance(bit, int):
            return None
        driver = self.drivers.get(bit)
        if driver is None:
            return None
        if driver[0] == "port":
            return f"p:{driver[1]}"
        kind = self.kind(driver[1])
        if kind == "register":
            return f"q:{register_name(driver[1])}/{driver[2]}"
        if kind == "block":
            return f"m:{driver[1]}/{driver[2]}"
        return None

    def sinks(self):
        result = {}
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    result[f"p:{bit_key(name, index, len(port['bits']))}"] = bit
        for name in self.cells:
            kind = self.kind(name)
            if kind in ("register", "block"):
                prefix = f"d:{register_name(name)}" if kind == "register" else f"m:{name}"
                for pin, bit in self.inputs(name):
                    result[f"{prefix}/{pin}"] = bit
        return result


def bit_key(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


def register_name(cell_name):
    return cell_name.split("$")[0]


# Combinational model of one netlist between its cut points
def write_cut(netlist, module, inputs, outputs, named, path):
    lines = []
    ports = [f"input s{index}" for index in range(len(inputs))] + [f"output o{index}" for index in range(len(outputs))]
    lines.append(f"module {module} (\n  " + ",\n  ".join(ports) + "\n);")

    def signal(bit):
        if bit == "0":
            return "1'b0"
        if bit == "1":
            return "1'b1"
        if not isinstance(bit, int):
            return "1'bx"
        return f"{module}_n{bit}"

    bits = set()
    for cell in netlist.cells.values():
        for connection in cell["connections"].values():
            bits.update(bit for bit in connection if isinstance(bit, int))
    for port in netlist.ports.values():
        bits.update(bit for bit in port["bits"] if isinstance(bit, int))
    for bit in sorted(bits):
        lines.append(f"  wire {module}_n{bit};")

    for index, key in enumerate(inputs):
        bit = netlist.cut_sources.get(key)
        if bit is not None:
            lines.append(f"  assign {module}_n{bit} = s{index};")
    for name in netlist.cells:
        kind = netlist.kind(name)
        cell = netlist.cells[name]
        if kind == "tie":
            for pin, bit in netlist.outputs(name):
                lines.append(f"  assign {signal(bit)} = 1'b{1 if 'tiehi' in cell['type'] else 0};")
            continue
        if kind != "gate":
            continue
        pins = ", ".join(f".{pin}({signal(bits[0])})" for pin, bits in cell["connections"].items())
        lines.append(f"  {cell['type']} {module}_g{len(lines)} ({pins});")
    for index, key in enumerate(outputs):
        bit = netlist.cut_sinks.get(key, named.get(key))
        lines.append(f"  assign o{index} = {signal(bit)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prepare_cut(netlist):
    netlist.cut_sources = {}
    for bit in netlist.drivers:
        key = netlist.source_key(bit)
        if key:
            netlist.cut_sources[key] = bit
    netlist.cut_sinks = netlist.sinks()
    # Named nets that gates drive, which may stand for a cone's input
    netlist.named = {}
    for bit, names in netlist.bit_names.items():
        driver = netlist.drivers.get(bit)
        if driver and driver[0] == "cell" and netlist.kind(driver[1]) == "gate":
            for name in names:
                netlist.named[f"w:{name}"] = bit


def compare(base, patched, keys, cell_lib, work, tag):
    inputs = sorted(set(base.cut_sources) | set(patched.cut_sources))
    write_cut(base, "cut_base", inputs, keys, base.named, os.path.join(work, f"{tag}_base.v"))
    write_cut(patched, "cut_patched", inputs, keys, patched.named, os.path.join(work, f"{tag}_patched.v"))
    status = os.path.join(work, f"{tag}_status.txt")
    yosys(f"read_liberty -ignore_miss_func {cell_lib}; read_verilog {work}/{tag}_base.v {work}/{tag}_patched.v; "
          f"hierarchy -check; flatten; opt_clean; equiv_make cut_base cut_patched equiv; hierarchy -top equiv; "
          f"equiv_simple; tee -o {status} equiv_status", os.path.join(work, f"{tag}.log"))
    unproven = set()
    with open(status) as handle:
        text = handle.read()
    for match in re.finditer(r"Unproven \$equiv .*?: \\o(\d+)_gold", text):
        unproven.add(keys[int(match.group(1))])
    proven_count = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not proven_count and not re.search(r"Found (\d+) \$equiv cells", text):
        sys.exit(f"cones: unreadable equivalence summary in {status}")
    expected = int(proven_count.group(2)) if proven_count else 0
    if expected != len(unproven):
        sys.exit(f"cones: {expected} unproven points, {len(unproven)} read from {status}")
    return unproven


def tcl(text):
    if re.search(r"[{}\s]", text):
        sys.exit(f"cones: name {text!r} cannot be braced for Tcl")
    return "{" + text + "}"


def db_instance_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--db-nets", required=True, help="net names of the routed database, one a line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    base = Netlist(args.base, args.lib, args.work, "base")
    patched = Netlist(args.patched, args.lib, args.work, "patched")
    prepare_cut(base)
    prepare_cut(patched)
    outputs = sorted(set(base.cut_sinks) & set(patched.cut_sinks))
    unproven = compare(base, patched, outputs, args.lib[0], args.work, "registers")
    with open(args.db_nets) as handle:
        db_nets = set(line.rstrip("\n") for line in handle)

    base_registers = base.registers()
    patched_registers = patched.registers()
    lost = sorted(set(base_registers) - set(patched_registers))
    if lost:
        sys.exit(f"cones: registers of the base missing from the patched netlist: {' '.join(lost)}")
    new = sorted(set(patched_registers) - set(base_registers))
    differing = [key for key in outputs if key in unproven]
    other = [key for key in differing if not key.startswith("d:")]
    if other:
        sys.exit(f"cones: outputs other than register inputs differ: {' '.join(other)}")
    changed_pins = {}
    for key in differing:
        register, pin = key[2:].rsplit("/", 1)
        changed_pins.setdefault(register, []).append(pin)
    for register, pins in changed_pins.items():
        clocking = set(pins) & CLOCK_RESET_PINS
        if clocking:
            sys.exit(f"cones: {register} has a new clock or reset ({' '.join(sorted(clocking))}), which the ECO does not rewire")

    # Named nets inside the cones that the database also has: where one
    # computes the same function in both netlists, the cone stops at it
    def db_candidates(name):
        return [candidate for candidate in (name, db_instance_name(name)) if candidate in db_nets]

    cone_bits = set()
    stack = [patched.cells[patched_registers[register]]["connections"][pin][0]
             for register, pins in changed_pins.items() for pin in pins]
    for register in new:
        stack += [bit for pin, bit in patched.inputs(patched_registers[register]) if pin not in CLOCK_RESET_PINS]
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in cone_bits:
            continue
        cone_bits.add(bit)
        driver = patched.drivers.get(bit)
        if driver and driver[0] == "cell" and patched.kind(driver[1]) == "gate":
            stack += [input_bit for pin, input_bit in patched.inputs(driver[1])]
    named = sorted({f"w:{name}" for bit in cone_bits for name in patched.bit_names.get(bit, [])
                    if f"w:{name}" in base.named and f"w:{name}" in patched.named and db_candidates(name)})
    named_unproven = compare(base, patched, named, args.lib[0], args.work, "named") if named else set()
    equal_named = {key[2:] for key in named if key not in named_unproven}

    # The database net for a named net of the patched netlist
    def db_net(bit):
        for name in patched.bit_names.get(bit, []):
            if name in equal_named:
                return db_candidates(name)[0]
        return None

    gates = {}
    new_nets = {}
    tie_cells = {}

    # A new register's output keeps its name, so that checks find the
    # register by its net as well; other new nets are numbered
    def net_name(bit):
        if bit not in new_nets:
            driver = patched.drivers.get(bit)
            names = [name for name in patched.bit_db_names.get(bit, []) if name not in db_nets]
            if driver and driver[0] == "cell" and patched.kind(driver[1]) == "register" and names:
                new_nets[bit] = names[0]
            else:
                new_nets[bit] = f"eco_n{len(new_nets)}"
        return new_nets[bit]

    # A cone pin's source, as the Tcl side finds it in the database
    def source(bit):
        if bit in ("0", "1"):
            tie_cells.setdefault(bit, f"eco_tie{'hi' if bit == '1' else 'lo'}")
            return f"new eco_const{bit}"
        if not isinstance(bit, int):
            sys.exit("cones: an undriven bit in a cone")
        driver = patched.drivers.get(bit)
        if driver is None:
            sys.exit(f"cones: bit {bit} of the patched netlist has no driver")
        if driver[0] == "port":
            return f"port {driver[1]}"
        kind = patched.kind(driver[1])
        if kind == "register" and register_name(driver[1]) in new:
            return f"new {net_name(bit)}"
        if kind == "register":
            return f"pin {db_instance_name(driver[1])} {driver[2]}"
        if kind == "block":
            return f"pin {db_instance_name(driver[1])} {driver[2]}"
        if kind == "tie":
            value = "1" if "tiehi" in patched.cells[driver[1]]["type"] else "0"
            return source(value)
        existing = db_net(bit)
        if existing is not None:
            return f"net {existing}"
        cell = patched.cells[driver[1]]
        if BUFFER.match(cell["type"]):
            return source(cell["connections"]["A"][0])
        if driver[1] not in gates:
            gates[driver[1]] = None
            connections = []
            for pin, input_bit in patched.inputs(driver[1]):
                connections.append((pin, source(input_bit)))
            for pin, output_bit in patched.outputs(driver[1]):
                connections.append((pin, f"new {net_name(output_bit)}"))
            gates[driver[1]] = connections
        return f"new {net_name(bit)}"

    # Registers to build: new ones whole, changed ones at the pins that differ
    register_lines = []
    for register in new:
        cell_name = patched_registers[register]
        cell = patched.cells[cell_name]
        pins = []
        for pin, bit in patched.inputs(cell_name):
            if pin in CLOCK_RESET_PINS:
                # Clock and reset come from the nearest register on the same source
                peers = [base_registers[name] for name, peer in patched_registers.items()
                         if name in base_registers and patched.cells[peer]["connections"].get(pin) == [bit]]
                if not peers:
                    sys.exit(f"cones: no register of the base shares {register}'s {pin}")
                pins.append((pin, "like " + " ".join(db_instance_name(peer) for peer in sorted(peers))))
            else:
                pins.append((pin, source(bit)))
        for pin, bit in patched.outputs(cell_name):
            pins.append((pin, f"new {net_name(bit)}"))
        register_lines.append((db_instance_name(cell_name), cell["type"], pins))
    changed_lines = []
    for register in sorted(changed_pins):
        cell_name = base_registers[register]
        patched_cell = patched.cells[patched_registers[register]]
        for pin in changed_pins[register]:
            changed_lines.append((db_instance_name(cell_name), pin, source(patched_cell["connections"][pin][0])))

    def connection_list(pins):
        return " ".join("{" + tcl(pin) + " {" + " ".join(tcl(part) for part in spec.split(" ")) + "}}" for pin, spec in pins)

    with open(args.tcl, "w") as handle:
        handle.write("# Written by flow/functional_eco/cones.py\n")
        handle.write("set eco_registers {\n")
        for name, master, pins in register_lines:
            handle.write(f"  {{{tcl(name)} {master} {{{connection_list(pins)}}}}}\n")
        handle.write("}\nset eco_rewired {\n")
        for name, pin, spec in changed_lines:
            handle.write(f"  {{{tcl(name)} {pin} {{{' '.join(tcl(part) for part in spec.split(' '))}}}}}\n")
        handle.write("}\nset eco_gates {\n")
        for index, (cell_name, connections) in enumerate(gates.items()):
            handle.write(f"  {{eco_g{index} {patched.cells[cell_name]['type']} {{{connection_list(connections)}}}}}\n")
        handle.write("}\nset eco_ties {\n")
        for value, name in sorted(tie_cells.items()):
            master = "sg13g2_tiehi" if value == "1" else "sg13g2_tielo"
            pin = "L_HI" if value == "1" else "L_LO"
            handle.write(f"  {{{name} {master} {{{{{pin} {{new eco_const{value}}}}}}}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write(f"registers compared {len(set(base_registers) & set(patched_registers))}\n")
        handle.write(f"points compared {len(outputs)} register, block and port inputs, {len(named)} named nets\n")
        handle.write(f"points that differ {len(differing)} inputs, {len(named_unproven)} named nets\n")
        handle.write(f"new registers {len(new)}\n")
        for register in new:
            handle.write(f"  {register} {patched.cells[patched_registers[register]]['type']}\n")
        handle.write(f"changed registers {len(changed_pins)}\n")
        for register in sorted(changed_pins):
            handle.write(f"  {register} {' '.join(changed_pins[register])}\n")
        handle.write(f"cone gates copied {len(gates)}\n")
        handle.write(f"cone nets {len(new_nets)}\n")
    with open(args.report) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    main()
