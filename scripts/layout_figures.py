"""Layout figures of one level from a build folder, as rst tables for a before-and-after comparison:
openroad -python -exit -no_init -threads 4 scripts/layout_figures.py BUILD LEVEL [--report F] [--work DIR]"""

import argparse
import hashlib
import json
import os
import re
import struct
import subprocess
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

try:
    import odb
except ImportError:
    sys.exit("layout_figures FAIL: no odb module, so run it with openroad -python")

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
from power_breakdown import HOLD_NAMES, REPAIR_NAMES  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROUTED_LAYERS = LAYERS[1:]
STAGES = ["3_place", "4_cts", "5_1_grt", "5_2_route", "5_3_eco", "6_final"]
BUFFER_MASTERS = re.compile(r"sg13g2_(buf|inv|dlygate)")

# Repair buffer names, by the step that gives them
REPAIR_KINDS = [
    ("wire", "resizer repair"),
    ("fanout", "resizer repair"),
    ("max_length", "resizer repair"),
    ("load_slew", "resizer repair"),
    ("rebuffer", "resizer repair"),
    ("split", "resizer repair"),
    ("input", "port buffers (buffer_ports)"),
    ("output", "port buffers (buffer_ports)"),
    ("eco_weak_", "level ECO edits (flow/LEVEL/eco.tcl)"),
    ("eco_sram_in_", "level ECO edits (flow/LEVEL/eco.tcl)"),
    ("eco_sram_out_", "level ECO edits (flow/LEVEL/eco.tcl)"),
    ("eco_buffer", "level ECO edits (flow/LEVEL/eco.tcl)"),
]


class CannotRun(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    return path


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(need(path)))
    block = database.getChip().getBlock()
    if block is None:
        raise CannotRun(f"{path} holds no block")
    return database, block


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def area_um2(master, block):
    return master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2


def is_fill(master_name):
    return master_name.startswith(("sg13g2_fill", "sg13g2_decap"))


def repair_prefix(name):
    for prefix, _ in REPAIR_KINDS:
        if re.match(rf"{prefix}\d", name):
            return prefix
    return None


def cell_group(name, master):
    """The groups of the power breakdown, by instance name: clock-tree, hold and repair buffers apart."""
    master_name = master.getName()
    if master.isBlock():
        return "macros and blocks"
    if is_fill(master_name):
        return "fill"
    if master_name.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if name.startswith("clk") and BUFFER_MASTERS.match(master_name):
        return "clock-tree buffers"
    if HOLD_NAMES.match(name):
        return "hold buffers"
    if REPAIR_NAMES.match(name) and BUFFER_MASTERS.match(master_name):
        return "repair buffers"
    return "other cells"


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Logs

def eco_log(path):
    """Judged rounds with the timing summary printed before each, and the rounds' edits."""
    summary = {}
    judged = []
    rounds = {}
    resized = removed = 0
    for line in need(path).read_text(errors="replace").splitlines():
        found = re.match(r"^(setup_wns_ns|setup_tns_ns|hold_wns_ns|hold_tns_ns) (-?[\d.]+)$", line)
        if found:
            summary[found[1]] = float(found[2])
            continue
        found = re.match(r"^ECO (\S+): setup (-?[\d.]+) ns, hold (-?[\d.]+) ns, hold with scan free (-?[\d.]+) ns", line)
        if found:
            if "setup_wns_ns" not in summary or "setup_tns_ns" not in summary:
                raise CannotRun(f"{path}: no timing summary before '{line}'")
            if abs(summary["setup_wns_ns"] - float(found[2])) > 0.0015:
                raise CannotRun(f"{path}: '{line}' differs from setup_wns_ns {summary['setup_wns_ns']}")
            judged.append({"name": found[1], "setup": float(found[2]), "hold": float(found[3]),
                           "setup_tns": summary["setup_tns_ns"], "hold_tns": summary.get("hold_tns_ns")})
            summary = {}
            continue
        found = re.match(r"^ECO round (\d+): (\d+) cells added, (\d+) cells new or changed", line)
        if found:
            rounds[int(found[1])] = int(found[2])
        found = re.search(r"RSZ-0051\] Resized (\d+) instances", line)
        if found:
            resized += int(found[1])
        found = re.search(r"RSZ-0059\] Removed (\d+) buffers", line)
        if found:
            removed += int(found[1])
    if not judged or judged[0]["name"] != "5_3_eco_before":
        raise CannotRun(f"{path} has no 'ECO 5_3_eco_before' line")
    if not rounds:
        raise CannotRun(f"{path} has no 'ECO round' line")
    return judged, rounds, resized, removed


def global_route_log(text, source):
    """The first global route of a log: extra iterations, overflow per iteration where the log has it,
    and the final congestion table."""
    end = text.find("GRT-0303")
    if end < 0:
        raise CannotRun(f"{source} has no end of a global route (GRT-0303)")
    first = text[:end]
    iterations = [int(value) for value in re.findall(r"GRT-0102\] Start extra iteration (\d+)/", first)]
    overflow = {int(step) - 1: int(value) for step, value in
                re.findall(r"=== Overflow Iteration (\d+) - TotalOverflow (\d+)", first)}
    table = {}
    report = first.split("GRT-0096] Final congestion report:")
    if len(report) < 2:
        raise CannotRun(f"{source} has no final congestion report (GRT-0096)")
    for line in report[-1].splitlines():
        found = re.match(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
        if found:
            table[found[1]] = [int(found[2]), int(found[3]), float(found[4]), int(found[7])]
    if "Total" not in table:
        raise CannotRun(f"{source}: the final congestion report has no Total row")
    wirelength = re.search(r"GRT-0018\] Total wirelength: (\d+) um", text)
    vias = re.search(r"GRT-0111\] Final number of vias: (\d+)", first)
    return {"iterations": iterations, "overflow": overflow, "table": table,
            "wirelength": int(wirelength[1]) if wirelength else None, "vias": int(vias[1]) if vias else None,
            "ndr_resets": first.count("GRT-0273")}


# Databases

def eco_changes(route_path, eco_path):
    """Cells added, removed and resized by the ECO stage, fill aside, from the two databases."""
    tables = []
    for path in (route_path, eco_path):
        database, block = load(path)
        cells = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            if not is_fill(master.getName()):
                cells[inst.getName()] = (master.getName(), cell_group(inst.getName(), master),
                                         tuple(inst.getLocation()), inst.getOrient())
        tables.append(cells)
        odb.dbDatabase.destroy(database)
    before, after = tables
    added = Counter(after[name][1] for name in after if name not in before)
    removed = Counter(before[name][1] for name in before if name not in after)
    resized = [name for name in after if name in before and after[name][0] != before[name][0]]
    moved = [name for name in after if name in before and after[name][0] == before[name][0]
             and after[name][2:] != before[name][2:]]
    return added, removed, resized, moved


def stage_groups(path):
    database, block = load(path)
    counts = Counter()
    for inst in block.getInsts():
        group = cell_group(inst.getName(), inst.getMaster())
        counts[group] += 1
        if group == "repair buffers":
            counts[repair_prefix(inst.getName()) or "(other name)"] += 1
    odb.dbDatabase.destroy(database)
    return counts


def standard_cells(block):
    """Kit cells with a signal pin (fill aside) and macros, as checks/utilization.tcl counts them."""
    count = 0
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not any(pin.getSigType() not in ("POWER", "GROUND") for pin in master.getMTerms()):
            continue
        if master.isBlock():
            if master.getName() != "me_core":
                macros += area_um2(master, block)
        else:
            cells += area_um2(master, block)
            count += 1
    return count, cells, macros


def final_figures(path):
    database, block = load(path)
    groups = defaultdict(lambda: [0, 0.0])
    prefixes = defaultdict(lambda: [0, 0.0])
    repair_names = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        group = cell_group(inst.getName(), master)
        groups[group][0] += 1
        groups[group][1] += area_um2(master, block)
        if group == "repair buffers":
            prefix = repair_prefix(inst.getName()) or "(other name)"
            prefixes[prefix][0] += 1
            prefixes[prefix][1] += area_um2(master, block)
            repair_names[inst.getName()] = prefix

    # Wire length per layer along the paths' centre lines, as the router reports it
    lengths = Counter()
    routed_nets = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed_nets += 1
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path_item = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path_item):
            x, y = path_item.point.getX(), path_item.point.getY()
            while paths.getNextShape(shape):
                next_x, next_y = shape.point.getX(), shape.point.getY()
                if not shape.shape.isVia():
                    lengths[shape.layer.getName()] += abs(next_x - x) + abs(next_y - y)
                x, y = next_x, next_y
    wires = {layer: um(lengths[layer], block) for layer in LAYERS}
    unexpected = [layer for layer in lengths if layer not in LAYERS]
    if unexpected:
        raise CannotRun(f"{path}: signal wires on {', '.join(unexpected)}")

    count, cells, macros = standard_cells(block)
    core = block.getCoreArea()
    core_um2 = um(core.dx(), block) * um(core.dy(), block)
    result = {"groups": dict(groups), "prefixes": dict(prefixes), "repair_names": repair_names, "wires": wires,
              "routed_nets": routed_nets, "cells": count, "cell_area": cells, "macro_area": macros,
              "core_um2": core_um2}
    odb.dbDatabase.destroy(database)
    return result


def flat_utilization(top_path, partition_path):
    """checks/utilization.tcl's figure: the top's cells and macros and the partition's, over the top's core."""
    top_db, top = load(top_path)
    inner_db, inner = load(partition_path)
    top_count, top_cells, top_macros = standard_cells(top)
    inner_count, inner_cells, inner_macros = standard_cells(inner)
    core = top.getCoreArea()
    core_um2 = um(core.dx(), top) * um(core.dy(), top)
    result = (100.0 * (top_cells + top_macros + inner_cells + inner_macros) / core_um2, top_count + inner_count,
              top_cells + inner_cells, top_macros + inner_macros)
    odb.dbDatabase.destroy(top_db)
    odb.dbDatabase.destroy(inner_db)
    return result


# Global route again, in an OpenROAD of its own

def flow_session(stage_odb, threads):
    """This process's OpenROAD with a stage database loaded as the flow loads it. The Tech object is
    returned with the design, since OpenROAD crashes once it is freed."""
    from openroad import Design, Tech
    session_technology = Tech()
    design = Design(session_technology)
    design.evalTclString(f"source {ROOT / 'flow'}/platform.tcl")

    # read_views asks for 8 threads
    design.evalTclString("rename set_thread_count flow_set_thread_count")
    design.evalTclString(f"proc set_thread_count {{ count }} {{ flow_set_thread_count [expr {{min($count, {threads})}}] }}")
    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString(f"load_stage {need(stage_odb)}")
    return session_technology, design


def replay_global_route(level, stage_odb, threads):
    """The grt stage's first global route on its input database, with the router's overflow printed after
    each extra iteration, in this process (--replay)."""
    flow = ROOT / "flow"
    command = re.search(r"^global_route (-congestion_iterations .*)$", (flow / "global_route.tcl").read_text(), re.M)
    if not command:
        raise CannotRun(f"{flow / 'global_route.tcl'} has no global_route -congestion_iterations line")
    session_technology, design = flow_session(stage_odb, threads)
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString("read_flow_constraints")
    if (flow / level / "route.tcl").exists():
        design.evalTclString(f"source {flow / level / 'route.tcl'}")
    design.evalTclString("set_debug_level GRT congestionIterations 1")
    design.evalTclString(f"global_route {command[1]} -allow_congestion")


def flow_environment(build, level, work):
    """What the flow's stage scripts read from the environment; the top also reads me_core's views."""
    environment = dict(os.environ, FLOW_DIR=str(ROOT / "flow"), DESIGN=level, BUILD_DIR=str(work))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    if level != "me_core":
        views = build / "me_core" / "views"
        environment["EXTRA_LEFS"] = str(need(views / "me_core.lef"))
        for corner in ("slow", "typ", "fast"):
            environment[f"EXTRA_LIBS_{corner.upper()}"] = str(need(views / f"me_core_{corner}.lib"))
    return environment


def run_replay(build, level, work, threads):
    sdc = subprocess.run([os.environ.get("PYTHON_EXE", "python3"), str(ROOT / "flow/design_files.py"), "--sdc", level],
                         cwd=ROOT, capture_output=True, text=True)
    if sdc.returncode != 0 or not sdc.stdout.split():
        raise CannotRun(f"flow/design_files.py --sdc {level} failed: {sdc.stderr.strip()[:200]}")
    environment = flow_environment(build, level, work)
    environment["SDC_FILES"] = " ".join(str(ROOT / name) for name in sdc.stdout.split())
    (work / "reports").mkdir(parents=True, exist_ok=True)
    log = work / "replay_global_route.log"
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-python", "-exit", "-no_init", "-threads", str(threads), __file__,
                                 "--replay", level, str(need(build / level / "4_cts.odb")), str(threads)],
                                cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CannotRun(f"the global route replay failed, see {log}")
    return global_route_log(log.read_text(errors="replace"), log), log


# Congestion of the routed database

def gcell_grid(block, layers):
    grid = block.getGCellGrid()
    if grid is None:
        raise CannotRun("the database holds no gcell grid")
    columns, rows = len(grid.getGridX()), len(grid.getGridY())
    values = {layer.getName(): [[(grid.getCapacity(layer, x, y), grid.getUsage(layer, x, y)) for x in range(columns)]
                                for y in range(rows)] for layer in layers}
    return list(grid.getGridX()), list(grid.getGridY()), values


def congestion(build, level, work, threads):
    """Tracks and usage of every gcell as the grt stage left them. The database keeps each gcell's tracks
    and its usage with the reserved tracks (layer adjustment, macros, grid) counted as used, so the
    reserved tracks are read again from a route of the same database with every signal net set aside."""
    os.environ.update(flow_environment(build, level, work))
    session_technology, design = flow_session(build / level / "5_1_grt.odb", threads)
    block = design.getBlock()
    technology = block.getDataBase().getTech()
    layers = [technology.findLayer(name) for name in ROUTED_LAYERS]
    grid_x, grid_y, used = gcell_grid(block, layers)

    set_aside = 0
    for net in block.getNets():
        if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
            net.setSpecial()
            set_aside += 1
    design.evalTclString("global_route -allow_congestion")
    _, _, reserved = gcell_grid(block, layers)

    dbu = block.getDbUnitsPerMicron()
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((inst.getName(), box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    step = (grid_x[1] - grid_x[0]) / dbu
    return {"x": [value / dbu for value in grid_x], "y": [value / dbu for value in grid_y], "step": step,
            "used": used, "reserved": reserved, "macros": macros, "set_aside": set_aside,
            "horizontal": {layer.getName(): layer.getDirection() == "HORIZONTAL" for layer in layers}}


def floorplan_regions(macros, die_top):
    """me_core's rows and channels found from its macros: R1 holds reference banks 0 to 4, R2 banks 5 to 9,
    R3 the current banks and the vector band. The throat is the gap between R2's second and third macros."""
    def bank(name):
        found = re.search(r"g_bank\\?\[(\d+)", name)
        return int(found[1]) if found else None

    rows = {"R1": [], "R2": [], "R3": []}
    for macro in macros:
        name = macro[0]
        if "u_ref_store" in name and bank(name) is not None:
            rows["R1" if bank(name) < 5 else "R2"].append(macro)
        elif "u_cur_store" in name or "u_band" in name:
            rows["R3"].append(macro)
    if len(rows["R1"]) != 5 or len(rows["R2"]) != 5 or len(rows["R3"]) != 5:
        return None
    edges = {row: (min(m[2] for m in members), max(m[4] for m in members)) for row, members in rows.items()}
    r2 = sorted(rows["R2"], key=lambda m: m[1])
    throat = (r2[1][3], r2[2][1])
    return {"rows": rows, "edges": edges, "throat": throat, "top": die_top}


def region_of(x, y, plan, macros):
    for macro in macros:
        if macro[1] <= x < macro[3] and macro[2] <= y < macro[4]:
            if plan:
                for row, members in plan["rows"].items():
                    if macro in members:
                        return f"over {row}"
            return "over other macros" if plan else "over macros"
    if not plan:
        return "elsewhere"
    edges = plan["edges"]
    if y < edges["R1"][1]:
        return "R1 gaps and ends"
    if y < edges["R2"][0]:
        return "channel A"
    if y < edges["R3"][1]:
        if plan["throat"][0] <= x < plan["throat"][1]:
            return "throat"
        return "R2/R3 gaps and ends"
    return "channel B"


REGION_ORDER = ["over R1", "R1 gaps and ends", "channel A", "over R2", "over R3", "R2/R3 gaps and ends", "throat",
                "channel B", "over other macros", "over macros", "elsewhere"]


def congestion_tables(data, level):
    plan = floorplan_regions(data["macros"], max(data["y"]) + data["step"]) if level == "me_core" else None
    step = data["step"]
    columns, rows = len(data["x"]), len(data["y"])
    region = [[region_of(data["x"][i] + step / 2, data["y"][j] + step / 2, plan, data["macros"])
               for i in range(columns)] for j in range(rows)]
    totals = {}
    regions = defaultdict(lambda: defaultdict(lambda: [0, 0.0, 0, 0]))
    cells = {}
    pin_release = {}
    for layer in ROUTED_LAYERS:
        used, reserved = data["used"][layer], data["reserved"][layer]
        tracks = reserved_sum = routed_sum = capacity_sum = full = over = negative = negative_inside = 0
        layer_cells = []
        for j in range(rows):
            row = []
            for i in range(columns):
                track, usage = used[j][i]
                held = reserved[j][i][1]
                capacity = track - held
                routed = usage - held
                # The database repeats the last column of a horizontal layer and the last row of a
                # vertical one, which have no edge of their own
                if not (i == columns - 1 if data["horizontal"][layer] else j == rows - 1):
                    tracks += track
                    reserved_sum += held
                    capacity_sum += capacity
                if routed < 0:
                    # the router gave some reserved tracks back at the pins of the nets that it routed
                    negative += 1
                    negative_inside += region[j][i].startswith("over")
                    capacity -= routed
                    routed = 0
                routed_sum += routed
                over += usage > track
                full += capacity > 0 and routed >= capacity
                row.append((capacity, routed, usage > track))
                if capacity > 0:
                    entry = regions[layer][region[j][i]]
                    entry[0] += 1
                    entry[1] += routed / capacity
                    entry[2] += routed >= 0.9 * capacity
                    entry[3] += routed >= capacity
            layer_cells.append(row)
        cells[layer] = layer_cells
        totals[layer] = (tracks, reserved_sum, capacity_sum, routed_sum, full, over)
        pin_release[layer] = (negative, negative_inside)

    # Hot windows of 10 x 10 gcells: gcells at 90% of their free tracks or more, summed over the layers
    windows = []
    size = 10
    for j0 in range(0, rows, size):
        for i0 in range(0, columns, size):
            counts = {}
            places = Counter()
            for layer in ROUTED_LAYERS:
                hot = [(j, i) for j in range(j0, min(rows, j0 + size)) for i in range(i0, min(columns, i0 + size))
                       if cells[layer][j][i][0] > 0 and cells[layer][j][i][1] >= 0.9 * cells[layer][j][i][0]]
                counts[layer] = len(hot)
                places.update(region[j][i] for j, i in hot)
            if sum(counts.values()):
                centre = places.most_common(1)[0][0]
                windows.append((sum(counts.values()), data["x"][i0], data["y"][j0],
                                data["x"][min(columns - 1, i0 + size - 1)] + step,
                                data["y"][min(rows - 1, j0 + size - 1)] + step, centre, counts))
    windows.sort(key=lambda window: (-window[0], window[1], window[2]))
    shown = []
    per_region = Counter()
    for window in windows:
        if per_region[window[5]] < 2:
            shown.append(window)
            per_region[window[5]] += 1
    return plan, totals, regions, cells, pin_release, shown[:12]


# Picture: one panel a layer, one pixel a gcell

GLYPHS = {
    "M": "101111111101101", "R": "110101110101101", "A": "010101111101101", "B": "110101110101110",
    "T": "111010010010010", "1": "010110010010111", "2": "110001010100111", "3": "110001010001110",
    "4": "101101111001001", "5": "111100110001110",
}
PALETTE = [
    (255, 255, 255), (245, 245, 215), (250, 228, 150), (250, 198, 90), (245, 158, 60), (230, 108, 40),
    (200, 48, 30), (120, 0, 0), (255, 0, 255), (200, 200, 200), (40, 80, 200), (0, 150, 0), (0, 0, 0),
]
WHITE, BLOCKED, MACRO, THROAT, INK, OVER, FULL = 0, 9, 10, 11, 12, 8, 7


def shade(capacity, routed, over):
    if over:
        return OVER
    if capacity <= 0:
        return BLOCKED
    share = routed / capacity
    if share <= 0:
        return WHITE
    if share >= 1.0:
        return FULL
    for index, limit in enumerate((0.25, 0.5, 0.7, 0.8, 0.9, 1.0)):
        if share < limit:
            return index + 1
    return FULL


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\0" + bytes(row) for row in pixels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in PALETTE)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def picture(path, data, plan, cells):
    columns, rows = len(data["x"]), len(data["y"])
    margin = 6
    width, height = 2 * columns + 3 * margin, 2 * rows + 3 * margin
    pixels = [[WHITE] * width for _ in range(height)]
    step = data["step"]

    def to_pixel(panel_x, panel_y, x, y):
        return panel_x + int(x / step), panel_y + rows - 1 - int(y / step)

    def text(panel_x, panel_y, x, y, label):
        left, top = to_pixel(panel_x, panel_y, x, y)
        scale = 3
        for row in range(-1, 5 * scale + 1):
            for column in range(-1, len(label) * 4 * scale):
                if 0 <= top + row < height and 0 <= left + column < width:
                    pixels[top + row][left + column] = WHITE
        for index, character in enumerate(label):
            glyph = GLYPHS[character]
            for row in range(5 * scale):
                for column in range(3 * scale):
                    if glyph[(row // scale) * 3 + column // scale] == "1":
                        pixels[top + row][left + index * 4 * scale + column] = INK

    def outline(panel_x, panel_y, box, colour):
        x0, y0 = to_pixel(panel_x, panel_y, box[0], box[1])
        x1, y1 = to_pixel(panel_x, panel_y, box[2] - step / 2, box[3] - step / 2)
        for x in range(x0, x1 + 1):
            pixels[y0][x] = pixels[y1][x] = colour
        for y in range(y1, y0 + 1):
            pixels[y][x0] = pixels[y][x1] = colour

    for index, layer in enumerate(ROUTED_LAYERS):
        panel_x = margin + (index % 2) * (columns + margin)
        panel_y = margin + (index // 2) * (rows + margin)
        for j in range(rows):
            for i in range(columns):
                pixels[panel_y + rows - 1 - j][panel_x + i] = shade(*cells[layer][j][i])
        for macro in data["macros"]:
            outline(panel_x, panel_y, macro[1:], MACRO)
        text(panel_x, panel_y, 20, data["y"][-1] - 10, "M" + layer[-1])
        if plan:
            edges = plan["edges"]
            r2 = plan["edges"]["R2"]
            outline(panel_x, panel_y, (plan["throat"][0], r2[0], plan["throat"][1], edges["R3"][1]), THROAT)
            for row, (bottom, top) in edges.items():
                text(panel_x, panel_y, 40, (bottom + top) / 2 + 60, row)
            text(panel_x, panel_y, 40, (edges["R1"][1] + edges["R2"][0]) / 2 + 60, "A")
            text(panel_x, panel_y, 40, (edges["R3"][1] + plan["top"]) / 2 + 60, "B")
            text(panel_x, panel_y, (plan["throat"][0] + plan["throat"][1]) / 2 - 20, edges["R3"][1] + 150, "T")
    write_png(path, pixels)


# Output

def table(headers, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def relative(path, build):
    try:
        return str(Path(path).resolve().relative_to(build.resolve().parent))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="a build folder with LEVEL/, signoff/ and checks/ in it")
    parser.add_argument("level", choices=["me_core", "gumweed_me"])
    parser.add_argument("--report", help="signoff report.json for timing (default BUILD/signoff/LEVEL/report.json)")
    parser.add_argument("--power-report", help="signoff report.json with power/ and layout/ beside it "
                                               "(default BUILD/signoff/LEVEL/report.json)")
    parser.add_argument("--work", help="folder for this script's own files (default build/layout_figures/LEVEL)")
    parser.add_argument("--threads", type=int, default=4)
    if sys.argv[1:2] == ["--replay"]:
        level, stage_odb, threads = sys.argv[2:5]
        try:
            replay_global_route(level, stage_odb, int(threads))
        except (CannotRun, RuntimeError) as error:
            print(f"layout_figures FAIL: {error}")
            return 1
        return 0
    arguments = parser.parse_args()
    build = Path(arguments.build)
    level = arguments.level
    folder = build / level
    report_path = Path(arguments.report) if arguments.report else build / "signoff" / level / "report.json"
    power_path = Path(arguments.power_report) if arguments.power_report else build / "signoff" / level / "report.json"
    work = Path(arguments.work) if arguments.work else ROOT / "build" / "layout_figures" / level
    work.mkdir(parents=True, exist_ok=True)
    rows = []

    def figure(name, value, source):
        rows.append((name, value, relative(source, build) if isinstance(source, Path) else source))

    try:
        # Build and record
        final_odb = need(folder / "6_final.odb")
        final_hash = file_hash(final_odb)
        report = json.loads(need(report_path).read_text())
        for path in (report_path, power_path):
            recorded = json.loads(need(path).read_text()).get("inputs", {}).get(f"build/{level}/6_final.odb")
            if recorded is None:
                raise CannotRun(f"{path} names no build/{level}/6_final.odb among its inputs")
            if recorded != final_hash:
                raise CannotRun(f"{path} judged another 6_final.odb (sha256 {recorded[:12]}, this build's "
                                f"{final_hash[:12]})")
        figure("6_final.odb", f"sha256 {final_hash[:12]}, the one that both signoff reports judged", final_odb)

        # ECO stage
        eco_path = folder / "logs" / "5_3_eco.log"
        judged, rounds, resized_in_log, removed_in_log = eco_log(eco_path)
        before = judged[0]
        figure("routed setup before the ECO (WNS, TNS)", f"{before['setup']:+.3f} ns, {before['setup_tns']:+.3f} ns",
               eco_path)
        figure("routed hold before the ECO (WNS)", f"{before['hold']:+.3f} ns", eco_path)
        last_round = max(rounds)
        after = judged[-1]
        if after["name"] == f"5_3_eco_round{last_round}":
            figure(f"setup after the ECO, round {last_round} of {last_round} (WNS, TNS)",
                   f"{after['setup']:+.3f} ns, {after['setup_tns']:+.3f} ns", eco_path)
            figure("hold after the ECO (WNS)", f"{after['hold']:+.3f} ns", eco_path)
        else:
            summary = need(folder / "reports" / "6_final_summary.txt").read_text()
            values = dict(re.findall(r"^(\w+) (-?[\d.]+)$", summary, re.M))
            figure(f"setup after the ECO, {last_round} rounds, last one unjudged (WNS, TNS)",
                   f"{float(values['setup_wns_ns']):+.3f} ns, {float(values['setup_tns_ns']):+.3f} ns",
                   folder / "reports" / "6_final_summary.txt")
        added, removed, resized, moved = eco_changes(folder / "5_2_route.odb", folder / "5_3_eco.odb")
        added_text = ", ".join(f"{count} {group}" for group, count in added.most_common())
        figure("ECO cells added", f"{sum(added.values())} ({added_text}); the log's rounds add "
               f"{sum(rounds.values())} before antenna diodes", "5_2_route.odb against 5_3_eco.odb")
        figure("ECO cells removed", f"{sum(removed.values())} (the log's RSZ-0059: {removed_in_log})",
               "5_2_route.odb against 5_3_eco.odb")
        figure("ECO cells resized", f"{len(resized)} (the log's RSZ-0051: {resized_in_log})",
               "5_2_route.odb against 5_3_eco.odb")
        figure("ECO cells moved", f"{len(moved)}", "5_2_route.odb against 5_3_eco.odb")

        # Final database
        final = final_figures(final_odb)
        groups = final["groups"]
        for group in ("repair buffers", "hold buffers", "clock-tree buffers"):
            count, area = groups.get(group, [0, 0.0])
            figure(f"{group} in 6_final (count, area)", f"{count:,}, {area:,.0f} um2", final_odb)
        for layer in LAYERS:
            figure(f"wire length, {layer}", f"{final['wires'][layer]:,.0f} um", final_odb)
        figure("wire length, Metal1 to Metal5", f"{sum(final['wires'].values()):,.0f} um over "
               f"{final['routed_nets']:,} routed nets", final_odb)
        signed = report.get("figures", {})
        signoff_wires = [signed.get(f"wire_length_{layer}_um") for layer in LAYERS]
        if None in signoff_wires:
            raise CannotRun(f"{report_path} has no wire length per layer")
        worst = max(abs(ours - theirs) for ours, theirs in zip(final["wires"].values(), signoff_wires))
        figure("wire length against the signoff report", f"within {worst:.1f} um on every layer", report_path)
        figure("standard cells (fill aside), area", f"{final['cells']:,}, {final['cell_area']:,.0f} um2 "
               f"(signoff cell_area_um2 {signed.get('cell_area_um2', float('nan')):,.0f})", final_odb)
        if level == "me_core":
            figure("level utilization (cells and macros over the core)",
                   f"{100.0 * (final['cell_area'] + final['macro_area']) / final['core_um2']:.2f}%", final_odb)
        top_odb = need(build / "gumweed_me" / "6_final.odb")
        core_odb = need(build / "me_core" / "6_final.odb")
        percent, count, cells, macros = flat_utilization(top_odb, core_odb)
        figure("flat utilization (checks/utilization.tcl's count)",
               f"{percent:.2f}%, {count:,} cells of {cells:,.0f} um2 and macros of {macros:,.0f} um2",
               "gumweed_me/6_final.odb and me_core/6_final.odb")

        # Repair buffers at each stage
        stages = {stage: stage_groups(folder / f"{stage}.odb") for stage in STAGES}

        # Global route, from the log and again with the overflow of each iteration
        grt_path = folder / "logs" / "5_1_grt.log"
        logged = global_route_log(need(grt_path).read_text(errors="replace"), grt_path)
        figure("global route, extra iterations and final overflow",
               f"{len(logged['iterations'])} extra iterations, overflow {logged['table']['Total'][3]}", grt_path)
        replayed, replay_log = run_replay(build, level, work, arguments.threads)
        same = (replayed["iterations"] == logged["iterations"] and replayed["table"] == logged["table"]
                and replayed["wirelength"] == logged["wirelength"] and replayed["vias"] == logged["vias"])
        steps = ", ".join(f"{replayed['overflow'][step]} after {step}" for step in sorted(replayed["overflow"]))
        if same:
            figure("global route overflow after each extra iteration", steps or "no extra iteration",
                   f"{relative(replay_log, build)}, the same iterations, demand, vias and wire length as the log")
        else:
            figure("global route overflow after each extra iteration", f"not reproduced: the replay differs from "
                   f"the log in its route ({steps or 'no extra iteration'})", replay_log)
        stale = folder / "reports" / "5_1_congestion.rpt"
        if stale.exists() and logged["table"]["Total"][3] == 0:
            entries = stale.read_text(errors="replace").count("violation type")
            figure("5_1_congestion.rpt", f"left by an earlier run ({entries} gcells listed, while this log's "
                   f"route ends with no overflow), not used", stale)

        # Power, from the breakdown of a signoff run
        breakdown = work / "power_breakdown.tsv"
        status = subprocess.run([os.environ.get("PYTHON_EXE", "python3"), str(ROOT / "checks/power_breakdown.py"),
                                 str(need(power_path)), "--out", str(breakdown)], capture_output=True, text=True)
        verdict = [line for line in status.stdout.splitlines() if line.startswith("power_breakdown PASS")]
        if status.returncode != 0 or not verdict:
            raise CannotRun(f"checks/power_breakdown.py {power_path} failed: {status.stdout.strip()[-300:]}")
        power = json.loads(power_path.read_text())["figures"]["power_mw"]
        if abs(power - signed["power_mw"]) > 1e-9:
            raise CannotRun(f"{power_path} gives {power} mW and {report_path} {signed['power_mw']} mW")
        group_power = {}
        for line in breakdown.read_text().splitlines()[1:]:
            kind, name, count, *values = line.split("\t")
            if kind == "group":
                group_power[name] = (int(count), float(values[3]))
        figure("power_mw over the signoff power window", f"{power:.2f} mW over {signed.get('workload_ns')} ns",
               power_path)
        for name, (count, value) in group_power.items():
            if count:
                figure(f"power, {name}", f"{value:.2f} mW ({count:,} cells)",
                       f"checks/power_breakdown.py on {relative(power_path, build)}")
        prefix_power = Counter()
        for line in need(power_path.parent / "power" / "instances.tsv").read_text().splitlines()[1:]:
            fields = line.split("\t")
            if fields[0] in final["repair_names"]:
                prefix_power[final["repair_names"][fields[0]]] += float(fields[5]) * 1e3
        repair_power = group_power.get("repair buffers", (0, 0.0))
        if abs(sum(prefix_power.values()) - repair_power[1]) > 0.005 or groups["repair buffers"][0] != repair_power[0]:
            figure("repair buffers by name against the breakdown", f"{groups['repair buffers'][0]:,} cells of "
                   f"{sum(prefix_power.values()):.3f} mW against {repair_power[0]:,} of {repair_power[1]:.3f} mW",
                   breakdown)

        # Timing at signoff and flat
        figure("signoff setup, hold", f"{signed['setup_slack_ns']:+.3f} ns, {signed['hold_slack_ns']:+.3f} ns "
               f"({report.get('verdict')}, {'release' if report.get('release') else 'record'} run)", report_path)
        flat = build / "checks" / "top" / "flat_timing"
        for corner in ("slow", "fast"):
            log = need(flat / f"func_{corner}.log")
            found = re.search(r"^flat_timing (PASS|FAIL): func \w+: setup WNS (-?[\d.]+) TNS (-?[\d.]+), hold WNS "
                              r"(-?[\d.]+) TNS (-?[\d.]+) ns; clk_core insertion ([\d.]+) ns .*?skew ([\d.]+) ns",
                              log.read_text(errors="replace"), re.M)
            if not found:
                raise CannotRun(f"{log} has no flat_timing verdict")
            figure(f"flat func {corner}: insertion, skew", f"{float(found[6]):.3f} ns, {float(found[7]):.3f} ns", log)
            figure(f"flat func {corner}: setup, hold", f"{float(found[2]):+.3f} ns, {float(found[4]):+.3f} ns "
                   f"({found[1]})", log)

        # Congestion
        data = congestion(build, level, work, arguments.threads)
        plan, totals, regions, cells, pin_release, windows = congestion_tables(data, level)
        picture_path = work / f"{level}_congestion.png"
        picture(picture_path, data, plan, cells)
    except (CannotRun, OSError, KeyError, ValueError, RuntimeError, json.JSONDecodeError) as error:
        print(f"layout_figures FAIL: {error}")
        return 1

    lines = [f"{level} from {build}", "", table(["Figure", "Value", "Source"], rows), ""]

    # Buffers by name and stage
    prefix_rows = []
    for prefix, kind in REPAIR_KINDS:
        count, area = final["prefixes"].get(prefix, [0, 0.0])
        if count:
            prefix_rows.append([f"``{prefix}N``", kind.replace("LEVEL", level), f"{count:,}", f"{area:,.0f}",
                                f"{prefix_power[prefix]:.3f}"] + [f"{stages[stage].get(prefix, 0):,}" for stage in STAGES])
    for group in ("repair buffers", "hold buffers", "clock-tree buffers"):
        count, area = groups.get(group, [0, 0.0])
        power = group_power.get(group.replace("clock-tree", "clock"), (0, 0.0))
        prefix_rows.append([f"all {group}", "", f"{count:,}", f"{area:,.0f}",
                            f"{power[1]:.3f} ({power[0]:,})"] + [f"{stages[stage].get(group, 0):,}" for stage in STAGES])
    lines += [f"Buffers of {level} by instance name in 6_final, with power from checks/power_breakdown.py and "
              f"power/instances.tsv of {relative(power_path, build)} (the breakdown's own count in parentheses), "
              f"and the count in each stage's database", "",
              table(["Name", "Added by", "Cells", "Area um2", "Power mW"] + STAGES, prefix_rows), ""]

    # Global route per layer
    layer_rows = []
    for layer in ROUTED_LAYERS:
        resource, demand, usage, overflow = logged["table"][layer]
        tracks, reserved, capacity, routed, full, over = totals[layer]
        layer_rows.append([layer, f"{resource:,}", f"{demand:,}", f"{usage:.2f}%", overflow, f"{int(tracks):,}",
                           f"{int(capacity):,}", f"{int(routed):,}", f"{100.0 * routed / capacity:.2f}%", f"{full:,}",
                           over])
    lines += [f"Global route of {level}: the first route of {relative(grt_path, build)}, and the gcells of "
              f"{relative(folder / '5_1_grt.odb', build)} after the stage's repair (tracks, routable tracks that the "
              f"route without nets leaves after the layer adjustment, macros and grid, tracks routed, gcells with "
              f"every routable track used, gcells over their tracks)", "",
              table(["Layer", "Log resource", "Log demand", "Log usage", "Log overflow", "Tracks", "Routable",
                     "Routed", "Routed share", "Full gcells", "Over"], layer_rows), ""]

    region_rows = []
    names = [name for name in REGION_ORDER if any(name in regions[layer] for layer in ROUTED_LAYERS)]
    for name in names:
        row = [name]
        for layer in ROUTED_LAYERS:
            count, share, hot, full = regions[layer].get(name, [0, 0.0, 0, 0])
            row.append(f"{100.0 * share / count:.0f}% {hot}/{count}" if count else "blocked")
        region_rows.append(row)
    lines += ["Mean use of the routable tracks, and gcells at 90% or more of all routable gcells, by region", "",
              table(["Region"] + ROUTED_LAYERS, region_rows), ""]
    window_rows = [[f"{x0:.0f} to {x1:.0f}", f"{y0:.0f} to {y1:.0f}", centre, total] +
                   [counts[layer] for layer in ROUTED_LAYERS] for total, x0, y0, x1, y1, centre, counts in windows]
    lines += [f"Hottest windows of 10 x 10 gcells ({10 * data['step']:.0f} um), at most two a region (the region "
              f"of most of the window's hot gcells): gcells at 90% of their routable tracks or more", "",
              table(["x um", "y um", "Region", "All"] + ROUTED_LAYERS, window_rows), ""]
    notes = [f"{data['set_aside']:,} signal nets set aside for the reserved tracks"]
    if plan:
        notes.append(f"throat x {plan['throat'][0]:.1f} to {plan['throat'][1]:.1f} um "
                     f"({plan['throat'][1] - plan['throat'][0]:.1f} um wide)")
    for layer, (negative, inside) in pin_release.items():
        if negative:
            notes.append(f"{layer}: {negative} gcells ({inside} of them over macros) use more tracks than the route "
                         f"without nets leaves, since the router gives reserved tracks back at the pins of the nets "
                         f"that it routes, so the routed tracks of this layer are a little low near macro pins")
    notes.append("the log's figures are the stage's first route, before its repair")
    lines += ["Notes: " + "; ".join(notes) + f". Picture: {picture_path}", ""]
    text = "\n".join(lines)
    print(text)
    (work / f"{level}_figures.rst").write_text(text)
    return 0


if __name__ == "__main__":
    status = main()
    if status:
        sys.exit(status)
