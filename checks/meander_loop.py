#!/usr/bin/env python3
"""Meander loop: every bench run on the RTL, with the loop probes bound in."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pass_time import CELL_LIB, CLOCK_GATE, KIT, ROOT, CannotRun, read_design, tool  # noqa: E402

LIMIT = 9

# No legal input makes S1 wait for its decision, so one more run delays every
# decision by 8 cycles to drive the loop through the waiting case as well.
WAITING_RUN = "+test=workload +case=random3 +meander_late_decision=8"


def bench_runs(name):
    design = read_design(name)
    bench = design.get("bench")
    if not bench or not bench.get("plusargs"):
        raise CannotRun(f"{name} has no bench runs")
    clocks = design.get("clocks") or []
    if not clocks:
        raise CannotRun(f"{name} has no clock")
    return design, bench, bench["plusargs"], f"+period_ns={clocks[0]['period_ns']}"


def build(work, design, bench, probes):
    work.mkdir(parents=True, exist_ok=True)
    models = work / "cells.v"
    log = work / "models.log"
    subprocess.run([tool("yosys"), "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {models}"],
                   stdout=open(log, "w"), stderr=subprocess.STDOUT, check=False, timeout=600)
    if not models.exists():
        raise CannotRun(f"yosys wrote no cell models, see {log}")
    (work / "clock_gate.v").write_text(CLOCK_GATE)
    srams = sorted(KIT.glob("sg13g2_sram/verilog/RM_IHPSG13_2P_*x32_c2_bm_bist.v"))
    srams.append(KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

    # the probes go last, after the package that they and the bench share
    files = [*design["files"], *bench["files"], probes]
    for path in [*files, *srams]:
        if not (ROOT / path).exists():
            raise CannotRun(f"{path} is missing")
    defines = [f"-D{name}" for name in [*(design.get("defines") or []), *(bench.get("defines") or [])]]
    includes = [f"-I{ROOT / path}" for path in [*(design.get("inc") or []), *(bench.get("inc") or [])]]
    command = [tool("verilator"), "--binary", "--timing", "-j", "4", "--output-split", "20000",
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "--Mdir", str(work / "obj"), "-o", "bench", *defines, *includes, *files, str(models),
               str(work / "clock_gate.v"), *map(str, srams)]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=3600)
    (work / "build.log").write_text(result.stdout)
    if result.returncode != 0:
        first = re.search(r"^%Error.*", result.stdout, re.M)
        raise CannotRun(f"the bench does not build: {first[0] if first else 'see ' + str(work / 'build.log')}")


def run(work, number, entry, period, extra):
    name = ",".join(part.lstrip("+") for part in entry.split())
    log = work / f"run{number}.log"
    plusargs = [*entry.split(), *extra, period]
    try:
        result = subprocess.run([str(work / "obj" / "bench"), *plusargs], cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=600)
        text = result.stdout
    except subprocess.TimeoutExpired:
        return name, None, "timed out after 600 s"
    log.write_text(text)
    lines = text.splitlines()
    figures = [re.fullmatch(r"FIGURE meander_loop_cycles (\d+)", line.strip()) for line in lines]
    figures = [int(found[1]) for found in figures if found]
    waits = [re.match(r"meander loop: \d+ S1 reads, (\d+) waited", line) for line in lines]
    waits = [int(found[1]) for found in waits if found]
    failures = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")]
    if failures:
        return name, figures[0] if figures else None, failures[0].strip()
    if not any(line.strip() == "BENCH PASS" for line in lines[-5:]):
        return name, None, f"no BENCH PASS, see {log}"
    if len(figures) != 1:
        return name, None, f"{len(figures)} meander_loop_cycles figures, see {log}"
    if entry == WAITING_RUN and (len(waits) != 1 or waits[0] == 0):
        return name, figures[0], f"S1 never waited for its decision, see {log}"
    return name, figures[0], None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="the top's design JSON")
    parser.add_argument("--source", default=".", help="the folder that holds the top's tb/")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "top" / "meander_loop"))
    parser.add_argument("--extra", action="append", default=[], help="plusarg added to every run")
    args = parser.parse_args()
    work = Path(args.work)
    try:
        design, bench, entries, period = bench_runs(args.design)
        entries = [*entries, WAITING_RUN]
        build(work, design, bench, os.path.normpath(os.path.join(args.source, "tb", "tb_meander_probe.sv")))
        with ThreadPoolExecutor(max_workers=4) as pool:
            results = list(pool.map(lambda item: run(work, item[0], item[1], period, args.extra),
                                    enumerate(entries, 1)))
    except (CannotRun, subprocess.TimeoutExpired, OSError, ValueError, KeyError) as error:
        print(f"meander_loop FAIL: {error}")
        return 1

    failed = False
    for name, figure, problem in results:
        shown = "-" if figure is None else figure
        print(f"meander_loop: {name}: {shown} cycles{': ' + problem if problem else ''}")
        failed = failed or problem is not None or figure is None or figure > LIMIT
    worst = max((figure for _, figure, _ in results if figure is not None), default=None)
    verdict = "FAIL" if failed else "PASS"
    print(f"meander_loop {verdict}: worst {worst} cycles over {len(results)} runs, {LIMIT} at most")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
