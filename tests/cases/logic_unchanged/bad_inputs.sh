#!/usr/bin/env bash
# Bad inputs for flow/functional_eco/logic_unchanged.py, the proof that a
# patched copy of me_core's sources keeps its logic. Each case copies the RTL,
# spoils one me_core file and expects the proof to fail; "same" (the copy
# unchanged) and "assertion" (only an assertion's enable changed) are good
# inputs and expect a pass.
#   tests/cases/logic_unchanged/bad_inputs.sh same|assertion|reset|logic|module|missing
set -eu -o pipefail
cd "$(dirname "$0")/../../.."
case=$1
target=build/checks/logic_unchanged_$case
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
  same)
    expect=pass
    ;;
  assertion)
    # The candidate-order assertion without its reset gate, as release 1.1 had it
    spoil 's/    if (rst_n \&\& accept) begin/    if (accept) begin/'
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

if python3 flow/functional_eco/logic_unchanged.py designs/me_core.json "$target" "$target/report.txt"; then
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
