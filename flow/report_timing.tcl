# Timing reports of a placed or routed stage, setup at the slow corner

proc report_stage_timing { stage {parasitics placement} } {
  if { $parasitics != "none" } {
    estimate_parasitics -$parasitics
  }
  report_design_area > [report_file ${stage}_area.txt]
  report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3 > [report_file ${stage}_setup.txt]
  report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 3 > [report_file ${stage}_hold.txt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${stage}_electrical.txt]

  set out [open [report_file ${stage}_summary.txt] w]
  puts $out "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
  puts $out "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
  puts $out "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
  puts $out "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
  puts $out "cell_area_um2 [format %.0f [cell_area_um2]]"
  close $out
  puts [exec cat [report_file ${stage}_summary.txt]]
}

# Standard-cell area, macros and fill aside
proc cell_area_um2 { } {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![string match sg13g2_fill_* [$master getName]] } {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# Clock arrival at every clk_core sink (registers and SRAM clock pins), each
# at the midpoint of its early and late arrival, per corner
proc report_clock_tree_summary { stage } {
  set out [open [report_file ${stage}_clock.txt] w]
  set all [::clock_arrival::latencies {}]
  dict for {clock pins} $all {
    set times [dict create]
    dict for {pin corners} $pins {
      set kind [expr {[string match RM_IHPSG13_* [[[$pin instance] liberty_cell] name]] ? "sram" : "register"}]
      dict for {corner time} $corners {
        dict lappend times "$corner $kind" [sta::time_sta_ui $time]
        dict lappend times "$corner all" [sta::time_sta_ui $time]
      }
    }
    dict for {key values} $times {
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%s %-16s sinks %5d  min %.3f  mean %.3f  max %.3f  spread %.3f ns" $clock $key \
        [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
  close $out
  puts [exec cat [report_file ${stage}_clock.txt]]
}
