#!/usr/bin/env bash
# The strict antenna check's report reader on hand-written reports, each
# with the verdict and the words that it must print
set -u -o pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/antenna_strict
work=${1:-build/checks/antenna_strict_cases}
rm -rf "$work"
mkdir -p "$work"
failed=0

# expect pass|fail NAME REPORT TEXT: one run, judged by its exit status, its
# last line and a line holding TEXT
expect() {
  local wanted=$1 name=$2 report=$3 text=$4
  local log=$work/$name.log
  python3 checks/antenna_strict.py --report-only "$report" --top gumweed_me > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$log")
  if { { [ "$wanted" = pass ] && [ $status -eq 0 ] && [[ $verdict == "antenna_strict PASS"* ]]; } ||
       { [ "$wanted" = fail ] && [ $status -ne 0 ] && [[ $verdict == "antenna_strict FAIL"* ]]; }; } &&
     grep -qF -- "$text" "$log"; then
    echo "$name: $verdict (as expected)"
  else
    echo "$name: expected to $wanted with '$text', got exit $status: $verdict"
    failed=1
  fi
}

expect fail two_layers $cases/two_layers.lyrdb "(  433.095,   377.148) um in gumweed_me, gate shape of me_core: 223.55 at Metal3"
expect pass empty $cases/empty.lyrdb "no marker in gumweed_me, 31 categories read"
expect fail unparsable $cases/unparsable.lyrdb "unparsed value '[#sum_m1_m2] float: 211.O46054269'"

# the empty report cut short, as a run that stopped writing leaves it
head -c 2000 $cases/empty.lyrdb > "$work/cut.lyrdb"
expect fail cut "$work/cut.lyrdb" "is not a readable report"

exit $failed
