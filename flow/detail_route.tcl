# Detailed route

source $::env(FLOW_DIR)/platform.tcl
set design $::env(DESIGN)
set build $::env(BUILD_DIR)

load_stage $build/5_1_grt.odb

# The layers are the ones set for global routing. The seed is fixed, so a
# run at the same thread count repeats exactly.
set route_args [list -droute_end_iter 64 -or_seed 1 -verbose 1 -drc_report_iter_step 10 \
  -output_drc [report_file 5_2_route_drc.rpt]]
detailed_route {*}$route_args

# Antennas that the wires left. The fill makes way for the diodes and comes
# back before the second route.
set antenna_round 0
while { [check_antennas -report_file [report_file 5_2_antenna.txt]] > 0 && $antenna_round < 2 } {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
  incr antenna_round
}

write_db $build/5_2_route.odb
