#!/usr/bin/env python3
"""Scan flush of every chain: lengths traced from the netlists, then a shift simulation in Icarus."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim  # noqa: E402

ROOT = sim.ROOT
CHAINS = {"me_core": list(range(8)), "gumweed_me": list(range(10))}
PADDING = 100


class Netlist:
    """One module of a structural netlist as OpenROAD writes it."""

    def __init__(self, path, name):
        text = Path(path).read_text()
        found = re.search(rf"^module {name} \((.*?)^endmodule", text, re.M | re.S)
        if not found:
            raise sim.CannotRun(f"{path} holds no module {name}")
        body = found[1]
        self.name = name
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for port in names.split(","):
                self.ports[port.strip()] = (direction, width)
        self.inputs = set()
        for port, (direction, width) in self.ports.items():
            if direction == "input":
                self.inputs.update(bits(port, width))
        self.instances = {}
        for master, instance, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            connections = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
            self.instances[instance.lstrip("\\").strip()] = (master, connections)
        self.assigns = {net_name(left): net_name(right)
                        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)}


def bits(port, width):
    if not width:
        return [port]
    high, low = map(int, width[1:-1].split(":"))
    return [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def net_name(text):
    return text.strip().lstrip("\\").strip()


def cell_outputs():
    """{cell: its output pins}, from the kit's Verilog models."""
    text = (sim.KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
    outputs = {}
    for name, body in re.findall(r"^module (\w+) (.*?)^endmodule", text, re.M | re.S):
        declared = ",".join(re.findall(r"^\s*output\s+([\w, ]+);", body, re.M))
        outputs[name] = {pin for pin in declared.replace(" ", "").split(",") if pin}
    return outputs


def macro_ports():
    """{macro: {port: (direction, width)}} of the kit SRAMs, from their Verilog models."""
    ports = {}
    for name in sim.MACROS:
        text = (sim.KIT / "sg13g2_sram" / "verilog" / f"{name}.v").read_text()
        ports[name] = {port: (direction, width or None)
                       for direction, width, port in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", text, re.M)}
    return ports


class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.macros = macro_ports()
        self.drivers = {}
        for name, module in modules.items():
            drivers = {}
            for instance, (master, connections) in module.instances.items():
                pins = self.outputs.get(master) or self.block_outputs(master)
                for pin in pins:
                    for net, pin_bit in self.pin_nets(master, pin, connections):
                        drivers[net] = (instance, pin_bit)
            self.drivers[name] = drivers

    def ports_of(self, master):
        if master in self.modules:
            return self.modules[master].ports
        return self.macros.get(master)

    def block_outputs(self, master):
        if self.ports_of(master):
            return {port for port, (direction, _) in self.ports_of(master).items() if direction == "output"}
        raise sim.CannotRun(f"no model for cell {master}")

    def pin_nets(self, master, pin, connections):
        """[(net, pin bit)] of one pin; a block's bus pin is a concatenation or a whole bus."""
        if pin not in connections:
            return []
        text = connections[pin]
        width = self.ports_of(master)[pin][1] if self.ports_of(master) else None
        if not width:
            return [(text, pin)]
        high, low = map(int, width[1:-1].split(":"))
        order = range(high, low - 1, -1) if high >= low else range(high, low + 1)
        if text.startswith("{"):
            parts = [net_name(part) for part in text[1:-1].split(",")]
            return [(part, f"{pin}[{bit}]") for part, bit in zip(parts, order)]
        return [(f"{text}[{bit}]", f"{pin}[{bit}]") for bit in order]

    def block_pin_net(self, module, instance, port_bit):
        """The net on one bit of a block instance's pin, e.g. scan_in[3]."""
        master, connections = self.modules[module].instances[instance]
        for net, pin_bit in self.pin_nets(master, port_bit.partition("[")[0], connections):
            if pin_bit == port_bit:
                return net
        raise sim.CannotRun(f"{instance} has no pin {port_bit}")

    def trace(self, module, net, limit=200000):
        """Walks back from a net to an input port: (port, flip-flops in order from the input, inverted)."""
        flops = []
        inverted = False
        drivers = self.drivers[module]
        instances = self.modules[module].instances
        for _ in range(limit):
            if net in self.modules[module].inputs:
                return net, flops[::-1], inverted
            if net in self.modules[module].assigns:
                net = self.modules[module].assigns[net]
                continue
            if net not in drivers:
                raise sim.CannotRun(f"{module}: net {net} has no driver on the chain")
            instance, pin = drivers[net]
            master, connections = instances[instance]
            if re.match(r"sg13g2_sdf", master):
                if instance in flops:
                    raise sim.CannotRun(f"{module}: the chain loops back to {instance}")
                flops.append(instance)
                inverted ^= pin == "Q_N"
                net = connections["SCD"]
            elif re.match(r"sg13g2_(buf|dlygate)", master):
                net = connections["A"]
            elif re.match(r"sg13g2_inv", master):
                inverted = not inverted
                net = connections["A"]
            elif re.match(r"sg13g2_dl", master):
                net = connections["D"]
            elif re.match(r"sg13g2_and2", master):
                # the isolation clamps: data on A, the clamp enable on B
                net = connections["A"]
            elif master in self.modules:
                port, inner, flipped = self.trace(master, pin)
                if not port.startswith("scan_in"):
                    raise sim.CannotRun(f"chain through {instance}/{pin} starts at {port}")
                flops += inner[::-1]
                inverted ^= flipped
                net = self.block_pin_net(module, instance, port)
            else:
                raise sim.CannotRun(f"{module}: chain passes {master} {instance}, which we cannot trace")
        raise sim.CannotRun(f"{module}: chain longer than {limit} steps")


def reported_lengths(levels, paths):
    """{chain: flip-flops} from the flow's chain report of each level."""
    lengths = {}
    for level in levels:
        report = ROOT / paths[level] / "reports" / "scan_chains.txt"
        if not report.exists():
            raise sim.CannotRun(f"{sim.shown(report)} is missing")
        chains = re.findall(r"^chain (\d+) clock \S+ flops (\d+)", report.read_text(), re.M)
        if not chains:
            raise sim.CannotRun(f"{sim.shown(report)} gives no chain")
        for chain, count in chains:
            lengths.setdefault(int(chain), 0)
            lengths[int(chain)] += int(count)
    return lengths


BENCH = """`timescale 1ns/1ps
// generated by checks/scan_flush.py
module scan_flush_tb;

  localparam string CHECK_NAME = "scan_flush";
  localparam int CYCLES = {cycles};
  localparam int CHAINS = {chains};
  int length [CHAINS];
  bit inverted [CHAINS];
  int index [CHAINS];

{declarations}

  {top} dut (.*);

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [15:0] lfsr [CHAINS];

  // Shift clocks, 25 MHz on every clock port
  initial begin
{clock_init}
    #20.0;
    forever begin
{clock_toggle}
      #20.0;
    end
  end

  initial begin
    int bad;
    int failures;
{tie}
{chain_table}
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++)
      lfsr[c] = 16'hACE1 ^ 16'(c * 40503);

    // Cycle k drives bit k and then samples the outputs, which hold the bit
    // driven a chain's length before.
    for (int k = 0; k < CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][k] = lfsr[c][0];
        scan_in[index[c]] = lfsr[c][0];
        lfsr[c] = (lfsr[c] >> 1) ^ (lfsr[c][0] ? 16'hB400 : 16'h0000);
      end
      #30.0;
      for (int c = 0; c < CHAINS; c++)
        seen[c][k] = scan_out[index[c]];
      @(posedge {clock});
      #5.0;
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bad = 0;
      for (int k = length[c]; k < CYCLES; k++)
        if (seen[c][k] !== (sent[c][k - length[c]] ^ inverted[c]))
          bad++;
      if (bad == 0) begin
        $display("%s: chain %0d: %0d flip-flops, %0d bits arrived intact after %0d cycles", CHECK_NAME, index[c],
                 length[c], CYCLES - length[c], length[c]);
      end else begin
        failures++;
        $display("%s: chain %0d: %0d of %0d bits wrong after %0d cycles", CHECK_NAME, index[c], bad,
                 CYCLES - length[c], length[c]);
        for (int delay = 0; delay < CYCLES - 16; delay++) begin
          bad = 0;
          for (int k = delay; k < CYCLES; k++)
            if (seen[c][k] !== (sent[c][k - delay] ^ inverted[c]))
              bad++;
          if (bad == 0)
            $display("%s: chain %0d passes the pattern after %0d cycles instead", CHECK_NAME, index[c], delay);
        end
      end
    end
    if (failures == 0)
      $display("%s PASS: %0d chains of %s flushed, {total} flip-flops", CHECK_NAME, CHAINS, "{top}");
    else
      $display("%s FAIL: %0d of %0d chains wrong", CHECK_NAME, failures, CHAINS);
    $finish;
  end

endmodule
"""


def write_bench(path, top, module, chains):
    """A bench that shifts a pseudo-random pattern through every chain of the top at once."""
    declarations = []
    clocks = [port for port in ("clk_core", "hclk", "clk") if port in module.ports]
    high = {"rst_core_n", "hresetn", "rst_n", "pwr_me_good", "hready"}
    ties = []
    for port, (direction, width) in module.ports.items():
        declarations.append(f"  logic {width + ' ' if width else ''}{port};")
        if direction == "input" and port not in clocks and port not in ("test_mode", "scan_en", "scan_in"):
            ties.append(f"    {port} = {'1' if port in high else '0'};")
    ties.append("    scan_in = '0;")
    cycles = max(length for length, _ in chains.values()) + PADDING
    path.write_text(BENCH.format(
        cycles=cycles, chains=len(chains),
        chain_table="\n".join(f"    index[{number}] = {chain};\n    length[{number}] = {length};\n"
                              f"    inverted[{number}] = {int(flipped)};"
                              for number, (chain, (length, flipped)) in enumerate(chains.items())),
        declarations="\n".join(declarations), top=top,
        clock_init="\n".join(f"    {clock} = 1'b0;" for clock in clocks),
        clock_toggle="\n".join(f"      {clock} = ~{clock};" for clock in clocks),
        tie="\n".join(ties), clock=clocks[0], total=sum(length for length, _ in chains.values())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="gumweed_me", choices=sorted(CHAINS))
    parser.add_argument("--view", default="6_final", help="a flow stage with stitched chains (3_place or later)")
    parser.add_argument("--netlist", nargs="+", help="netlists in place of --view, the top's first")
    parser.add_argument("--top-build", default="build/gumweed_me", help="the top's build folder")
    parser.add_argument("--core-build", default="build/me_core", help="me_core's build folder")
    parser.add_argument("--checks", default="build/checks/top", help="the folder of this top's check runs")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    paths = {"gumweed_me": args.top_build, "me_core": args.core_build, "checks": args.checks}
    work = ROOT / args.checks / f"scan_flush_{args.level}_{args.view if not args.netlist else 'netlist'}"
    work.mkdir(parents=True, exist_ok=True)
    try:
        levels = [args.level] if args.level == "me_core" else ["gumweed_me", "me_core"]
        netlists = args.netlist or sim.stage_netlists(args.view, paths, levels)
        if len(netlists) != len(levels):
            raise sim.CannotRun(f"give {len(levels)} netlists for {args.level}")
        modules = {level: Netlist(path, level) for level, path in zip(levels, netlists)}
        tracer = Tracer(modules, cell_outputs())
        chains = {}
        for chain in CHAINS[args.level]:
            try:
                port, flops, inverted = tracer.trace(args.level, f"scan_out[{chain}]")
            except sim.CannotRun as error:
                raise sim.CannotRun(f"chain {chain}: {error}") from None
            if port != f"scan_in[{chain}]":
                raise sim.CannotRun(f"scan_out[{chain}] traces back to {port}")
            if not flops:
                raise sim.CannotRun(f"chain {chain} holds no flip-flop")
            chains[chain] = (len(flops), inverted)
        reported = reported_lengths(levels, paths)
        for chain, (length, _) in chains.items():
            if chain not in reported:
                raise sim.CannotRun(f"no flow report gives chain {chain}")
            if reported[chain] != length:
                raise sim.CannotRun(f"chain {chain}: {length} flip-flops traced, {reported[chain]} reported")
        scan_flops = sum(1 for module in modules.values() for master, _ in module.instances.values()
                         if master.startswith("sg13g2_sdf"))
        print(f"scan_flush: traced {', '.join(f'{chain}:{length}' for chain, (length, _) in chains.items())} "
              f"flip-flops, as the flow reports; {sum(length for length, _ in chains.values())} of {scan_flops} "
              f"scan flip-flops on chains")
        bench = work / "scan_flush_tb.sv"
        write_bench(bench, args.level, modules[args.level], chains)
    except (sim.CannotRun, OSError, KeyError, ValueError, IndexError) as error:
        print(f"scan_flush FAIL: {error!r}" if not isinstance(error, sim.CannotRun) else f"scan_flush FAIL: {error}")
        return 1
    command = [sys.executable, str(ROOT / "checks" / "sim.py"), "scan_flush", "--bench", str(bench),
               "--top", "scan_flush_tb", "--netlist", *netlists, "--work", str(work), "--timeout", str(args.timeout)]
    return subprocess.run(command, cwd=ROOT).returncode


if __name__ == "__main__":
    sys.exit(main())
