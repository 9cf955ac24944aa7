# Final database, netlist, DEF and parasitics, with timing on extracted wires

source $::env(FLOW_DIR)/platform.tcl
set design $::env(DESIGN)
set build $::env(BUILD_DIR)

load_stage $build/5_3_eco.odb
global_connect

# Supply vias that pdngen laid twice
source $::env(FLOW_DIR)/grid_vias.tcl
set supply_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supply_nets [$net getName]
  }
}
puts "nested TopVia1 arrays removed: [remove_nested_top_vias $supply_nets]"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# Extraction at the nominal rules for the hand-off, and at each corner's
# RC for the views and the reports
source $::env(FLOW_DIR)/extract.tcl
extract_corners $build/6_final

# Reports
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
read_corner_parasitics $build/6_final
source $::env(FLOW_DIR)/report_timing.tcl
report_stage_timing 6_final none
report_clock_tree_summary 6_final
report_parasitic_annotation

# The partition's clock pin at typical, where the level has a check for it,
# on the nominal extraction in an OpenROAD of its own. A slew over its limit,
# or none read, stops the stage.
set clock_pin_check $::env(FLOW_DIR)/$design/clock_pin_slew.tcl
if { [file exists $clock_pin_check] } {
  set ::env(CLOCK_PIN_STAGE) 6_final
  set ::env(CLOCK_PIN_PARASITICS) $build/6_final.spef
  exec openroad -exit -no_init -threads 1 $clock_pin_check >@ stdout 2>@ stderr
}
