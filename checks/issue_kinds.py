#!/usr/bin/env python3
"""Reference reads and issue kinds of the aligner in every bench run.

Builds the RTL bench with tb/tb_issue_probe.sv bound in, as meander_loop.py
builds its probes, and runs all twelve entries. Every run must pass, the
unclamped and unclipped candidates must read at most 27 words each, and over all runs
the issues after the first must include every kind: two lines read, one, and
none, at the limit line and repeating a taken row.
"""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
import meander_loop  # noqa: E402

KINDS = re.compile(r"issue probe: .*: issues 1 to 3: read two (\d+), read one (\d+), "
                   r"read none at the limit line (\d+), read none repeating (\d+)")
FULL = re.compile(r"issue probe: .*: unclamped unclipped candidates (\d+), reads (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "top" / "issue_kinds"))
    parser.add_argument("-j", type=int, default=4)
    args = parser.parse_args()
    work = Path(args.work)
    design, bench, entries, period = meander_loop.bench_runs(args.design)
    meander_loop.build(work, design, bench, "tb/tb_issue_probe.sv")

    def run(item):
        number, entry = item
        result = subprocess.run([str(work / "obj" / "bench"), *entry.split(), period], cwd=ROOT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
        (work / f"run{number}.log").write_text(result.stdout)
        return number, entry, result.stdout.splitlines()

    totals = [0, 0, 0, 0]
    failed = False
    with ThreadPoolExecutor(max_workers=args.j) as pool:
        for number, entry, lines in pool.map(run, enumerate(entries, 1)):
            passed = any(line.strip() == "BENCH PASS" for line in lines) and not any(
                line.startswith(("BENCH FAIL", "%Error")) or "Assertion failed" in line for line in lines)
            kinds = [KINDS.match(line) for line in lines]
            kinds = [match for match in kinds if match]
            full = [FULL.match(line) for line in lines]
            full = [match for match in full if match]
            if not passed or not kinds or not full:
                print(f"issue_kinds: run {number} ({entry}): "
                      f"{'no probe counts' if passed else 'failed'}, see {work}/run{number}.log")
                failed = True
                continue
            counts = [sum(int(match.group(k)) for match in kinds) for k in range(1, 5)]
            candidates = sum(int(match.group(1)) for match in full)
            reads = sum(int(match.group(2)) for match in full)
            totals = [total + count for total, count in zip(totals, counts)]
            print(f"run {number} ({entry}): two {counts[0]}, one {counts[1]}, none at the limit "
                  f"{counts[2]}, none repeating {counts[3]}; {candidates} full candidates, {reads} reads")
            # A reset inside a candidate cuts its reads short, so fewer is allowed
            if reads > 27 * candidates:
                print(f"issue_kinds: run {number}: {reads} reads for {candidates} full candidates, over 27 each")
                failed = True
    names = ["read two", "read one", "read none at the limit line", "read none repeating"]
    for name, total in zip(names, totals):
        if total == 0:
            print(f"issue_kinds: no issue of the kind '{name}' in any run")
            failed = True
    if failed:
        print("issue_kinds FAIL")
        sys.exit(1)
    print("issue_kinds PASS: " + ", ".join(f"{name} {total}" for name, total in zip(names, totals)))


if __name__ == "__main__":
    main()
