#!/usr/bin/env python3
"""A signoff run's power by design unit and by cell group, from its report.json and power/instances.tsv."""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACROS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]
TOLERANCE = 1e-3

# Buffers that the flow adds, by the names that its steps give them
HOLD_NAMES = re.compile(r"hold\d")
REPAIR_NAMES = re.compile(r"(fanout|wire|max_length|load_slew|input|output|split|rebuffer|eco_weak_|eco_sram_in_"
                          r"|eco_sram_out_|eco_buffer)\d")
BUFFERS = re.compile(r"sg13g2_(buf|inv)_")

GROUPS = ["SRAM macros", "hardened blocks", "clock buffers", "clock gates", "flip-flops and latches",
          "hold buffers", "repair buffers", "other logic", "tie cells", "fill cells", "tap cells", "decap cells",
          "antenna diodes"]
PHYSICAL = {"fill cells", "tap cells", "decap cells", "antenna diodes"}
PHYSICAL_UNIT = "(fill, tap, decap, diodes)"
UNASSIGNED = "(not assigned)"

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][\da-fA-FxXzZ]+")


class CannotRun(Exception):
    pass


def read_table(path):
    """{instance: (cell, [internal, switching, leakage, total] in mW)}, every row parsed."""
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise CannotRun(f"{path}: header '{' '.join(header)}', expected '{' '.join(HEADER)}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) * 1e3 for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed row '{line.strip()[:100]}'") from None
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-12:
                raise CannotRun(f"{path}:{number}: {fields[0]}'s total is not the sum of its parts")
            if fields[0] in rows:
                raise CannotRun(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise CannotRun(f"{path} holds no row")
    return rows


def read_liberty(paths):
    """Pin directions {(cell, pin): direction} and clock pins {(cell, pin)}."""
    directions = {}
    clocks = set()
    token = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)|\b(?:pin|bus|bundle)\s*\(\s*\"?([^)\"]+?)\"?\s*\)"
                       r"|\bdirection\s*:\s*\"?(\w+)|\bclock\s*:\s*\"?true\b")
    for path in paths:
        if not path.exists():
            raise CannotRun(f"{path} is missing")
        text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
        cell = pin = None
        for found in token.finditer(text):
            if found[1]:
                cell, pin = found[1], None
            elif found[2]:
                pin = re.sub(r"\[.*", "", found[2]).strip()
            elif cell and pin:
                if found[3]:
                    directions[(cell, pin)] = found[3]
                else:
                    clocks.add((cell, pin))
    return directions, clocks


class Netlist:
    """The cells of the top module and their nets, with directions from Liberty."""

    def __init__(self, path, top, directions, clocks):
        if not path.exists():
            raise CannotRun(f"{path} is missing")
        text = path.read_text(errors="replace")
        module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
        if not module:
            raise CannotRun(f"{path} holds no module {top}")
        self.cells = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.clock_pins = defaultdict(list)
        for cell, name, body in STATEMENT.findall(module[1]):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            self.cells[name] = cell
            for pin, nets in CONNECTION.findall(body):
                nets = [one.lstrip("\\") for one in NET.findall(nets) if "'" not in one]
                direction = directions.get((cell, pin))
                if direction == "output":
                    self.outputs[name] += nets
                elif direction == "input":
                    self.inputs[name] += nets
                if (cell, pin) in clocks:
                    self.clock_pins[name] += nets
        if not self.cells:
            raise CannotRun(f"{path}: no cell in module {top}")
        self.driver = {net: name for name, nets in self.outputs.items() for net in nets}
        self.loads = defaultdict(list)
        for name, nets in self.inputs.items():
            for net in nets:
                self.loads[net].append(name)

    def drivers_of(self, name):
        return [self.driver[net] for net in self.inputs[name] if net in self.driver]

    def loads_of(self, name):
        return [load for net in self.outputs[name] for load in self.loads[net]]

    def clock_buffers(self):
        """Buffers and inverters on clock nets: the trees up from every clock pin, and the loads hung on them."""
        pending = [net for nets in self.clock_pins.values() for net in nets]
        clock_nets = set()
        while pending:
            net = pending.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            source = self.driver.get(net)
            if source and BUFFERS.match(self.cells[source]):
                pending += self.inputs[source]
        return {name for name, cell in self.cells.items()
                if BUFFERS.match(cell) and any(net in clock_nets for net in self.inputs[name])}


def rtl_named(name):
    return "." in name or name.startswith(("u_", "g_"))


def named_units(names):
    """{instance: unit} for cells named by the RTL hierarchy, a unit being the first level, or the
    first two where the first holds nothing but sub-units (u_window_path)."""
    own = set()
    for name in names:
        parts = name.split(".")
        if len(parts) < 3 or not parts[1].startswith("u_"):
            own.add(parts[0])
    units = {}
    for name in names:
        parts = name.split(".")
        units[name] = ".".join(parts[:2]) if parts[0] not in own else parts[0]
    return units


def spread(units, candidates, neighbours, voters):
    """Gives each candidate the unit held by most of its voters, in rounds outward from the assigned cells."""
    frontier = list(units)
    while frontier:
        reached = {other for cell in frontier for other in neighbours(cell)
                   if other in candidates and other not in units}
        chosen = {}
        for cell in reached:
            votes = Counter(units[other] for other in voters(cell) if other in units)
            if votes:
                chosen[cell] = min(votes, key=lambda unit: (-votes[unit], unit))
        units.update(chosen)
        frontier = list(chosen)


def cell_group(name, cell, clock_cells, blocks):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if cell in blocks:
        return "hardened blocks"
    for prefix, group in (("sg13g2_fill", "fill cells"), ("sg13g2_decap", "decap cells"), ("sg13g2_tie", "tie cells"),
                          ("sg13g2_antenna", "antenna diodes")):
        if cell.startswith(prefix):
            return group
    if "tap" in cell.lower():
        return "tap cells"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gates"
    if name in clock_cells:
        return "clock buffers"
    if re.match(r"sg13g2_(s?df|dl[hl])", cell):
        return "flip-flops and latches"
    if HOLD_NAMES.match(name):
        return "hold buffers"
    if REPAIR_NAMES.match(name) and re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "repair buffers"
    return "other logic"


def block_figures(report_path, block, given):
    """A hardened block's power from its own run's report.json: [internal, switching, leakage, total] in mW."""
    path = Path(given[block]) if block in given else report_path.parent.parent / block / "report.json"
    if not path.exists():
        return None, path
    figures = json.loads(path.read_text()).get("figures") or {}
    try:
        return [figures[f"{part}_power_mw"] for part in PARTS[:3]] + [figures["power_mw"]], path
    except KeyError as missing:
        raise CannotRun(f"{path} has no {missing.args[0]}") from None


def table_lines(title, rows, total, extra=None):
    lines = [f"{title:<34} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}"
             + (f" {extra:>9}" if extra else "")]
    for name, count, values, *more in rows:
        share = 100.0 * values[3] / total if total else 0.0
        lines.append(f"{name:<34} {count:>8} {values[0]:>9.3f} {values[1]:>9.3f} {values[2]:>8.4f} {values[3]:>9.3f} "
                     f"{share:>5.1f}%" + (f" {more[0]:>9.3f}" if more else ""))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="a signoff run's report.json, with power/ and layout/ beside it")
    parser.add_argument("--instances", help="instances.tsv, if not the run's power/instances.tsv")
    parser.add_argument("--netlist", help="the final netlist, if not the run's layout/final.v")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block's own report.json, if not build/signoff/CELL beside this run")
    parser.add_argument("--out", help="TSV of both tables")
    args = parser.parse_args()
    report_path = Path(args.report)
    folder = report_path.parent
    notes = []

    try:
        if not report_path.exists():
            raise CannotRun(f"{report_path} is missing")
        report = json.loads(report_path.read_text())
        figures = report.get("figures") or {}
        wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"]
        missing = [name for name in wanted if name not in figures]
        if missing or not report.get("top"):
            raise CannotRun(f"{report_path} has no {', '.join(missing) or 'top'}")
        rows = read_table(Path(args.instances) if args.instances else folder / "power" / "instances.tsv")

        libraries = [CELL_LIB, *sorted((folder / "power").glob("macro*.lib"))]
        if len(libraries) == 1:
            libraries += [KIT / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in MACROS]
        directions, clocks = read_liberty(libraries)
        netlist = Netlist(Path(args.netlist) if args.netlist else folder / "layout" / "final.v", report["top"],
                          directions, clocks)
        unlisted = [name for name in netlist.cells if name not in rows]
        if unlisted:
            raise CannotRun(f"{len(unlisted)} cells of the netlist have no row in instances.tsv, {unlisted[0]} first")
        described = {cell for cell, _ in directions}
        unknown = sorted({cell for cell in netlist.cells.values() if cell not in described})
        if unknown:
            raise CannotRun(f"no Liberty for {', '.join(unknown[:4])}")

        # hardened blocks count with their own run's power, as the power check adds them
        given = dict(one.split("=", 1) for one in args.block)
        blocks = {cell for cell in netlist.cells.values() if not cell.startswith(("sg13g2_", "RM_IHPSG13"))}
        kit_macros = sum(values[3] for cell, values in rows.values() if cell.startswith("RM_IHPSG13"))
        block_values = {}
        for block in sorted(blocks):
            instances = [name for name, cell in netlist.cells.items() if cell == block]
            values, path = block_figures(report_path, block, given)
            if values is None:
                share = (figures["macro_power_mw"] - kit_macros) / len(instances)
                values = [0.0, 0.0, 0.0, share]
                notes.append(f"{block}: no {path}, so each instance counts with its share of the report's "
                             f"macro_power_mw, {share:.3f} mW, and the sum check does not cover it")
            else:
                notes.append(f"{block}: each instance counts with {values[3]:.3f} mW from {path}")
            for name in instances:
                if any(rows[name][1]):
                    raise CannotRun(f"{name} ({block}) has power of its own in instances.tsv")
                block_values[name] = values
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"power_breakdown FAIL: {error}")
        return 1

    def values_of(name):
        return block_values.get(name, rows[name][1])

    # Groups; buffers on clock nets are found from the netlist
    clock_cells = netlist.clock_buffers()
    groups = {name: cell_group(name, cell, clock_cells, blocks) for name, (cell, _) in rows.items()}

    # Units. A cell without a hierarchical name (flow buffers, synthesized logic) takes the unit of
    # most of the cells it drives, else of most of the cells that drive it.
    units = named_units([name for name in rows if rtl_named(name) and groups[name] not in PHYSICAL])
    candidates = {name for name in netlist.cells if name not in units and groups[name] not in PHYSICAL}
    derived = set(candidates)
    spread(units, candidates, netlist.drivers_of, netlist.loads_of)
    spread(units, candidates, netlist.loads_of, netlist.drivers_of)
    for name in rows:
        if name not in units:
            units[name] = PHYSICAL_UNIT if groups[name] in PHYSICAL else UNASSIGNED

    by_group = {group: [0, [0.0] * 4] for group in GROUPS}
    by_unit = defaultdict(lambda: [0, [0.0] * 4, 0.0])
    for name in rows:
        values = values_of(name)
        for table, key in ((by_group, groups[name]), (by_unit, units[name])):
            table[key][0] += 1
            table[key][1] = [a + b for a, b in zip(table[key][1], values)]
        if name in derived:
            by_unit[units[name]][2] += values[3]

    total = sum(values_of(name)[3] for name in rows)
    unit_rows = sorted(((unit, *entry) for unit, entry in by_unit.items()), key=lambda row: -row[2][3])
    group_rows = [(group, *by_group[group]) for group in GROUPS]
    print(f"power_breakdown: {report.get('name', report['top'])}, {len(rows)} instances, "
          f"{len(derived)} without a hierarchical name")
    print("\n".join(table_lines("unit", unit_rows, total, "derived")))
    print()
    print("\n".join(table_lines("cell group", group_rows, total)))
    clock = by_group["clock buffers"][1][3] + by_group["clock gates"][1][3]
    print(f"power_breakdown: clock buffers and gates {clock:.3f} mW (the report's clock_power_mw "
          f"{figures.get('clock_power_mw', float('nan')):.3f}), flip-flops and latches "
          f"{by_group['flip-flops and latches'][1][3]:.3f} mW (sequential_power_mw "
          f"{figures.get('sequential_power_mw', float('nan')):.3f})")
    for note in notes:
        print(f"power_breakdown: note: {note}")
    derived_power = sum(row[3] for row in unit_rows)
    print(f"power_breakdown: {derived_power:.3f} mW of cells without a hierarchical name went to the unit of the "
          f"cells they drive (or that drive them); {by_unit[UNASSIGNED][1][3]:.3f} mW reached no unit")

    if args.out:
        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        with open(out, "w") as handle:
            handle.write("table\tname\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tderived_mw\n")
            for table, entries in (("unit", unit_rows), ("group", group_rows)):
                for name, count, values, *more in entries:
                    handle.write("\t".join([table, name, str(count), *(f"{value:.6f}" for value in values),
                                            f"{more[0]:.6f}" if more else ""]) + "\n")
        print(f"power_breakdown: tables in {out}")

    # Every row must be counted: the sums against the report's figures
    checks = [("power_mw", total)]
    table_parts = [sum(rows[name][1][index] for name in rows) for index in range(3)]
    checks += [(f"{part}_power_mw", value) for part, value in zip(PARTS, table_parts)]
    checks.append(("macro_power_mw", by_group["SRAM macros"][1][3] + by_group["hardened blocks"][1][3]))
    failed = []
    for figure, value in checks:
        expected = figures[figure]
        if abs(value - expected) > TOLERANCE * max(abs(expected), 1e-9) and abs(value - expected) > 1e-9:
            failed.append(f"{figure} {expected:.4f} mW in the report, {value:.4f} mW summed")
    if failed:
        print(f"power_breakdown FAIL: {'; '.join(failed)} (a row lost or unread)")
        return 1
    print(f"power_breakdown PASS: {total:.3f} mW over {len(rows)} instances, the report's power_mw "
          f"{figures['power_mw']:.3f} mW ({100.0 * (total / figures['power_mw'] - 1.0):+.4f}%, within 0.1%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
