#!/usr/bin/env python3
"""SRAM power of a signoff run against the bench's access counts and the kit's access energies."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pass_time import CELL_LIB, CLOCK_GATE, KIT, ROOT, CannotRun, tool  # noqa: E402

PROBE = ROOT / "tb" / "tb_access_probe.sv"
LIMIT_PCT = 5.0
# Reference reads per accepted candidate at most (plan, M1: each of the 27
# words of a candidate's window is read once; the baseline read 36)
MAX_REF_READS = 27.0
REF_BANK = "u_ref_store.g_bank["
MACRO_CELL = re.compile(r"RM_IHPSG13_2P_(\d+x\d+)_c2_bm_bist")
MACRO_INSTANCE = "u_macro"

# The wrappers hold WEN and REN at constants, so an access is decided by MEN
# alone and these are the states that the clock edge of an access meets.
WRITE = ("A_CLK", "A_MEN & A_WEN & !A_REN")
READ = ("B_CLK", "B_MEN & !B_WEN & B_REN")
IDLE_WRITE = ("A_CLK", "!A_MEN & A_WEN & !A_REN")
IDLE_READ = ("B_CLK", "!B_MEN & !B_WEN & B_REN")


def bench_entry(source, design_name):
    """The design JSON of a checkout, and its workload run's plusargs."""
    path = source / design_name
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    design = json.loads(path.read_text())
    bench = design.get("bench") or {}
    runs = [entry for entry in bench.get("plusargs", []) if re.search(r"\+test=workload\b", entry)]
    clocks = design.get("clocks") or []
    if len(runs) != 1 or not clocks:
        raise CannotRun(f"{path} gives {len(runs)} workload runs and {len(clocks)} clocks, expected one run and a clock")
    return design, bench, runs[0].split() + [f"+period_ns={clocks[0]['period_ns']}"]


def build_bench(work, source, design_name, toggles=False):
    """The bench of a checkout with this repository's power probes bound in, built with Verilator
    as the meander loop check builds it."""
    design, bench, workload = bench_entry(source, design_name)
    work.mkdir(parents=True, exist_ok=True)
    models = work / "cells.v"
    log = work / "models.log"
    models.unlink(missing_ok=True)
    subprocess.run([tool("yosys"), "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {models}"],
                   stdout=open(log, "w"), stderr=subprocess.STDOUT, check=False, timeout=600)
    if not models.exists():
        raise CannotRun(f"yosys wrote no cell models, see {log}")
    (work / "clock_gate.v").write_text(CLOCK_GATE)
    srams = sorted(KIT.glob("sg13g2_sram/verilog/RM_IHPSG13_2P_*x32_c2_bm_bist.v"))
    srams.append(KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    files = [str(source / path) for path in [*design["files"], *bench["files"]]] + [str(PROBE)]
    for path in [*files, *srams]:
        if not Path(path).exists():
            raise CannotRun(f"{path} is missing")
    defines = [f"-D{name}" for name in [*(design.get("defines") or []), *(bench.get("defines") or [])]]
    includes = [f"-I{source / path}" for path in [*(design.get("inc") or []), *(bench.get("inc") or [])]]
    others = [str(models), str(work / "clock_gate.v"), *map(str, srams)]

    # Toggle points outside the RTL. Verilator still gives the kit models' ports
    # points, so the ranking also picks the RTL's points by file.
    coverage = []
    if toggles:
        config = work / "toggles.vlt"
        outside = files[len(design["files"]):] + others
        config.write_text("`verilator_config\n" + "".join(f'coverage_off -file "{path}"\n' for path in outside))
        coverage = ["--coverage-toggle", "-DTOGGLE_MARKS", str(config)]

    command = [tool("verilator"), "--binary", "--timing", "-j", "4", "--output-split", "20000",
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", *coverage,
               "-DFUNCTIONAL", "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "--Mdir", str(work / "obj"), "-o", "bench", *defines, *includes, *files, *others]
    result = subprocess.run(command, cwd=source, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=3600)
    (work / "build.log").write_text(result.stdout)
    if result.returncode != 0:
        first = re.search(r"^%Error.*", result.stdout, re.M)
        raise CannotRun(f"the bench does not build: {first[0] if first else 'see ' + str(work / 'build.log')}")
    return workload


def run_bench(work, source, plusargs, log_name, timeout=900):
    """One run of the built bench from the checkout's root; its output, which must hold BENCH PASS."""
    log = work / log_name
    try:
        result = subprocess.run([str(work / "obj" / "bench"), *plusargs], cwd=source, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the run {' '.join(plusargs)} timed out after {timeout} s") from None
    log.write_text(result.stdout)
    check_passed(result.stdout, log)
    return result.stdout


def check_passed(text, log):
    lines = text.splitlines()
    failures = [line for line in lines if line.startswith(("BENCH FAIL", "%Error")) or "$fatal" in line]
    if failures:
        raise CannotRun(f"the bench failed: {failures[0].strip()}")
    # the probes print from final blocks, after the bench's verdict
    if sum(line.strip() == "BENCH PASS" for line in lines) != 1:
        raise CannotRun(f"the run gave no BENCH PASS, see {log}")


def figures_of(text):
    figures = {}
    for line in text.splitlines():
        if line.startswith("FIGURE"):
            found = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
            if not found:
                raise CannotRun(f"unparsed figure line: {line}")
            figures[found[1]] = int(found[2])
    return figures


def liberty_groups(text, kind):
    """(argument, body) of every group of a kind, with its nested groups inside the body."""
    groups = []
    for found in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        depth = 1
        position = found.end()
        while depth and position < len(text):
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        if depth:
            raise CannotRun(f"unbalanced {kind} ({found[1]}) group")
        groups.append((found[1].strip(), text[found.end():position - 1]))
    return groups


def access_energies(path):
    """{"write": pJ, "read": pJ, "idle_write": pJ, "idle_read": pJ} from the clock pins' internal power of one macro's Liberty."""
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S).replace("\\\n", " ")

    # internal power is in capacitance times voltage squared
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volts = re.search(r"voltage_unit\s*:\s*\"([\d.]+)\s*(\w*)V\"", text)
    farads = {"ff": 1e-15, "pf": 1e-12}
    if not load or not volts or load[2].lower() not in farads or volts[2] not in ("", "m"):
        raise CannotRun(f"{path.name}: no capacitive_load_unit or voltage_unit that this check reads")
    scale = float(load[1]) * farads[load[2].lower()] * (float(volts[1]) * (1e-3 if volts[2] == "m" else 1.0)) ** 2 / 1e-12

    energies = {}
    for access, (clock, when) in (("write", WRITE), ("read", READ), ("idle_write", IDLE_WRITE), ("idle_read", IDLE_READ)):
        wanted = when.replace(" ", "")
        found = []
        for pin, body in liberty_groups(text, "pin"):
            for _, power in liberty_groups(body, "internal_power"):
                condition = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", power)
                if not condition or condition[1].replace(" ", "") != wanted:
                    continue
                rise = liberty_groups(power, "rise_power")
                values = re.search(r"values\s*\(\s*\"?\s*([-\d.eE+]+)\s*\"?\s*\)", rise[0][1]) if len(rise) == 1 else None
                if not values:
                    raise CannotRun(f"{path.name}: pin {pin} has '{when}' with no scalar rise_power")
                found.append((pin, float(values[1]) * scale))
        if len(found) != 1:
            raise CannotRun(f"{path.name}: {len(found)} internal_power groups with when '{when}', expected one")
        if found[0][0] != clock:
            raise CannotRun(f"{path.name}: '{when}' is under pin {found[0][0]}, expected {clock}")
        energies[access] = found[0][1]
    return energies


def read_report(path):
    """The report's macro figure and power window, and its instances.tsv's macro rows in mW."""
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    report = json.loads(path.read_text())
    power = (report.get("checks") or {}).get("power")
    if not power:
        raise CannotRun(f"{path} has no power check")
    figures = report.get("figures") or {}
    if "macro_power_mw" not in figures:
        raise CannotRun(f"{path} has no macro_power_mw")
    window = None
    for note in power.get("notes") or []:
        found = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if found:
            window = (float(found[1]), float(found[2]))

    table = path.parent / "power" / "instances.tsv"
    if not table.exists():
        raise CannotRun(f"{table} is missing")
    rows = {}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise CannotRun(f"{table}: unexpected header {' '.join(header)}")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            if "RM_IHPSG13" not in line:
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not MACRO_CELL.fullmatch(fields[1]):
                raise CannotRun(f"{table}:{number}: unparsed row {line.strip()[:80]}")
            try:
                rows[fields[0]] = (fields[1], float(fields[total]) * 1e3)
            except ValueError:
                raise CannotRun(f"{table}:{number}: unparsed row {line.strip()[:80]}") from None
    if not rows:
        raise CannotRun(f"{table} holds no SRAM macro row (a hardened block's own run holds its macros)")
    return report, figures, window, rows


def probe_counts(text):
    """{bench path of the wrapper: (reads, writes)} from the access probe's lines."""
    counts = {}
    for line in text.splitlines():
        if line.startswith("access probe:"):
            found = re.fullmatch(r"access probe: (\S+)\.u_access_probe reads (\d+) writes (\d+)", line.strip())
            if not found:
                raise CannotRun(f"unparsed probe line: {line.strip()}")
            counts[found[1]] = (int(found[2]), int(found[3]))
    if not counts:
        raise CannotRun("the run printed no access counts")
    return counts


def candidate_counts(text):
    """[(aligner path, candidates accepted)] from the candidate probe's lines."""
    found = []
    for line in text.splitlines():
        if line.startswith("candidate probe:"):
            hit = re.fullmatch(r"candidate probe: (\S+)\.u_candidate_probe accepted (\d+)", line.strip())
            if not hit:
                raise CannotRun(f"unparsed probe line: {line.strip()}")
            found.append((hit[1], int(hit[2])))
    return found


def matched(counts, rows):
    """{macro row: (reads, writes)}, each row matched to the one probe whose path ends with it."""
    pairs = {}
    for instance in rows:
        wrapper = instance.rsplit(".", 1)
        if len(wrapper) != 2 or wrapper[1] != MACRO_INSTANCE:
            raise CannotRun(f"macro {instance} is not a wrapper's {MACRO_INSTANCE}")
        hits = [path for path in counts if path == wrapper[0] or path.endswith("." + wrapper[0])]
        if len(hits) != 1:
            raise CannotRun(f"macro {instance}: {len(hits)} probes match its wrapper")
        pairs[instance] = counts[hits[0]]
    if len(pairs) != len(counts):
        raise CannotRun(f"{len(counts)} SRAM wrappers in the run, {len(pairs)} macros in instances.tsv")
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="a signoff run's report.json, with power/instances.tsv beside it")
    parser.add_argument("--source", default=str(ROOT),
                        help="the checkout whose RTL and bench are run, that of the signoff run (default: this one)")
    parser.add_argument("--design", default="design.json", help="the top's design JSON there, whose bench is run")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "top" / "macro_access"))
    parser.add_argument("--log", help="output of an earlier run of the bench with the probes, in place of a run")
    parser.add_argument("--from-ns", type=float, help="window start, if not the report's")
    parser.add_argument("--to-ns", type=float, help="window end, if not the report's")
    parser.add_argument("--max-ref-reads", type=float, default=MAX_REF_READS,
                        help=f"reference reads per accepted candidate at most (default {MAX_REF_READS:g})")
    parser.add_argument("--liberty", default=str(KIT / "sg13g2_sram" / "lib"),
                        help="folder of the macros' typical Liberty files")
    args = parser.parse_args()
    work = Path(args.work)

    try:
        report, figures, window, rows = read_report(Path(args.report))
        if args.from_ns is not None or args.to_ns is not None:
            if args.from_ns is None or args.to_ns is None:
                raise CannotRun("give both --from-ns and --to-ns")
            if window and window != (args.from_ns, args.to_ns):
                print(f"macro_access: window {args.from_ns:.0f} to {args.to_ns:.0f} ns as given; "
                      f"the report's activity was counted from {window[0]:.0f} to {window[1]:.0f} ns")
            window = (args.from_ns, args.to_ns)
        if not window:
            raise CannotRun(f"{args.report} gives no power window; give --from-ns and --to-ns")
        length_ns = window[1] - window[0]
        if length_ns <= 0:
            raise CannotRun(f"empty window {window[0]} to {window[1]} ns")

        energies = {}
        for cell, _ in rows.values():
            if cell not in energies:
                size = MACRO_CELL.fullmatch(cell)[1]
                lib = Path(args.liberty) / f"RM_IHPSG13_2P_{size}_c2_bm_bist_typ_1p20V_25C.lib"
                energies[cell] = access_energies(lib)

        if args.log:
            if not Path(args.log).exists():
                raise CannotRun(f"{args.log} is missing")
            text = Path(args.log).read_text(errors="replace")
            check_passed(text, args.log)
        else:
            source = Path(args.source).resolve()
            workload = build_bench(work, source, args.design)
            plusargs = [*workload, f"+access_from_ns={window[0]:g}", f"+access_to_ns={window[1]:g}"]
            text = run_bench(work, source, plusargs, "workload.log")
            print(f"macro_access: ran {' '.join(plusargs)} on the RTL of {source}, log in {work / 'workload.log'}")
        counts = matched(probe_counts(text), rows)
        candidates = candidate_counts(text)
        ref_rows = [instance for instance in rows if REF_BANK in instance]
        if ref_rows and len(candidates) != 1:
            raise CannotRun(f"{len(candidates)} candidate probe lines for the reference banks' reads, one expected")
        if ref_rows and candidates[0][1] == 0:
            raise CannotRun(f"no candidate accepted in the window by {candidates[0][0]}")

        # The run must be the one that the report's bench figures came from
        run_figures = figures_of(text)
        for name in ("peak_row_start_ns", "peak_row_end_ns"):
            reported = figures.get(f"bench_{name}")
            if reported is not None and run_figures.get(name) != reported:
                raise CannotRun(f"the run gives {name} {run_figures.get(name)}, the report {reported:.0f}: "
                                f"not the RTL that the report judged")
    except (CannotRun, subprocess.TimeoutExpired, OSError, ValueError, KeyError) as error:
        print(f"macro_access FAIL: {error}")
        return 1

    for cell, energy in sorted(energies.items()):
        print(f"macro_access: {cell}: write {energy['write']:.4f} pJ ({WRITE[0]}, {WRITE[1]}), "
              f"read {energy['read']:.4f} pJ ({READ[0]}, {READ[1]})")
    # The signed-off period, or the workload's clock when the run timed nothing
    period = figures.get("period_ns")
    if not period:
        try:
            _, _, plusargs = bench_entry(Path(args.source).resolve(), args.design)
            period = float([entry for entry in plusargs if entry.startswith("+period_ns=")][0].split("=", 1)[1])
        except (CannotRun, IndexError, ValueError, OSError) as error:
            print(f"macro_access FAIL: no period_ns in {args.report}, and none from the design: {error}")
            return 1
    cycles = round(length_ns / period)
    for cell, energy in sorted(energies.items()):
        print(f"macro_access: {cell}: idle write port {energy['idle_write']:.4f} pJ ({IDLE_WRITE[1]}), "
              f"idle read port {energy['idle_read']:.4f} pJ ({IDLE_READ[1]})")
    print(f"macro_access: window {window[0]:.0f} to {window[1]:.0f} ns ({length_ns:.0f} ns, {cycles} cycles)")
    print(f"{'instance':<52} {'reads':>6} {'writes':>6} {'expected mW':>12} {'signoff mW':>11} {'ratio':>7}")
    expected_total = 0.0
    access_total = 0.0
    signoff_rows = 0.0
    for instance in sorted(rows):
        cell, signoff = rows[instance]
        reads, writes = counts[instance]
        # Each port's cycles without an access count at the kit's idle energy
        idle = max(cycles - reads, 0) * energies[cell]["idle_read"] + max(cycles - writes, 0) * energies[cell]["idle_write"]
        expected = (reads * energies[cell]["read"] + writes * energies[cell]["write"] + idle) / length_ns
        access_total += (reads * energies[cell]["read"] + writes * energies[cell]["write"]) / length_ns
        expected_total += expected
        signoff_rows += signoff
        ratio = f"{signoff / expected:.3f}" if expected > 0 else "-"
        print(f"{instance:<52} {reads:>6} {writes:>6} {expected:>12.3f} {signoff:>11.3f} {ratio:>7}")
    signoff_total = figures["macro_power_mw"]
    print(f"{'total':<52} {sum(c[0] for c in counts.values()):>6} {sum(c[1] for c in counts.values()):>6} "
          f"{expected_total:>12.3f} {signoff_total:>11.3f} {signoff_total / expected_total:>7.3f}")
    print(f"macro_access: of the expected {expected_total:.3f} mW, {access_total:.3f} mW are the accesses and "
          f"{expected_total - access_total:.3f} mW the idle cycles; the signoff figure also holds the address and "
          "data pins' energies and leakage, which the expected one leaves out")

    if ref_rows:
        ref_reads = sum(counts[instance][0] for instance in ref_rows)
        per_candidate = ref_reads / candidates[0][1]
        print(f"macro_access: {ref_reads} reads of {len(ref_rows)} reference banks for {candidates[0][1]} candidates "
              f"accepted in the window, {per_candidate:.2f} a candidate ({args.max_ref_reads:g} at most)")
        if per_candidate > args.max_ref_reads:
            print(f"macro_access FAIL: reference reads {per_candidate:.2f} a candidate, "
                  f"{args.max_ref_reads:g} at most")
            return 1
    if abs(signoff_rows - signoff_total) > 1e-3 * signoff_total:
        print(f"macro_access FAIL: the macro rows of instances.tsv give {signoff_rows:.3f} mW, "
              f"the report's macro_power_mw {signoff_total:.3f} mW")
        return 1
    deviation = 100.0 * (signoff_total / expected_total - 1.0)
    verdict = "PASS" if abs(deviation) <= LIMIT_PCT else "FAIL"
    print(f"macro_access {verdict}: macro power {signoff_total:.3f} mW against {expected_total:.3f} mW from "
          f"the access and idle counts ({deviation:+.1f}%, {LIMIT_PCT:.0f}% at most; "
          f"{100.0 * (signoff_total / access_total - 1.0):+.1f}% against the accesses alone)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
