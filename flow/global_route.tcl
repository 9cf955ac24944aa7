# Global route, repair against its parasitics, antenna repair and fill

source $::env(FLOW_DIR)/platform.tcl
set design $::env(DESIGN)
set build $::env(BUILD_DIR)

load_stage $build/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints

set_dont_use {sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_ebufn_* sg13g2_einvn_*}

# Level steps ahead of routing, such as the antenna cells at the top's
# partition pins
set level_route $::env(FLOW_DIR)/$design/route.tcl
if { [file exists $level_route] } {
  source $level_route
}

# Diodes at the SRAMs' pins and beside the gates that they drive
source $::env(FLOW_DIR)/sram_diodes.tcl
if { [sram_diodes sram_diode] > 0 } {
  global_connect
  detailed_placement
  check_placement -verbose
}

# Route
global_route -congestion_iterations 100 -congestion_report_file [report_file 5_1_congestion.rpt] -verbose

# Repair
estimate_parasitics -global_routing
repair_design -max_wire_length 400
size_up_weak_buffers
repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file [report_file 5_1_congestion_repair.rpt]

# SRAM diodes for the nets that repair made or split, routed incrementally
global_route -start_incremental
if { [sram_diodes sram_diode_repair] > 0 } {
  global_connect
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental
sram_diode_report

# Antennas
# Diodes go in after the repairs, since each repair round moves wires
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file [report_file 5_1_antenna.txt]

# Fill ahead of detailed routing, with the fill cells alone: decap cells break
# the Metal1 spacing rule beside some cells
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/5_1_grt.odb

# Reports
restore_case_analysis
source $::env(FLOW_DIR)/report_timing.tcl
report_stage_timing 5_1_grt global_routing
report_clock_tree_summary 5_1_grt
