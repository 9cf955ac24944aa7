#!/usr/bin/env python3
"""Antenna ratios of a GDS with the kit's antenna deck, a diode counting only from the layer that joins it."""

import argparse
import math
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Cumulative rules of the deck, by category: (rule, layer, property, order)
CUMULATIVE = {}
for order, (layer, ratio) in enumerate(zip(METALS, METAL_RATIOS)):
    CUMULATIVE[f"Ant.b_{layer}"] = ("Ant.b", layer, ratio, order)
    CUMULATIVE[f"Ant.e_{layer}"] = ("Ant.e", layer, ratio, order)
for order, (layer, ratio) in enumerate(zip(VIAS, VIA_RATIOS)):
    CUMULATIVE[f"Ant.d_{layer}"] = ("Ant.d", layer, ratio, order)
    CUMULATIVE[f"Ant.f_{layer}"] = ("Ant.f", layer, ratio, order)

# The stricter deck, as sed would make it from the kit's. The kit takes a gate
# as protected when any diffusion is on its net, so has_diode is held at 0 and
# a layer's ratio counts as 0 only where a diffusion is joined at that layer.
EDITS = [
    (re.compile(r"area\(d\) > 0.16 \? 1 : 0"), lambda found: "0"),
    (re.compile(r"\{ var =>"), lambda found: '{ "d" => diode, var =>'),
    (re.compile(r"area\(#\{var\}\)"), lambda found: "area(d) > 0.16 ? 0 : " + found[0]),
]

VALUE = re.compile(r"\[#(\w+)\] (?:float|int): (\S+)")
GEOMETRY = re.compile(r"(polygon|box): \((.*)\)")
TRANSFORM = re.compile(r"([rm])(-?[\d.]+)(?: \*(-?[\d.eE+-]+))? (-?[\d.eE+-]+),(-?[\d.eE+-]+)")
LIMIT = re.compile(r"= (\d+(?:\.\d+)?)\.?\s*$")


class CannotRun(Exception):
    pass


def strict_deck(rule_decks, target):
    """Writes the stricter copy of the kit's antenna deck, each edit applied to exactly one line."""
    source = rule_decks / "antenna.drc"
    if not source.is_file():
        raise CannotRun(f"{source} is missing")
    edited = [0] * (len(EDITS) + 1)
    lines = []
    for line in source.read_text().split("\n"):
        for number, (pattern, replace) in enumerate(EDITS):
            line, count = pattern.subn(replace, line, count=1)
            edited[number] += count
        # The copy lives in our work folder, so the deck must still find its rule values in the kit
        line, count = re.subn(r"^ *script_dir = .*", lambda found: f"script_dir = '{rule_decks}'", line, count=1)
        edited[-1] += count
        lines.append(line)
    for number, count in enumerate(edited, 1):
        if count != 1:
            raise CannotRun(f"{source} has changed: edit {number} of the strict deck applied to {count} lines, not one")
    target.write_text("\n".join(lines))


def run_deck(deck, gds, top, report, log, threads, timeout):
    if not gds.is_file():
        raise CannotRun(f"{gds} is missing")
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CannotRun(f"klayout did not start: {error}") from None
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"klayout timed out after {timeout} s, see {log}") from None
    lines = log.read_text(errors="replace").strip().splitlines()
    # klayout exits with 0 when the deck fails while writing its report
    errors = [line for line in lines if line.startswith("ERROR")]
    if status != 0 or errors:
        raise CannotRun(f"klayout exited with {status}: {(errors or lines or ['no output'])[-1]}, see {log}")
    if not report.is_file():
        raise CannotRun(f"klayout wrote no report {report}")


def parse_transform(text):
    """A function that maps a point through a report's cell reference (KLayout's r/m angle, *mag, x,y)."""
    found = TRANSFORM.fullmatch(text.strip())
    if not found:
        raise ValueError(text)
    mirror = found[1] == "m"
    angle = math.radians(float(found[2]) * (2 if mirror else 1))
    magnification = float(found[3]) if found[3] else 1.0
    shift_x, shift_y = float(found[4]), float(found[5])
    cosine, sine = math.cos(angle), math.sin(angle)

    def apply(point):
        x, y = point
        if mirror:
            y = -y
        return (shift_x + magnification * (cosine * x - sine * y), shift_y + magnification * (sine * x + cosine * y))

    return apply


def read_cells(root, top):
    """{cell: [(parent, transform)]} from the report's cell list."""
    cells = {}
    for cell in root.findall("./cells/cell"):
        name = cell.findtext("name", "")
        variant = cell.findtext("variant", "")
        name = f"{name}:{variant}" if variant else name
        references = []
        for reference in cell.findall("./references/ref"):
            try:
                references.append((reference.findtext("parent", ""), parse_transform(reference.findtext("trans", ""))))
            except ValueError:
                raise CannotRun(f"unparsed reference '{reference.findtext('trans')}' of cell {name}") from None
        cells[name] = references
    if top not in cells:
        raise CannotRun(f"the report lists no cell {top}")
    return cells


def placements(cells, cell, top, depth=0):
    """Every transform from a cell into the top cell."""
    if cell == top:
        return [lambda point: point]
    if depth > 100 or not cells.get(cell):
        raise CannotRun(f"cell {cell} has no reference that reaches {top}")
    found = []
    for parent, transform in cells[cell]:
        for outer in placements(cells, parent, top, depth + 1):
            found.append(lambda point, outer=outer, transform=transform: outer(transform(point)))
    return found


def read_report(path, top):
    """The report's top cell, category count and markers, every item parsed."""
    if not path.is_file():
        raise CannotRun(f"the report {path} is missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"{path} is not a readable report: {error}") from None
    if root.tag != "report-database":
        raise CannotRun(f"{path} is not a KLayout report database")
    report_top = root.findtext("top-cell", "")
    if top and report_top != top:
        raise CannotRun(f"{path} is a report on {report_top or 'no cell'}, not on {top}")

    categories = {}
    for category in root.iter("category"):
        categories[category.findtext("name", "")] = category.findtext("description", "")
    missing = [name for name in CUMULATIVE if name.startswith(("Ant.b_", "Ant.d_")) and name not in categories]
    if missing:
        raise CannotRun(f"{path} has no category {', '.join(missing)}, so the deck did not run to its end")

    cells = read_cells(root, report_top)
    items = root.find("items")
    if items is None:
        raise CannotRun(f"{path} has no item list")

    markers = []
    for number, item in enumerate(items.findall("item"), 1):
        category = item.findtext("category", "").strip().strip("'")
        cell = item.findtext("cell", "").strip()
        where = f"{path}: item {number} ({category or 'no category'})"
        if category not in categories:
            raise CannotRun(f"{where} has a category that the report does not list")
        if cell not in cells:
            raise CannotRun(f"{where} is in cell '{cell}', which the report does not list")
        shape = None
        ratios = {}
        for value in item.findall("./values/value"):
            text = (value.text or "").strip()
            geometry = GEOMETRY.fullmatch(text)
            ratio = VALUE.fullmatch(text)
            try:
                if geometry and shape is None:
                    points = [tuple(float(number) for number in pair.split(","))
                              for pair in re.split(r"[;/]", geometry[2].replace("(", "").replace(")", ""))]
                    if not points or any(len(point) != 2 for point in points):
                        raise ValueError
                    shape = tuple(points)
                elif ratio:
                    ratios[ratio[1]] = float(ratio[2])
                    if not math.isfinite(ratios[ratio[1]]):
                        raise ValueError
                else:
                    raise ValueError
            except ValueError:
                raise CannotRun(f"{where}: unparsed value '{text}'") from None
        if shape is None:
            raise CannotRun(f"{where} has no shape")
        ratio = None
        if category in CUMULATIVE:
            property_name = CUMULATIVE[category][2]
            if property_name not in ratios:
                raise CannotRun(f"{where} has no value {property_name}")
            ratio = ratios[property_name]
            if not LIMIT.search(categories[category]):
                raise CannotRun(f"{where}: no limit in the category's description")
        markers.append((category, cell, shape, ratio))
    return report_top, categories, cells, markers


def count(number, word, words=None):
    return f"{number} {word if number == 1 else words or word + 's'}"


def judge(report_top, categories, cells, markers):
    """Prints one line per gate shape and the verdict, and returns the exit status."""
    if not markers:
        print(f"antenna_strict PASS: no marker in {report_top}, {len(categories)} categories read")
        return 0

    shapes = {}
    for category, cell, shape, ratio in markers:
        key = (cell, tuple((round(x, 6), round(y, 6)) for x, y in shape))
        shapes.setdefault(key, []).append((category, ratio))

    rows = []
    worst = {}
    for (cell, shape), found in shapes.items():
        parts = []
        highest = 0.0
        for rule in ("Ant.b", "Ant.e", "Ant.d", "Ant.f"):
            measured = [(ratio, CUMULATIVE[category][3], category) for category, ratio in found
                        if CUMULATIVE.get(category, ("",))[0] == rule]
            if not measured:
                continue
            ratio = max(measured)[0]
            order, category = min((order, category) for value, order, category in measured if value == ratio)
            layer = CUMULATIVE[category][1]
            limit = float(LIMIT.search(categories[category])[1])
            parts.append(f"{ratio:.2f} at {layer} against {limit:g} ({rule})")
            if ratio > worst.get(rule, (0.0,))[0]:
                worst[rule] = (ratio, layer, limit)
            highest = max(highest, ratio)
        others = sorted({category for category, ratio in found if category not in CUMULATIVE})
        parts += [f"{category} marker" for category in others]
        for place in placements(cells, cell, report_top):
            corners = [place(point) for point in shape]
            x = (min(point[0] for point in corners) + max(point[0] for point in corners)) / 2
            y = (min(point[1] for point in corners) + max(point[1] for point in corners)) / 2
            rows.append((-highest, x, y, f"  ({x:9.3f}, {y:9.3f}) um in {report_top}, gate shape of {cell}: "
                                         f"{', '.join(parts)}, {count(len(found), 'category', 'categories')}"))
    for row in sorted(rows):
        print(row[3])

    used = sorted({category for category, cell, shape, ratio in markers})
    figures = [f"worst {ratio:.2f} at {layer} against {limit:g}" for rule, (ratio, layer, limit) in sorted(worst.items())]
    print(f"antenna_strict FAIL: {count(len(rows), 'gate shape')} in {report_top} over a limit, "
          f"{count(len(markers), 'marker')} in {count(len(used), 'category', 'categories')} ({', '.join(used)})" + (f", {', '.join(figures)}" if figures else ""))
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--top", help="top cell, which the report must name")
    parser.add_argument("--work", type=Path, default=Path("build/checks/antenna_strict"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=10800, help="seconds for klayout")
    parser.add_argument("--report-only", type=Path, metavar="FILE", help="judge this report without running klayout")
    arguments = parser.parse_args()

    try:
        if arguments.report_only:
            result = read_report(arguments.report_only, arguments.top)
            return judge(*result)

        if not arguments.gds or not arguments.top:
            raise CannotRun("--gds and --top are needed unless --report-only is given")
        rule_decks = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
        arguments.work.mkdir(parents=True, exist_ok=True)
        # klayout takes a relative report path from the GDS's folder
        work = Path(os.path.abspath(arguments.work))
        deck = work / "antenna_strict.drc"
        report = work / "antenna_strict.lyrdb"
        log = work / "klayout.log"
        strict_deck(rule_decks, deck)
        start = time.monotonic()
        run_deck(deck, arguments.gds.resolve(), arguments.top, report, log, arguments.threads, arguments.timeout)
        print(f"klayout took {time.monotonic() - start:.0f} s at {arguments.threads} threads, report {report}")
        return judge(*read_report(report, arguments.top))
    except CannotRun as error:
        print(f"antenna_strict FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
