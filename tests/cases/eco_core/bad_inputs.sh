#!/usr/bin/env bash
# Bad inputs for eco/core_unchanged.py, the proof that the patches leave
# me_core's logic as release 1.1 built it. Each case copies the RTL, spoils
# one me_core file and expects the proof to fail; "patch" is the good input,
# the copy as the ECO's patches make it, and expects a pass.
#   tests/cases/eco_core/bad_inputs.sh patch|reset|logic|module|missing
set -eu -o pipefail
cd "$(dirname "$0")/../../.."
case=$1
target=build/checks/eco_core_$case
rm -rf "$target"
mkdir -p "$target"
cp -r rtl "$target/"
file=$target/rtl/core/me_win_align.sv

spoil() {
  cp "$file" "$file.orig"
  sed -i "$@" "$file"
  if cmp -s "$file" "$file.orig"; then
    echo "bad_inputs.sh: $case changed nothing in me_win_align.sv" >&2
    exit 2
  fi
  rm "$file.orig"
}

expect=fail
case $case in
  patch)
    patch -s -d "$target" -p1 --no-backup-if-mismatch < eco/rtl.patch
    expect=pass
    ;;
  reset)
    # The phase counter's reset value
    spoil '0,/      phase <= 2.d0;/s//      phase <= 2'"'"'d1;/'
    ;;
  logic)
    # The accept condition
    spoil 's/assign accept = cand_valid && cand_ready;/assign accept = cand_valid || cand_ready;/'
    ;;
  module)
    # The module renamed, so that the copy declares another module
    spoil 's/^module me_win_align (/module me_win_align2 (/'
    ;;
  missing)
    rm "$file"
    ;;
  *)
    echo "bad_inputs.sh: no case $case" >&2
    exit 2
    ;;
esac

if python3 eco/core_unchanged.py designs/me_core.json "$target" "$target/report.txt"; then
  result=pass
else
  result=fail
fi
if [ $result = $expect ]; then
  echo "bad_inputs.sh: $case: the proof gave $result, as expected"
  exit 0
fi
echo "bad_inputs.sh: $case: the proof gave $result, not $expect" >&2
exit 1
