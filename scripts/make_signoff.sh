#!/usr/bin/env bash
# Both levels from RTL to GDS, the signoff command on each level, and our own
# checks. Every step runs, and the summary at the end gives each verdict.
set -u -o pipefail

cd "$(dirname "$0")/.."

# A release run compares its figures with the committed record, so the
# record is written by a run of its own (signoff refuses both at once)
if [ "${RECORD:-0}" = 1 ] && [ "${RELEASE:-0}" = 1 ]; then
  echo "RECORD=1 and RELEASE=1 go in separate runs: record, commit runs/signoff.csv, then release"
  exit 2
fi

top_config=gumweed_me
top_build=build/gumweed_me
logs=build/make_signoff

# An earlier run's logs go first, so that no old verdict is reported
mkdir -p "$logs"
rm -f "$logs"/*.log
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

# Own checks on the final databases of both levels
own_check() {
  make check-$1 CHECK_VIEW=6_final CHECK_STAGE=6_final
}

own_checks() {
  for check in "$@"; do
    step check_$check own_check $check
  done
}

# The top's UPF against its final netlist
upf_check() {
  make check-upf CHECK_UPF_BUILD=$top_build
}

# antenna-strict reads the top's GDS alone, on one core, for about 41
# minutes, and antenna-strict-me_core the partition's for about 37
database_checks="antenna-strict-me_core xcheck iso pass-time meander-loop scan-flush utilization layout-targets spares antenna-strict"

if step build_me_core make gds-me_core views-me_core; then
  # The partition's run needs only its own build, so it goes beside the
  # top's builds
  step signoff_me_core signoff_level me_core &
  core_signoff=$!

  step build_gumweed_me make gds-gumweed_me

  # The top's spare cells as placed; the final databases of both levels
  # follow among the own checks
  step check_spares_placed make check-spares CHECK_SPARE_LEVELS=gumweed_me CHECK_STAGE=3_place

  # These own checks read only the built databases, so they run beside the
  # signoff runs, which take hours.
  own_checks $database_checks &
  checks=$!

  # The top's lvs and drc take the partition's GDS as clean only once the
  # partition's own run has passed both, so the levels go in turn.
  wait $core_signoff
  step signoff_$top_config signoff_level $top_config
  wait $checks
  step check_upf upf_check

  # Flat timing reads the netlists and parasitics of both signoff runs
  step check_flat-timing own_check flat-timing

  # Views for the chip, read back against the top's signoff figures; the
  # views are made again at the end only to take every own check's verdict
  step handoff make handoff
  step check_handoff own_check handoff
  step check_footprint own_check footprint
  step handoff_verdicts make handoff
else
  record "FAIL build_gumweed_me, signoff_me_core, signoff_$top_config, handoff, check_handoff: me_core was not built"
  own_checks $database_checks
  step check_upf upf_check
  own_checks flat-timing
fi

# The signoff verdicts, as printed
for level in me_core $top_config; do
  verdict=$(grep -h '^SIGNOFF ' "$logs/signoff_$level.log" 2>/dev/null | tail -n 1)
  record "$level: ${verdict:-no verdict}"
done

# The checks ran in a subshell, so the summary holds every step's result
if grep -q '^FAIL ' "$summary"; then
  exit 1
fi
exit $failed
