# Placement repair and detailed placement

source $::env(FLOW_DIR)/platform.tcl
set design $::env(DESIGN)
set build $::env(BUILD_DIR)

load_stage $build/3_1_gpl.odb
read_flow_constraints

# Repair
set_dont_use {sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_ebufn_* sg13g2_einvn_*}
estimate_parasitics -placement

# A buffer at every switching port, so that the port sees one known cell
# and the wire beyond it is the level's own. The clock port is left to the
# tree.
buffer_ports -inputs -outputs
repair_design -max_wire_length 400
size_up_weak_buffers
repair_timing -setup -repair_tns 50 -max_passes 50 -skip_last_gasp

detailed_placement
mirror_cells
check_placement -verbose

write_db $build/3_place.odb

# Reports with the constraints as written, scan and test mode off
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $::env(FLOW_DIR)/report_timing.tcl
report_stage_timing 3_place
