#!/usr/bin/env bash
# Spoiled copies of a level's placed database for checks/spare_cells.tcl, each
# of which must fail the check on its item:
#   tests/cases/spares/bad_database.sh missing|moved|connected|resized [LEVEL [STAGE]]
set -eu -o pipefail
cd "$(dirname "$0")/../../.."
case=$1
level=${2:-me_core}
stage=${3:-3_place}

case $case in
  missing) item=present ;;
  moved|resized) item=in_place ;;
  connected) item=connections ;;
  *)
    echo "bad_database.sh: no case $case" >&2
    exit 2
    ;;
esac

source=build/$level/$stage.odb
plan=build/$level/2_spares.csv
for file in $source $plan; do
  if [ ! -s $file ]; then
    echo "bad_database.sh: $case: no $file" >&2
    exit 2
  fi
done
target=build/checks/spares_bad/${level}_$case
rm -rf $target
mkdir -p $target

SPOIL_CASE=$case SPOIL_IN=$source SPOIL_OUT=$target/$stage.odb \
  openroad -exit -no_init -threads 4 tests/cases/spares/spoil.tcl > $target/spoil.log 2>&1 || {
  echo "bad_database.sh: $case: the spoiled copy was not written, see $target/spoil.log" >&2
  exit 2
}
status=0
CHECK_SPARE_LEVEL=$level CHECK_SPARE_DB=$target/$stage.odb CHECK_SPARE_PLAN=$plan \
  openroad -exit -no_init -threads 4 checks/spare_cells.tcl > $target/check.log 2>&1 || status=$?
grep -h '^spoiled ' $target/spoil.log
if [ $status -eq 0 ] || grep -q '^SPARE CHECK PASS' $target/check.log; then
  echo "bad_database.sh: $case: the check passed the spoiled copy"
  exit 1
fi
if ! grep -q "^FAIL  $item:" $target/check.log; then
  echo "bad_database.sh: $case: the check failed, but not on $item (see $target/check.log)"
  exit 1
fi
grep -h '^FAIL  ' $target/check.log
echo "bad_database.sh: $case: the check failed on $item, as it must"
