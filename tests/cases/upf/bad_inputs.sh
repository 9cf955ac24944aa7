#!/usr/bin/env bash
# Bad inputs for check-upf under build/checks:
#   tests/cases/upf/bad_inputs.sh unnamed|name|version|option|signal|cell|clamp|state|supply|netlist [BUILD]
set -eu -o pipefail
cd "$(dirname "$0")/../../.."
case=$1
build=${2:-build/gumweed_me}
target=build/checks/upf_bad_$case
rm -rf "$target"
mkdir -p "$target"

# The UPF changed by sed
spoil() {
  sed "$@" flow/upf/gumweed_me.upf > "$target/gumweed_me.upf"
  if cmp -s flow/upf/gumweed_me.upf "$target/gumweed_me.upf"; then
    echo "bad_inputs.sh: $case changed nothing in flow/upf/gumweed_me.upf" >&2
    exit 1
  fi
  echo "$target/gumweed_me.upf"
}

case $case in
  name)
    # A clamp that the netlist does not hold, named for scan_out[7]
    spoil 's/g_bit\[7\]\.u_and u_core\/scan_out\[7\]/g_bit[9].u_and u_core\/scan_out[7]/'
    ;;
  version)
    spoil 's/^upf_version 2\.1$/upf_version 2.0/'
    ;;
  option)
    spoil 's/-location parent \\$/-location parent -foo 1 \\/'
    ;;
  signal)
    spoil 's/-isolation_signal clamp_n/-isolation_signal [get_nets clamp_n]/'
    ;;
  cell)
    spoil 's/-lib_cells {sg13g2_and2_1 sg13g2_and2_2}/-lib_cells {sg13g2_and2_9}/'
    ;;
  clamp)
    spoil 's/-clamp_value 0/-clamp_value 1/'
    ;;
  state)
    spoil 's/{ON OFF GND}/{ON OF GND}/'
    ;;
  supply)
    # PD_AON on the switched rail, where the clamps' supply pins are not
    spoil -e '/^create_supply_net VSS -domain PD_ME -reuse$/a create_supply_net VDD_ME -domain PD_AON -reuse' \
      -e 's/^set_domain_supply_net PD_AON -primary_power_net VDD_AON/set_domain_supply_net PD_AON -primary_power_net VDD_ME/'
    ;;
  unnamed)
    # The clamp of vec_valid left out of -instance
    grep -v 'u_clamp_vec\.g_bit\[32\]\.u_and u_core/vec_valid' flow/upf/gumweed_me.upf > "$target/gumweed_me.upf"
    if cmp -s flow/upf/gumweed_me.upf "$target/gumweed_me.upf"; then
      echo "bad_inputs.sh: no clamp of vec_valid in flow/upf/gumweed_me.upf" >&2
      exit 1
    fi
    echo "$target/gumweed_me.upf"
    ;;
  netlist)
    # The first always-on load of the vec_last clamp's output moved onto
    # me_core's vec_last itself, so that it takes ME's output unclamped
    python3 - "$build/6_final.v" "$target/6_final.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
net = r'(\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)'
clamp = re.search(r'sg13g2_and2_1\s+\\u_clamp_vec\.g_bit\[33\]\.u_and\s*\((.*?)\);', text, re.S)
if not clamp:
    sys.exit('bad_inputs.sh: no clamp of vec_last in ' + sys.argv[1])
data = re.search(r'\.A\(\s*' + net + r'\s*\)', clamp.group(1)).group(1)
clamped = re.search(r'\.X\(\s*' + net + r'\s*\)', clamp.group(1)).group(1)
load = re.compile(r'\.(?!X\b|Y\b|Q\b|Q_N\b)(\w+)\(\s*' + re.escape(clamped) + r'\s*\)')
for match in load.finditer(text):
    if clamp.start() <= match.start() < clamp.end():
        continue
    text = text[:match.start()] + '.' + match.group(1) + '(' + data + ')' + text[match.end():]
    break
else:
    sys.exit('bad_inputs.sh: the vec_last clamp drives no load')
open(sys.argv[2], 'w').write(text)
EOF
    echo "$target/6_final.v"
    ;;
  *)
    echo "bad_inputs.sh: no case $case" >&2
    exit 2
    ;;
esac
