#!/usr/bin/env bash
# The macro cross-check on a signoff run, which must pass, and on spoiled
# copies, which must fail: its SRAM power scaled by 0.81, a third of its
# accepted candidates, and no candidate count.
#   tests/cases/macro_access/run_cases.sh [SIGNOFF_DIR [LOG [WORK [SOURCE]]]]
# SIGNOFF_DIR defaults to the small case here, with its LOG. Without a LOG the
# bench of SOURCE (default: this checkout) is built and run with the probes.
# WORK defaults to build/checks/macro_access_cases.
set -u -o pipefail
cd "$(dirname "$0")/../../.."
here=tests/cases/macro_access
signoff=${1:-$here/small}
log=${2:-}
if [ -z "$log" ] && [ "$signoff" = "$here/small" ]; then
  log=$here/small/workload.log
fi
work=${3:-build/checks/macro_access_cases}
source=${4:-.}
rm -rf "$work"
mkdir -p "$work/scaled/power"
failed=0

if [ -n "$log" ]; then
  run=(--log "$log")
else
  run=(--work "$work/bench" --source "$source")
fi

# expect pass|fail NAME REPORT [FAILURE [ARGS...]]: one run, judged by its exit
# status and last line, which for a failure must begin with FAILURE (default
# the power comparison's); ARGS replace the run's bench arguments
expect() {
  local wanted=$1 name=$2 report=$3
  local failure=${4:-"macro_access FAIL: macro power"}
  local args=("${run[@]}")
  if [ $# -gt 4 ]; then
    args=("${@:5}")
  fi
  local output=$work/$name.log
  python3 checks/macro_access.py "$report" "${args[@]}" > "$output" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$output")
  if { [ "$wanted" = pass ] && [ $status -eq 0 ] && [[ $verdict == "macro_access PASS"* ]]; } ||
     { [ "$wanted" = fail ] && [ $status -ne 0 ] && [[ $verdict == "$failure"* ]]; }; then
    echo "$name: $verdict (as expected)"
  else
    echo "$name: expected to $wanted, got exit $status: $verdict"
    failed=1
  fi
}

expect pass as_run "$signoff/report.json"

# the report's macro figure and the macro rows of its table scaled by 0.81
python3 - "$signoff" "$work/scaled" <<'PY'
import json, sys
source, target = sys.argv[1], sys.argv[2]
report = json.load(open(f"{source}/report.json"))
report["figures"]["macro_power_mw"] *= 0.81
json.dump(report, open(f"{target}/report.json", "w"), indent=2)
with open(f"{source}/power/instances.tsv") as rows, open(f"{target}/power/instances.tsv", "w") as out:
    out.write(rows.readline())
    for line in rows:
        fields = line.rstrip("\n").split("\t")
        if fields[1].startswith("RM_IHPSG13"):
            fields[2:] = [repr(float(value) * 0.81) for value in fields[2:]]
        out.write("\t".join(fields) + "\n")
PY
expect fail scaled "$work/scaled/report.json"

# The same run's log with a third of its candidates, so that the reference
# banks read three times as often a candidate, and without the candidate
# probe's line: both must fail
ran_log=${log:-$work/bench/workload.log}
awk '/^candidate probe: .*u_candidate_probe accepted [0-9]+$/ { $NF = int($NF / 3) } { print }' "$ran_log" > "$work/third.log"
grep -v '^candidate probe:' "$ran_log" > "$work/no_candidates.log"
expect fail third_of_candidates "$signoff/report.json" "macro_access FAIL: reference reads" --log "$work/third.log"
expect fail no_candidate_probe "$signoff/report.json" "macro_access FAIL: 0 candidate probe lines" --log "$work/no_candidates.log"

exit $failed
