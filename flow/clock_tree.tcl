# Clock tree, then setup and hold repair against the propagated clock

source $::env(FLOW_DIR)/platform.tcl
set design $::env(DESIGN)
set build $::env(BUILD_DIR)

load_stage $build/3_place.odb
read_flow_constraints

set_dont_use {sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_ebufn_* sg13g2_einvn_*}

# Tree
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at most
# eight sinks. A level may lay its own trunk first and name the nets under
# it, and may even out the tree after it is built. Left to itself the builder
# drives every cluster with the buf_16 that it characterizes, which cost
# 8.7 mW of internal power in 581 leaves of me_core, so leaves take a buf_4
# and the level above a buf_8.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_tree_nets {}
set clock_tree_options {}
set level_trunk $::env(FLOW_DIR)/$design/clock_trunk.tcl
if { [file exists $level_trunk] } {
  source $level_trunk
}
set net_option [expr {[llength $clock_tree_nets] ? [list -clk_nets $clock_tree_nets] : {}}]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers {*}$net_option {*}$clock_tree_options \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -sink_clustering_buffer sg13g2_buf_4 -tree_buf sg13g2_buf_8 \
  -macro_clustering_size 2 -macro_clustering_max_diameter 50 \
  -distance_between_buffers 400 -repair_clock_nets

# Clock nets over the fanout limit
#
# In a tall, narrow region the tree builder laid no buffers inside the
# H-tree, so the region's root drove all 32 of its cluster buffers (run 41).
# Such a net's loads are split along the region's longer side into groups
# of at most eight, each behind a buf_16 at the group's centre. The balance
# step below evens out the extra level.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
       || ![string match clk* [[$driver getInst] getName]] } {
    continue
  }
  set loads [lmap term [$net getITerms] { expr {$term == $driver ? [continue] : $term} }]
  if { [llength $loads] <= 8 } {
    continue
  }
  set placed [lmap term $loads { list $term {*}[[$term getInst] getLocation] }]
  set xs [lmap load $placed { lindex $load 1 }]
  set ys [lmap load $placed { lindex $load 2 }]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered [lsort -integer -index $along $placed]
  set groups [expr {([llength $ordered] + 7) / 8}]
  set size [expr {double([llength $ordered]) / $groups}]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $ordered [expr {round($group * $size)}] [expr {round(($group + 1) * $size) - 1}]]
    set count [llength $members]
    set x [expr {[::tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double($count * $dbu)}]
    set y [expr {[::tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / double($count * $dbu)}]
    set pins [lmap member $members { set term [lindex $member 0]; string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
    set name clk_split_${split_buffers}
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    incr split_buffers
  }
}
puts "clock fanout split buffers: $split_buffers"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set level_balance $::env(FLOW_DIR)/$design/clock_balance.tcl
if { [file exists $level_balance] } {
  source $level_balance
}

# The constraints again, now with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
detailed_placement

# Repair
# The hold margin covers the difference between placement estimates and
# extracted wires. Hold is repaired with the scan enable free, so the shift
# paths get their buffers too.
repair_design -max_wire_length 400
size_up_weak_buffers
repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement
mirror_cells
check_placement -verbose

write_db $build/4_cts.odb

# Reports
restore_case_analysis
source $::env(FLOW_DIR)/report_timing.tcl
report_stage_timing 4_cts
report_clock_tree_summary 4_cts

# The partition's clock pin at typical, where the level has a check for it,
# on estimated wires in an OpenROAD of its own. Here it is only reported, and
# the final stage holds it to its limit.
set clock_pin_check $::env(FLOW_DIR)/$design/clock_pin_slew.tcl
if { [file exists $clock_pin_check] } {
  set report [report_file 4_cts_partition_clock.txt]
  file delete $report
  set ::env(CLOCK_PIN_STAGE) 4_cts
  set ::env(CLOCK_PIN_PARASITICS) placement
  if { [catch { exec openroad -exit -no_init -threads 1 $clock_pin_check >@ stdout 2>@ stderr }] && ![file exists $report] } {
    set handle [open $report w]
    puts $handle "FAIL partition clock pin slew at typical not read on 4_cts: the check's session stopped"
    close $handle
  }
}
