# Flat timing of gumweed_me with me_core in place as u_core, one mode and one
# corner a session (sta -exit; environment below)
#   CHECK_TOP_NETLIST       the top's final netlist
#   CHECK_CORE_NETLIST      me_core's, linked under u_core
#   CHECK_SPEF              flat parasitics of both levels, from stitch_spef.py
#   CHECK_SDC               the top's SDC of the mode
#   CHECK_CORNER            slow or fast
# A single level runs with CHECK_CORE_NETLIST empty and its own SPEF.

proc fail { message } {
  puts "flat_timing FAIL: $message"
  exit 1
}

proc need { name } {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file { path } {
  if { ![file exists $path] } {
    fail "$path is missing"
  }
  return $path
}

set top_netlist [need_file [need CHECK_TOP_NETLIST]]
set core_netlist [need CHECK_CORE_NETLIST]
set spef [need_file [need CHECK_SPEF]]
set sdc [need_file [need CHECK_SDC]]
set corner [need CHECK_CORNER]
regsub {^(gumweed_me|me_core)_} [file rootname [file tail $sdc]] {} mode

# Views of the corner: slow with max RC, fast with min RC, as extracted.
# The SRAMs are characterized at -55 C for the fast corner.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    fail "corner $corner is neither slow nor fast"
  }
}
read_liberty [need_file $platform_lib/sg13g2_stdcell_$cell_corner.lib]
foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty [need_file $sram_lib/${master}_$sram_corner.lib]
}

# Both levels, linked at the top
if { $core_netlist ne "" } {
  read_verilog [need_file $core_netlist]
}
read_verilog $top_netlist
if { [catch { link_design gumweed_me } message] } {
  if { $core_netlist ne "" } {
    fail "link_design: $message"
  }
  if { [catch { link_design me_core } message] } {
    fail "link_design: $message"
  }
}

# Parasitics. A layout whose names hold slashes is written with another
# divider, which the reader must be told.
set handle [open $spef]
set divider /
while { [gets $handle line] >= 0 } {
  if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*D_NET*" $line] } {
    break
  }
}
close $handle
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $sdc

# Annotation. A driver whose net has no load pin (a clock tree's dummy load,
# an unused SRAM output, an unread input port) has no wire to annotate, so it
# is set aside and counted by library pin.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated_drivers {}
set partial_drivers {}
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers} $line -> unannotated] } {
    set section unannotated
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> partial] } {
    set section partial
  } elseif { [regexp {^ (\S+)$} $line -> name] && $section eq "unannotated" } {
    lappend unannotated_drivers $name
  } elseif { [regexp {^ (\S+)$} $line -> name] && $section eq "partial" } {
    lappend partial_drivers $name
  } elseif { [regexp {^  \S+$} $line] && $section eq "partial" } {
    continue
  } elseif { [string trim $line] ne "" } {
    fail "unparsed parasitic annotation line: $line"
  }
}
if { ![info exists unannotated] || ![info exists partial]
     || [llength $unannotated_drivers] != $unannotated || [llength $partial_drivers] != $partial } {
  fail "unparsed parasitic annotation report: [string range $annotation 0 200]"
}

set loaded_drivers {}
set unloaded_kinds [dict create]
set unloaded_examples [dict create]
foreach name $unannotated_drivers {
  set driver [sta::find_pin $name]
  if { $driver eq "" || $driver eq "NULL" } {
    fail "unannotated driver $name not found"
  }
  set loads 0
  set iterator [$driver connected_pin_iterator]
  while { [$iterator has_next] } {
    set pin [$iterator next]
    if { $pin ne $driver && [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port]) } {
      incr loads
    }
  }
  $iterator finish
  if { $loads > 0 } {
    lappend loaded_drivers $name
  } else {
    if { [$driver is_top_level_port] } {
      set kind "input port"
    } else {
      regsub {\[\d+\]$} [$driver port_name] {} port
      set kind "[[[$driver instance] liberty_cell] name]/$port"
    }
    dict incr unloaded_kinds $kind
    if { ![dict exists $unloaded_examples $kind] } {
      dict set unloaded_examples $kind $name
    }
  }
}
set unloaded [expr {$unannotated - [llength $loaded_drivers]}]
puts "Unannotated drivers set aside for want of a load pin: $unloaded"
dict for {kind count} $unloaded_kinds {
  puts [format "  %5d %-40s %s" $count $kind [dict get $unloaded_examples $kind]]
}
foreach name $loaded_drivers {
  puts "Unannotated driver with loads: $name"
}
foreach name $partial_drivers {
  puts "Partially annotated driver: $name"
}

# Missing parasitics fail the check, but the figures are still worked out
# and printed, since insertion and skew are read from the same session
set annotation ""
if { [llength $loaded_drivers] > 0 || $partial > 0 } {
  set annotation "parasitics missing on [llength $loaded_drivers] loaded drivers and partial on $partial; "
}

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3

# Insertion delay and skew over every clk_core sink: registers in both
# levels and the SRAM clock pins, each at the midpoint of its early and late
# arrival, as the signoff command takes them.
set sinks 0
set sram_sinks 0
set insertion 0.0
set earliest ""
set latest ""
set all [::clock_arrival::latencies {}]
if { [dict exists $all clk_core] } {
  dict for {pin corners} [dict get $all clk_core] {
    set arrival [sta::time_sta_ui [lindex $corners 1]]
    if { $earliest eq "" || $arrival < $earliest } {
      set earliest $arrival
    }
    if { $latest eq "" || $arrival > $latest } {
      set latest $arrival
    }
    incr sinks
    if { [string match RM_IHPSG13_* [[[$pin instance] liberty_cell] name]] } {
      incr sram_sinks
    }
  }
}
if { $sinks == 0 } {
  fail "clk_core reaches no sink in $mode at $corner"
}
set skew [expr {$latest - $earliest}]

set figures [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns; clk_core insertion %.3f ns (limit 3.0), skew %.3f ns (limit 0.6) over %d sinks, %d of them SRAM pins; %d drivers without loads set aside" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $latest $skew $sinks $sram_sinks $unloaded]
if { $annotation ne "" || $setup_wns < 0 || $hold_wns < 0 || $latest > 3.0 || $skew > 0.6 } {
  puts "flat_timing FAIL: $annotation$figures"
  exit 1
}
puts "flat_timing PASS: $figures"
