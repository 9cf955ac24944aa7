#!/usr/bin/env python3
"""me_core's layout targets that no stage enforces: routed setup before the ECO, repair buffers and the
window path in channel A on the final database."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import REPAIR_NAMES  # noqa: E402

# Release 2.0 routed me_core at -0.606 ns before its ECO, with 9,630 repair
# buffers in the final database (runs 81 and 83)
MIN_SETUP_BEFORE_ECO = -0.100
MAX_REPAIR_BUFFERS = 9630

BEFORE_LINE = re.compile(r"^ECO 5_3_eco_before: setup (-?\d+\.\d+) ns")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[\w$\[\]./]+)\s*\(")
BUFFER_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)")


class CannotRun(Exception):
    pass


def setup_before_eco(log):
    if not log.is_file():
        raise CannotRun(f"{log} does not exist")
    found = [float(match.group(1)) for match in map(BEFORE_LINE.match, log.read_text().splitlines()) if match]
    if len(found) != 1:
        raise CannotRun(f"{log} holds {len(found)} lines 'ECO 5_3_eco_before', one expected")
    return found[0]


def repair_buffers(netlist):
    if not netlist.is_file():
        raise CannotRun(f"{netlist} does not exist")
    count = 0
    cells = 0
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if not match:
            continue
        cells += 1
        cell, name = match.groups()
        if REPAIR_NAMES.match(name.lstrip("\\")) and BUFFER_CELLS.match(cell):
            count += 1
    if cells == 0:
        raise CannotRun(f"{netlist} holds no kit cell")
    return count


def window_path(database, openroad):
    if not database.is_file():
        raise CannotRun(f"{database} does not exist")
    environment = dict(os.environ, DATABASE=str(database))
    result = subprocess.run([openroad, "-no_init", "-exit", "scripts/check_floorplan.tcl"], env=environment,
                            capture_output=True, text=True, timeout=1800)
    lines = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL)\s+(window_\w+|script)\b", line)]
    names = {line.split()[1].rstrip(":") for line in lines}
    missing = {"window_registers", "window_area", "window_crossings"} - names
    if missing:
        raise CannotRun(f"the floorplan check printed no {', '.join(sorted(missing))} on {database}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core-build", default="build/me_core")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    build = Path(arguments.core_build)
    failures = []
    try:
        setup = setup_before_eco(build / "logs" / "5_3_eco.log")
        print(f"setup before the ECO {setup:+.3f} ns, at least {MIN_SETUP_BEFORE_ECO:+.3f} ns")
        if setup < MIN_SETUP_BEFORE_ECO:
            failures.append(f"setup before the ECO {setup:+.3f} ns")
        buffers = repair_buffers(build / "6_final.v")
        print(f"repair buffers {buffers:,}, at most {MAX_REPAIR_BUFFERS:,}")
        if buffers > MAX_REPAIR_BUFFERS:
            failures.append(f"{buffers:,} repair buffers")
        for line in window_path(build / "6_final.odb", arguments.openroad):
            print(line)
            if line.startswith("FAIL"):
                failures.append(line.split(":")[0].split()[1])
    except (CannotRun, subprocess.TimeoutExpired, OSError) as error:
        print(f"layout-targets FAIL: {error}")
        return 1
    if failures:
        print(f"layout-targets FAIL: {', '.join(failures)}")
        return 1
    print("layout-targets PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
