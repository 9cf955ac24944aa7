# ECO on the routed database: early SRAM clock pins, hold and setup on
# extracted wires, then an incremental route of what changed

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/late_leaves.tcl
source $::env(FLOW_DIR)/sram_diodes.tcl
set design $::env(DESIGN)
set build $::env(BUILD_DIR)

load_stage $build/5_2_route.odb
set ::clock_tree_built 1
read_flow_constraints

set_dont_use {sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_ebufn_* sg13g2_einvn_*}

# Repair sees a new net without parasitics, so it sized a long-wire buffer
# as buf_1, which then drove 390 um and an SRAM address pin at 0.88 ns
# against the pin's 0.595 ns
set_dont_use sg13g2_buf_1

# Rounds are judged on the final stage's model: the SDC as read, with scan
# and test mode off, and no repair margin. Hold is also judged with scan_en
# and test_mode free, since the shift paths' hold is period-independent and
# the final stage does not time them. A round must leave 0.15 ns of setup,
# more than the 0.11 ns by which two builds of one flow in different folders
# differed (runs 37 and 39).
proc judge_round { name } {
  restore_case_analysis
  report_stage_timing $name none
  set setup [sta::worst_slack -max]
  set hold [tcl::mathfunc::min {*}[lmap corner {slow fast} { sta::worst_slack -min -corner $corner }]]
  foreach port {scan_en test_mode} {
    if { [llength [get_ports -quiet $port]] > 0 } {
      unset_case_analysis [get_ports $port]
    }
  }
  set scan_hold [tcl::mathfunc::min {*}[lmap corner {slow fast} { sta::worst_slack -min -corner $corner }]]
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns, hold with scan free %.3f ns" $name $setup $hold $scan_hold]
  return [expr {$setup >= 0.15 && $hold >= 0.03 && $scan_hold >= 0.03}]
}

# Wires as routed, with the signoff command's max RC at the slow corner and
# min RC at the fast one
#
# Each extraction runs in an OpenROAD of its own on the written database.
# In this session it would rewrite every wire as chained paths and drop the
# patches, and the router reads a chained path that turns as one diagonal
# segment from its first point to its last. That stopped an incremental
# route at the SRAM pins' access jogs (DRT-1010, 107 nets on run 48).
source $::env(FLOW_DIR)/extract.tcl
proc extract_database { odb prefix } {
  set ::env(EXTRACT_DB) $odb
  set ::env(EXTRACT_PREFIX) $prefix
  exec openroad -exit -no_init -threads 1 $::env(FLOW_DIR)/extract_db.tcl >@ stdout 2>@ stderr
}
extract_database $build/5_2_route.odb $build/5_3_eco_before
read_corner_parasitics $build/5_3_eco_before
judge_round 5_3_eco_before
report_clock_tree_summary 5_3_eco_before

# A round: fill out, an incremental route opened, the edits, then the new
# and resized cells legalized around the others. Only the nets that the
# round touched lose their wires: those of new, resized and moved cells and
# the new nets that buffering made. The router keeps every other wire.
proc open_round { } {
  global existing
  remove_fillers
  set existing [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set existing [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
}

# Signal nets of the given cells that still have a wire, and signal nets
# with two or more pins and no wire at all
proc touched_nets { insts } {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc remove_wires { nets } {
  set removed 0
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}

proc close_round { round } {
  global existing
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $existing $name] && [lindex [dict get $existing $name] 0] == [$inst getMaster]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
      $inst setPlacementStatus PLACED
    }
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $existing $name] || [dict get $existing $name] !=
         [list [$inst getMaster] [$inst getLocation] [$inst getOrient]] } {
      lappend changed $inst
    }
  }
  set touched [touched_nets $changed]
  set removed [remove_wires $touched]
  puts "ECO round $round: [expr {[llength [$block getInsts]] - [dict size $existing]}] cells added,\
    [llength $changed] cells new or changed, [llength $touched] nets touched, wires of $removed nets removed"

  global_route -end_incremental
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set route_args [list -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc [report_file 5_3_eco_drc.rpt]]
  detailed_route {*}$route_args

  # Antennas, as after the first route. A new diode's net is routed again.
  set antenna_round 0
  while { [check_antennas -report_file [report_file 5_3_eco_antenna.txt]] > 0 && $antenna_round < 2 } {
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    set diodes [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]
    set diode_nets [touched_nets $diodes]
    puts "ECO round $round antennas: [llength $diodes] diodes, wires of [remove_wires $diode_nets] nets removed"
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
    incr antenna_round
  }
}

# Repair on the extracted wires. The margins cover the changes of a second
# detailed route.
#
# SRAM inputs lost up to 0.155 ns of hold at the slow corner to a reroute
# (run 44), where the repair had judged its new buffers and the macro clock
# edits without parasitics, so their clock pins get 0.1 ns more hold
# uncertainty during the repair.
proc repair_extracted { } {
  repair_design -max_wire_length 400 -cap_margin 15 -slew_margin 15
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 20 -skip_last_gasp
  set sram_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
      foreach port {A_CLK B_CLK} {
        lappend sram_clocks [get_pins "[$inst getName]/$port"]
      }
    }
  }
  if { [llength $sram_clocks] > 0 } {
    set_clock_uncertainty -hold 0.15 $sram_clocks
  }
  repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5
  if { [llength $sram_clocks] > 0 } {
    unset_clock_uncertainty -hold $sram_clocks
  }
}

# Round 1, with the level's edits, such as clock pins that the extracted
# tree shows early
open_round
set level_eco $::env(FLOW_DIR)/$design/eco.tcl
if { [file exists $level_eco] } {
  source $level_eco
}
repair_extracted
sram_diodes sram_diode_eco1
close_round 1

# Each round's database is written as soon as it is routed, and the next
# round's extraction reads it
write_db $build/5_3_eco.odb

# Up to two further rounds on the wires of the last, while they miss. New
# nets have no parasitics until they are routed, so round 1 sized the
# buffers of the clock and SRAM edits on guesses (-0.096 ns setup and
# -0.039 ns hold at the slow corner after its route in run 41).
for { set round 2 } { $round <= 3 } { incr round } {
  set previous $build/5_3_eco_round[expr {$round - 1}]
  extract_database $build/5_3_eco.odb $previous
  read_corner_parasitics $previous
  if { [judge_round [file tail $previous]] } {
    break
  }
  open_round
  delay_capture_leaves $round
  repair_extracted
  sram_diodes sram_diode_eco$round
  close_round $round
  write_db $build/5_3_eco.odb
}
sram_diode_report
