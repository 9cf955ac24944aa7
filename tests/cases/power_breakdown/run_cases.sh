#!/usr/bin/env bash
# The power breakdown on the small case (a pass) and on three spoiled copies
# of it (each a failure), in the folder given or build/checks/power_breakdown_cases
set -u -o pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/power_breakdown/small
work=${1:-build/checks/power_breakdown_cases}
rm -rf "$work"
mkdir -p "$work"
failed=0

# expect pass|fail NAME REPORT: one run, judged by its exit status and last line
expect() {
  local wanted=$1 name=$2 report=$3
  local log=$work/$name.log
  python3 checks/power_breakdown.py "$report" --out "$work/$name.tsv" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$log")
  if { [ "$wanted" = pass ] && [ $status -eq 0 ] && [[ $verdict == "power_breakdown PASS"* ]]; } ||
     { [ "$wanted" = fail ] && [ $status -ne 0 ] && [[ $verdict == "power_breakdown FAIL"* ]]; }; then
    echo "$name: $verdict (as expected)"
  else
    echo "$name: expected to $wanted, got exit $status: $verdict"
    failed=1
  fi
}

# spoil NAME: a copy of the small case to be spoiled
spoil() {
  mkdir -p "$work/$1"
  cp -r "$case_dir"/. "$work/$1"/
}

expect pass small "$case_dir/report.json"

# the table cut in the middle of a row, as a run that stopped writing leaves it
spoil cut
head -c -40 "$case_dir/power/instances.tsv" > "$work/cut/power/instances.tsv"
expect fail cut "$work/cut/report.json"

# the last three rows lost whole
spoil lost
head -n -3 "$case_dir/power/instances.tsv" > "$work/lost/power/instances.tsv"
expect fail lost "$work/lost/report.json"

# power_mw 0.2% above the rows' sum
spoil figure
python3 - "$work/figure/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] *= 1.002
json.dump(report, open(sys.argv[1], "w"), indent=2)
PY
expect fail figure "$work/figure/report.json"

exit $failed
