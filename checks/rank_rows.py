#!/usr/bin/env python3
"""Block rows of the workload ranked by RTL signal toggles, the busiest measured with the signoff power check."""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from macro_access import build_bench, figures_of, run_bench  # noqa: E402
from pass_time import ROOT, CannotRun  # noqa: E402

PASSES = 3


def vector_times(text):
    """Blocks a row and the time of each vector, from the vector probe's lines."""
    header = re.findall(r"^vector probe: wb (\d+) vectors (\d+)$", text, re.M)
    if len(header) != 1:
        raise CannotRun(f"the run printed {len(header)} vector lists, expected one pair's")
    wb, count = int(header[0][0]), int(header[0][1])
    times = {}
    for line in text.splitlines():
        if line.startswith("vector probe: vector"):
            found = re.fullmatch(r"vector probe: vector (\d+) at (\d+)", line.strip())
            if not found:
                raise CannotRun(f"unparsed probe line: {line.strip()}")
            times[int(found[1])] = int(found[2])
    if sorted(times) != list(range(count)) or count % (PASSES * wb):
        raise CannotRun(f"{len(times)} vector times for {count} vectors of {wb} blocks a row")
    return wb, [times[index] for index in range(count)]


def block_rows(wb, times):
    """Each row runs from the last vector of the row before it to its own last vector. The first row
    of the pair has no row before it, so it is given the length of the second and ends at its own
    last vector."""
    rows = []
    per_pass = len(times) // PASSES // wb
    for index in range(len(times) // wb):
        end = times[(index + 1) * wb - 1]
        start = times[index * wb - 1] if index else end - (times[2 * wb - 1] - times[wb - 1])
        rows.append({"index": index, "pass": index // per_pass + 1, "row": index % per_pass,
                     "from_ns": start, "to_ns": end})
    return rows


def toggle_total(path, rtl):
    """Toggles of the design's RTL signals in one coverage file, counted from the start of the run."""
    if not path.exists():
        raise CannotRun(f"the run wrote no {path}")
    total = 0
    points = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            if not line.startswith("C '"):
                continue
            found = re.fullmatch(r"C '(.*)' (\d+)", line.rstrip("\n"))
            if not found:
                raise CannotRun(f"{path}: unparsed line {line[:80]}")
            fields = dict(item.split("\x02", 1) for item in found[1].split("\x01")[1:] if "\x02" in item)
            if fields.get("t") == "toggle" and fields.get("f") in rtl:
                total += int(found[2])
                points += 1
    if not points:
        raise CannotRun(f"{path} holds no toggle of the RTL")
    return total


def rank(work, source, design_name):
    """The rows of the workload run with their RTL toggles a ns, in the order of the pair."""
    workload = build_bench(work, source, design_name, toggles=True)
    coverage = [f"+verilator+coverage+file+{work / 'coverage.dat'}"]
    text = run_bench(work, source, [*workload, *coverage], "vectors.log")
    wb, times = vector_times(text)
    rows = block_rows(wb, times)

    marks = sorted({row[end] for row in rows for end in ("from_ns", "to_ns")})
    (work / "marks.txt").write_text("".join(f"{mark}\n" for mark in marks))
    for old in work.glob("toggles_*.dat"):
        old.unlink()
    text = run_bench(work, source, [*workload, *coverage, f"+toggle_marks={work / 'marks.txt'}",
                                    f"+toggle_prefix={work / 'toggles'}"], "toggles.log")
    if vector_times(text) != (wb, times):
        raise CannotRun("the two workload runs differ in their vector times")
    rtl = {str(source / path) for path in json.loads((source / design_name).read_text())["files"]}
    totals = {mark: toggle_total(work / f"toggles_{index}.dat", rtl) for index, mark in enumerate(marks)}
    for row in rows:
        row["toggles"] = totals[row["to_ns"]] - totals[row["from_ns"]]
        row["toggles_per_ns"] = row["toggles"] / (row["to_ns"] - row["from_ns"])
    return rows, figures_of(text)


def window_copy(root, name, row, out, block_powers):
    """A copy of signoff/NAME.toml whose power window is the row's, and whose hardened blocks count
    with their own runs' power over the same row."""
    source = root / "signoff" / f"{name}.toml"
    if not source.exists():
        raise CannotRun(f"{source} is missing")
    text = source.read_text()
    power = re.search(r"(?ms)^\[power\]\n.*?(?=^\[|\Z)", text)
    if not power:
        raise CannotRun(f"{source} has no [power] table")
    table = power[0]

    # A block's run with --only power says PARTIAL, which the top's power
    # check does not take as the block's own run, so its power is given here.
    settings = {"from_ns": row["from_ns"], "to_ns": row["to_ns"],
                **{f"macro_mw.{block}": value for block, value in block_powers.items()}}
    for key, value in settings.items():
        table, count = re.subn(rf"(?m)^{re.escape(key)}\s*=.*$", f"{key} = {value}", table)
        if count == 0:
            table = table.replace("[power]\n", f"[power]\n{key} = {value}\n", 1)
    text = text[:power.start()] + table + text[power.end():]
    if not re.search(r"(?m)^name\s*=", text.split("[", 1)[0]):
        text = f'name = "{name}"\n' + text
    copy = out.parent / f"{out.name}.toml"
    copy.write_text(f"# {name}.toml with the power window of pass {row['pass']}, row {row['row']}; "
                    f"written by checks/rank_rows.py\n" + text)
    return copy


def block_named(root, name, block):
    """Whether signoff/NAME.toml holds the block as a macro."""
    text = (root / "signoff" / f"{name}.toml").read_text()
    return re.search(rf'(?m)^\[\[macro\]\]\nname = "{re.escape(block)}"$', text) is not None


def measure(root, name, row, work, threads, timeout, block_powers):
    """The signoff power check over one row: its power in mW and the run's minutes."""
    out = work / f"{name}_row{row['index']:02d}"
    copy = window_copy(root, name, row, out, block_powers)
    log = work / f"{out.name}.log"
    started = time.time()
    try:
        with open(log, "w") as handle:
            subprocess.run(["signoff", "run", str(copy), "--only", "power", "--out", str(out), "-j", str(threads)],
                           cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, check=False)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name} over row {row['index']} timed out after {timeout} s, see {log}") from None
    minutes = (time.time() - started) / 60.0
    report = out / "report.json"
    if not report.exists():
        raise CannotRun(f"{name} over row {row['index']} wrote no report, see {log}")
    power = json.loads(report.read_text()).get("checks", {}).get("power") or {}
    figure = (power.get("figures") or {}).get("power_mw", {}).get("value")
    macros = (power.get("figures") or {}).get("macro_power_mw", {}).get("value") or 0.0
    window = [re.search(r"activity is counted from (\d+) to (\d+) ns", note) for note in power.get("notes", [])]
    window = [(int(found[1]), int(found[2])) for found in window if found]
    if power.get("status") != "pass" or figure is None:
        raise CannotRun(f"{name} over row {row['index']}: power check {power.get('status', 'missing')}, see {log}")
    if window != [(row["from_ns"], row["to_ns"])]:
        raise CannotRun(f"{name} over row {row['index']} counted activity over {window}, "
                        f"not {row['from_ns']} to {row['to_ns']} ns")
    if macros < 0.999 * sum(block_powers.values()):
        raise CannotRun(f"{name} over row {row['index']}: macro power {macros:.2f} mW, less than its blocks' "
                        f"{sum(block_powers.values()):.2f} mW")
    return figure, minutes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(ROOT),
                        help="the checkout whose build the signoff runs read (default: this one)")
    parser.add_argument("--source", help="the checkout whose RTL and bench are ranked, if not the root")
    parser.add_argument("--design", default="design.json", help="the top's design JSON there, whose bench is run")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "top" / "rank_rows"))
    parser.add_argument("--configs", nargs="+", default=["me_core", "gumweed_me"],
                        help="signoff configurations to measure, a hardened block before the top that holds it")
    parser.add_argument("--measure", type=int, default=6, help="busiest rows to measure, with the quietest")
    parser.add_argument("--rows", type=int, nargs="*", help="rows to measure instead, by index in the pair")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="signoff runs at once")
    parser.add_argument("--threads", type=int, default=4, help="threads of all runs together")
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds a signoff run may take")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    root = Path(args.root).resolve()

    try:
        rows, figures = rank(work / "rtl", Path(args.source).resolve() if args.source else root, args.design)
    except (CannotRun, subprocess.TimeoutExpired, OSError, ValueError, KeyError) as error:
        print(f"rank_rows FAIL: {error}")
        return 1
    ranked = sorted(rows, key=lambda row: -row["toggles_per_ns"])
    if args.rows is not None:
        chosen = [rows[index] for index in args.rows if 0 <= index < len(rows)]
        if len(chosen) != len(args.rows):
            print(f"rank_rows FAIL: rows are 0 to {len(rows) - 1}")
            return 1
    else:
        chosen = ranked[:args.measure]
        if chosen and ranked[-1] not in chosen:
            chosen.append(ranked[-1])

    # A block's run over a row comes before the top's over the same row. The pool takes the
    # block's runs first, so a top's run never waits on one that has not started.
    jobs = max(1, min(args.jobs, len(chosen) * len(args.configs) or 1))
    threads = max(1, args.threads // jobs)
    failures = []
    if chosen:
        print(f"rank_rows: measuring {len(chosen)} rows with {' '.join(args.configs)} in {root}, "
              f"{jobs} runs at once with {threads} threads each")
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = {}
            for level, name in enumerate(args.configs):
                for row in chosen:
                    earlier = {args.configs[index]: futures[(args.configs[index], row["index"])]
                               for index in range(level)}

                    def task(name=name, row=row, earlier=earlier):
                        for block, future in earlier.items():
                            if future.exception():
                                raise CannotRun(f"{name} over row {row['index']}: no {block} run to take its power from")
                        powers = {block: future.result()[0] for block, future in earlier.items()
                                  if block_named(root, name, block)}
                        return measure(root, name, row, work, threads, args.timeout, powers)

                    futures[(name, row["index"])] = pool.submit(task)
            for (name, index), future in futures.items():
                try:
                    rows[index][name], rows[index][f"{name}_minutes"] = future.result()
                except CannotRun as error:
                    failures.append(str(error))
                except (OSError, ValueError, KeyError) as error:
                    failures.append(f"{name} over row {index}: {error}")

    table = work / "rows.tsv"
    columns = ["rank", "row", "pass", "pass_row", "from_ns", "to_ns", "toggles", "toggles_per_ns",
               *[f"{name}_mw" for name in args.configs]]
    lines = ["\t".join(columns)]
    print(f"{'rank':>4} {'row':>3} {'pass, row':>9} {'from ns':>8} {'to ns':>8} {'toggles/ns':>10}"
          + "".join(f" {name + ' mW':>14}" for name in args.configs))
    for place, row in enumerate(ranked, 1):
        powers = [row.get(name) for name in args.configs]
        lines.append("\t".join([str(place), str(row["index"]), str(row["pass"]), str(row["row"]), str(row["from_ns"]),
                                str(row["to_ns"]), str(row["toggles"]), f"{row['toggles_per_ns']:.2f}",
                                *("" if power is None else f"{power:.3f}" for power in powers)]))
        print(f"{place:>4} {row['index']:>3} {row['pass']:>5}, {row['row']:<2} {row['from_ns']:>8} {row['to_ns']:>8} "
              f"{row['toggles_per_ns']:>10.1f}" + "".join(f" {'-' if power is None else f'{power:.2f}':>14}"
                                                          for power in powers))
    table.write_text("\n".join(lines) + "\n")
    print(f"rank_rows: table in {table}")

    busiest = ranked[0]
    print(f"rank_rows: most toggles in pass {busiest['pass']}, row {busiest['row']}, {busiest['from_ns']} to "
          f"{busiest['to_ns']} ns, {busiest['toggles_per_ns']:.1f} toggles/ns; the bench's peak row is "
          f"{figures.get('peak_row_start_ns')} to {figures.get('peak_row_end_ns')} ns")
    for name in args.configs:
        measured = [row for row in rows if row.get(name) is not None]
        if measured:
            top = max(measured, key=lambda row: row[name])
            minutes = max(row[f"{name}_minutes"] for row in measured)
            print(f"rank_rows: {name}: highest power {top[name]:.2f} mW in pass {top['pass']}, row {top['row']} "
                  f"({top['from_ns']} to {top['to_ns']} ns) of {len(measured)} rows measured, "
                  f"{minutes:.0f} minutes a run at most")
    if failures:
        for failure in failures:
            print(f"rank_rows: {failure}")
        print(f"rank_rows FAIL: {len(failures)} of {len(chosen) * len(args.configs)} signoff runs gave no power")
        return 1
    print(f"rank_rows PASS: {len(rows)} rows ranked, {len(chosen)} measured")
    return 0


if __name__ == "__main__":
    sys.exit(main())
