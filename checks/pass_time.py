#!/usr/bin/env python3
"""Full-size pass time from the workload run's block, row-turn and pass-start figures.

The bench measures a small picture. Every interval between two vectors of a
pass is one of three kinds, and the bench prints the longest of each kind
(tb/gumweed_me_tb.sv and tb/tb_vector_sink.sv):

    block_cycles       B  between two vectors of one block row
    row_turn_cycles    R  extra at the first vector of a row, over B
    pass_start_cycles  S  from the last vector of a pass to the first of the next

From the last vector of one pass to the last of the next, a WB x HB pass takes

    T = S' + HB (WB - 1) B + (HB - 1) (B + R)

at 960 x 540 (WB 120, HB 68), against 103 MHz / (60 pairs/s x 3 passes) =
572,222 cycles. Assumptions:

- B and R do not grow with the width. A row's next eight reference and
  current lines arrive while the row runs, at one word a cycle from each
  source, which leaves room at any width for blocks of 16 cycles or more.
- The pass start S holds the refill of 12 reference lines that the ring
  cannot take before the pass ends, at one word a cycle, so it grows with
  the width: S' = S + 12 x 2 (120 - WB_bench). This is pessimistic, since at
  full size the ring takes lines 0 to 23 of the next pass while the last
  row runs.
- The sources keep up and the vector sink is always ready, as in the run.
- The first pass of a pair starts cold, after the START handshake, with the
  whole window of block row 0 (20 lines) to load. We add 20 x 2 x 120 words
  to S' for it, so that three passes and that start fit one picture pair,
  1,716,667 cycles.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

CLOCK_HZ = 103e6
PAIRS_PER_SECOND = 60
PASSES = 3
FULL_WB = 120
FULL_HB = 68
REFILL_LINES = 12
COLD_LINES = 20

# The kit's Verilog models need the timing-check delays that Verilator does
# not give, and Yosys writes no model of a clock gate from its Liberty state
# table, so we model that one cell here.
CLOCK_GATE = """
module sg13g2_slgcp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


class CannotRun(Exception):
    pass


def tool(name):
    if not shutil.which(name):
        raise CannotRun(f"{name} not found")
    return name


def read_design(name):
    """The design JSON, which names the RTL and the bench, from the repository's root."""
    path = ROOT / name
    if not path.exists():
        raise CannotRun(f"{name} is missing")
    return json.loads(path.read_text())


def bench_entry(name):
    design = read_design(name)
    bench = design.get("bench")
    if not bench:
        raise CannotRun(f"{name} has no bench")
    runs = [entry for entry in bench.get("plusargs", []) if re.search(r"\+test=workload\b", entry)]
    if len(runs) != 1:
        raise CannotRun(f"{name}'s bench has {len(runs)} workload runs, expected one")
    clocks = design.get("clocks") or []
    if not clocks:
        raise CannotRun(f"{name} has no clock")
    return design, bench, runs[0].split() + [f"+period_ns={clocks[0]['period_ns']}"]


def run_bench(work, name):
    """Builds the bench with Verilator, as the signoff command does, and returns the workload run's output."""
    design, bench, plusargs = bench_entry(name)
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
    files = [*design["files"], *bench["files"]]
    for path in [*files, *srams]:
        if not (ROOT / path).exists():
            raise CannotRun(f"{path} is missing")
    defines = [f"-D{name}" for name in [*(design.get("defines") or []), *(bench.get("defines") or [])]]
    includes = [f"-I{ROOT / path}" for path in [*(design.get("inc") or []), *(bench.get("inc") or [])]]
    # Unoptimized C++: the bench's processes become one function of 15 MB,
    # which took over half an hour to optimize, and the run is short.
    command = [tool("verilator"), "--binary", "--timing", "-j", "4", "--output-split", "20000",
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "--Mdir", str(work / "obj"), "-o", "bench", *defines, *includes, *files, str(models),
               str(work / "clock_gate.v"), *map(str, srams)]
    build = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    (work / "build.log").write_text(build.stdout)
    if build.returncode != 0:
        first = re.search(r"^%Error.*", build.stdout, re.M)
        raise CannotRun(f"the bench does not build: {first[0] if first else 'see ' + str(work / 'build.log')}")
    try:
        result = subprocess.run([str(work / "obj" / "bench"), *plusargs], cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CannotRun("the workload run timed out after 1800 s") from None
    (work / "workload.log").write_text(result.stdout)
    print(f"pass_time: ran {' '.join(plusargs)}, log in {work / 'workload.log'}")
    return result.stdout


def read_figures(text):
    lines = text.splitlines()
    if not any(line.strip() == "BENCH PASS" for line in lines[-5:]) or any(line.startswith("BENCH FAIL") for line in lines):
        raise CannotRun("the workload run did not pass")
    figures = {}
    for line in lines:
        if line.startswith("FIGURE"):
            found = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
            if not found:
                raise CannotRun(f"unparsed figure line: {line}")
            figures[found[1]] = int(found[2])
    size = [re.match(r"case (\S+): WB (\d+) HL (\d+),", line) for line in lines]
    size = [found for found in size if found]
    if len(size) != 1:
        raise CannotRun(f"the log names {len(size)} cases, expected the workload's one")
    missing = [name for name in ("block_cycles", "row_turn_cycles", "pass_start_cycles") if name not in figures]
    if missing:
        raise CannotRun(f"no figure {', '.join(missing)} in the log")
    return figures, size[0][1], int(size[0][2]), int(size[0][3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="?", help="output of the workload run; without it the bench is built and run")
    parser.add_argument("--design", default="design.json", help="the top's design JSON")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "top" / "pass_time"))
    args = parser.parse_args()
    try:
        if args.log:
            if not Path(args.log).exists():
                raise CannotRun(f"{args.log} is missing")
            text = Path(args.log).read_text(errors="replace")
        else:
            text = run_bench(Path(args.work), args.design)
        figures, case, bench_wb, bench_hl = read_figures(text)
    except (CannotRun, subprocess.TimeoutExpired, OSError, ValueError, KeyError) as error:
        print(f"pass_time FAIL: {error}")
        return 1

    block = figures["block_cycles"]
    turn = figures["row_turn_cycles"]
    start = figures["pass_start_cycles"]
    start_full = start + REFILL_LINES * 2 * (FULL_WB - bench_wb)
    body = FULL_HB * (FULL_WB - 1) * block + (FULL_HB - 1) * (block + turn)
    pass_cycles = start_full + body
    budget = int(CLOCK_HZ / (PAIRS_PER_SECOND * PASSES))
    cold_start = start_full + COLD_LINES * 2 * FULL_WB
    pair_cycles = cold_start + body + (PASSES - 1) * pass_cycles
    pair_budget = int(CLOCK_HZ / PAIRS_PER_SECOND)

    print(f"pass_time: measured on {case} ({bench_wb} blocks x {bench_hl} lines): "
          f"B {block}, R {turn}, S {start} cycles")
    print(f"pass_time: T = S' + HB (WB - 1) B + (HB - 1) (B + R) = {start_full} + {FULL_HB * (FULL_WB - 1) * block} "
          f"+ {(FULL_HB - 1) * (block + turn)} = {pass_cycles} cycles, {pass_cycles / (FULL_WB * FULL_HB):.1f} a block")
    print(f"pass_time: pair with a cold first start = {pair_cycles} cycles against {pair_budget}")
    verdict = "PASS" if pass_cycles <= budget and pair_cycles <= pair_budget else "FAIL"
    print(f"pass_time {verdict}: 960 x 540 pass {pass_cycles} cycles against {budget} "
          f"({100.0 * pass_cycles / budget:.1f}%), pair {pair_cycles} against {pair_budget}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
