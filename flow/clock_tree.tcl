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
# it, and may even out the tree after it is built.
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
  -macro_clustering_size 2 -macro_clustering_max_diameter 50 \
  -distance_between_buffers 400 -repair_clock_nets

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
repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/4_cts.odb

# Reports
restore_case_analysis
source $::env(FLOW_DIR)/report_timing.tcl
report_stage_timing 4_cts
report_clock_tree_summary 4_cts
