#!/usr/bin/env bash
# Bad copies of the hand-off views for check-handoff, each in a folder of its
# own under build/checks: tests/cases/handoff/bad_views.sh lef|spef|lib|netlist [OLD_FAST_SPEF]
set -eu -o pipefail
cd "$(dirname "$0")/../../.."
source=build/handoff
case=$1
target=build/checks/handoff_bad_$case
rm -rf "$target"
mkdir -p "$target"
cp -rs "$PWD/$source/." "$target/"

case $case in
  lef)
    # vec_valid turned into an input, and irq left out
    rm "$target/gumweed_me.lef"
    awk '
      /^  PIN irq$/ { skip = 1 }
      skip { if ($0 == "  END irq") skip = 0; next }
      /^  PIN vec_valid$/ { flip = 1 }
      flip && /DIRECTION OUTPUT/ { sub(/OUTPUT/, "INPUT"); flip = 0 }
      { print }
    ' "$source/gumweed_me.lef" > "$target/gumweed_me.lef"
    ;;
  spef)
    # The top's fast corner from an extraction before the ratio check, at
    # 0.7857 times nominal, given as the second argument
    rm "$target/spef/gumweed_me_fast.spef"
    cp "$2" "$target/spef/gumweed_me_fast.spef"
    ;;
  lib)
    # pwr_me_idle related to VDD_ME in the slow model, which a power-aware
    # tool would read as a port of the switched domain
    rm "$target/gumweed_me_slow.lib"
    awk '
      /pin\("pwr_me_idle"\)/ { found = 1 }
      found && /related_power_pin/ { sub(/VDD_AON/, "VDD_ME"); found = 0 }
      { print }
    ' "$source/gumweed_me_slow.lib" > "$target/gumweed_me_slow.lib"
    ;;
  netlist)
    # rst_core_n wired straight to the partition's reset pin
    rm "$target/gumweed_me.v"
    sed 's/\.rst_n(me_rst_n)/.rst_n(rst_core_n)/' "$source/gumweed_me.v" > "$target/gumweed_me.v"
    ;;
  *)
    echo "bad_views.sh: no case $case" >&2
    exit 2
    ;;
esac
echo "$target"
