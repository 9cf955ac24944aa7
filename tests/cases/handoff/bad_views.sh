#!/usr/bin/env bash
# Bad copies of the hand-off views for check-handoff, each in a folder of its
# own under build/checks: tests/cases/handoff/bad_views.sh lef|spef|lib|netlist|latency|pin|mean [OLD_FAST_SPEF]
# (BAD_VIEWS_SOURCE and BAD_VIEWS_DIR take other folders)
set -eu -o pipefail
cd "$(dirname "$0")/../../.."
source=${BAD_VIEWS_SOURCE:-build/handoff}
case=$1
target=${BAD_VIEWS_DIR:-build/checks}/handoff_bad_$case
rm -rf "$target"
mkdir -p "$target"
cp -rs "$(realpath "$source")/." "$target/"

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
  latency)
    # The budget clocks' latencies left out of func's slow port-terms SDC, so
    # that the budgets count from the clock edge at the pin
    sdc=sdc/gumweed_me_func_slow_ports.sdc
    rm "$target/$sdc"
    grep -v '^set_clock_latency ' "$source/$sdc" > "$target/$sdc"
    ;;
  pin)
    # me_off's case analysis on the isolation synchronizer kept in its slow
    # port-terms SDC
    sdc=sdc/gumweed_me_me_off_slow_ports.sdc
    rm "$target/$sdc"
    { cat "$source/$sdc"; echo 'set_case_analysis 1 [get_pins {u_seq.u_iso_sync.u_stage2/Q}]'; } > "$target/$sdc"
    ;;
  mean)
    # Each budget clock at its mean arrival in func's slow port-terms SDC,
    # with no early and late figures
    sdc=sdc/gumweed_me_func_slow_ports.sdc
    rm "$target/$sdc"
    awk '
      FNR == NR && /^set_clock_latency / { sum[$5] += $3; next }
      FNR == NR { next }
      /^set_clock_latency / { $3 = sprintf("%.4f", sum[$5] / 2) }
      { print }
    ' "$source/$sdc" "$source/$sdc" > "$target/$sdc"
    ;;
  *)
    echo "bad_views.sh: no case $case" >&2
    exit 2
    ;;
esac
echo "$target"
