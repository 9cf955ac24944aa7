#!/usr/bin/env bash
# Both levels from RTL to GDS, the signoff command on each, and our own checks.
# Every step runs, and the summary at the end gives each verdict.
set -u -o pipefail

cd "$(dirname "$0")/.."

# A release run compares its figures with the committed record, so the
# record is written by a run of its own (signoff refuses both at once)
if [ "${RECORD:-0}" = 1 ] && [ "${RELEASE:-0}" = 1 ]; then
  echo "RECORD=1 and RELEASE=1 go in separate runs: record, commit runs/signoff.csv, then release"
  exit 2
fi
logs=build/make_signoff
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
failed=0

record() {
  echo "$1" | tee -a "$summary"
}

# step NAME COMMAND...: run it, keep its log, note the result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    record "PASS $name ($((SECONDS - start)) s)"
    return 0
  fi
  record "FAIL $name ($((SECONDS - start)) s), see $logs/$name.log"
  tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  failed=1
  return 1
}

# A signoff run ends with its verdict. OPEN means that every miss is on the
# pending list, and only PASS is signed off, so the step passes on PASS alone.
# Three jobs at most: each DRC deck of a level takes 10 to 15 GB, and at six
# jobs the machine's 48 GB ran out and the kernel killed the run.
# RECORD=1 writes each level's main figures to runs/signoff.csv, whose
# record check later runs compare against; commit the file after such a run.
# RELEASE=1 adds the release bars, under which nothing may be open.
signoff_level() {
  local options=()
  if [ "${RECORD:-0}" = 1 ]; then
    options+=(--record)
  fi
  if [ "${RELEASE:-0}" = 1 ]; then
    options+=(--release)
  fi
  signoff run signoff/$1.toml -j 3 "${options[@]}" --out build/signoff/$1 | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS '
}

if step build_me_core make gds-me_core views-me_core; then
  step build_gumweed_me make gds-gumweed_me

  # These own checks read only the built databases, so they run beside the
  # signoff runs, which take hours.
  (
    for check in xcheck iso pass-time meander-loop scan-flush utilization; do
      step check_$check make check-$check CHECK_VIEW=6_final CHECK_STAGE=6_final
    done
  ) &
  checks=$!

  # The top's lvs and drc take the partition's GDS as clean only once the
  # partition's own run has passed both, so the levels go in turn.
  step signoff_me_core signoff_level me_core
  step signoff_gumweed_me signoff_level gumweed_me
  wait $checks

  # Flat timing reads the netlists and parasitics of both signoff runs
  step check_flat-timing make check-flat-timing

  # Views for the chip, read back against the top's signoff figures; the
  # views are made again at the end only to take every own check's verdict
  step handoff make handoff
  step check_handoff make check-handoff
  step handoff_verdicts make handoff
else
  record "FAIL build_gumweed_me, signoff_me_core, signoff_gumweed_me, handoff, check_handoff: me_core was not built"
  for check in xcheck iso pass-time meander-loop scan-flush flat-timing utilization; do
    step check_$check make check-$check CHECK_VIEW=6_final CHECK_STAGE=6_final
  done
fi

# The signoff verdicts, as printed
for level in me_core gumweed_me; do
  verdict=$(grep -h '^SIGNOFF ' "$logs/signoff_$level.log" 2>/dev/null | tail -n 1)
  record "$level: ${verdict:-no verdict}"
done

# The checks ran in a subshell, so the summary holds every step's result
if grep -q '^FAIL ' "$summary"; then
  exit 1
fi
exit $failed
