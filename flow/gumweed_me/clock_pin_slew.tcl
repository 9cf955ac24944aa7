# Slew at the partition's clock pin at typical
#
# The stages load the slow and fast corners only, so this runs in an
# OpenROAD of its own, on estimated wires after the clock tree stage and on
# the nominal extraction after the final stage. The signoff command's limit
# of 150 ps names register clock pins only, and we hold the partition's pin
# to 120 ps. The report ends with one PASS or FAIL line. A slew over the
# limit, or one that cannot be read, ends the session with an error.

source $::env(FLOW_DIR)/platform.tcl
set build $::env(BUILD_DIR)
set stage $::env(CLOCK_PIN_STAGE)
set parasitics $::env(CLOCK_PIN_PARASITICS)
set limit_ps 120.0
set report [report_file ${stage}_partition_clock.txt]
file delete $report

set lines {}
set worst_ps 0.0
set failed [catch {
  read_views typ
  read_db $build/$stage.odb
  set_layer_settings
  set ::clock_tree_built 1
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  if { $parasitics == "placement" } {
    estimate_parasitics -placement
    set wires "estimated wires"
  } else {
    read_spef -corner typ $parasitics
    set wires [file tail $parasitics]
  }

  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "me_core" } {
      lappend pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]
    }
  }
  if { [llength $pins] == 0 } {
    error "no clock pin of me_core found"
  }

  foreach pin $pins {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clock_domains] { get_name $clock }]
    if { "clk_core" ni $clocks } {
      error "clk_core does not reach $name"
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if { ![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0 } {
      error "no slew at $name (rise '$rise', fall '$fall')"
    }
    set net [get_nets -of_objects $pin]
    set wire_ff [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
    set pin_ff [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}]
    if { $wire_ff <= 0 } {
      error "net [get_full_name $net] at $name has no wire capacitance on $wires"
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      error "net [get_full_name $net] at $name has [llength $driver] drivers"
    }
    set slew_ps [expr {max($rise, $fall) * 1000.0}]
    set worst_ps [expr {max($worst_ps, $slew_ps)}]
    lappend lines [format "%s: net %s from %s (%s), wire %.1f fF, pins %.1f fF, slew rise %.1f ps, fall %.1f ps" \
      $name [get_full_name $net] [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] \
      $wire_ff $pin_ff [expr {$rise * 1000.0}] [expr {$fall * 1000.0}]]
  }
} message]

if { $failed } {
  set verdict "FAIL partition clock pin slew at typical not read on $stage: $message"
} elseif { $worst_ps > $limit_ps } {
  set verdict [format "FAIL partition clock pin slew %.1f ps at typical on %s (%s), limit %.0f ps" $worst_ps $stage $wires $limit_ps]
} else {
  set verdict [format "PASS partition clock pin slew %.1f ps at typical on %s (%s), limit %.0f ps" $worst_ps $stage $wires $limit_ps]
}
set handle [open $report w]
foreach line [list {*}$lines $verdict] {
  puts $handle $line
  puts $line
}
close $handle

if { [string match FAIL* $verdict] } {
  exit 1
}
