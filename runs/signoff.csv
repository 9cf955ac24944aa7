name,figure,value
gumweed_me,bench_block_cycles,32
gumweed_me,bench_cycles,12985
gumweed_me,bench_pair_end_ns,127218
gumweed_me,bench_pair_start_ns,1160
gumweed_me,bench_pass_start_cycles,32
gumweed_me,bench_peak_row_end_ns,37750
gumweed_me,bench_peak_row_start_ns,32779
gumweed_me,bench_row_turn_cycles,0
gumweed_me,cell_area_um2,87383.3
gumweed_me,core_area_um2,9.10414e+06
gumweed_me,die_area_um2,9.10414e+06
gumweed_me,excepted_endpoints,562
gumweed_me,exceptions,29
gumweed_me,hold_slack_ns,0.053903
gumweed_me,max_delays_ns,9.708
gumweed_me,period_ns,9.708
gumweed_me,power_mw,110.397
gumweed_me,setup_slack_ns,0.284015
gumweed_me,synth_cells,3456
gumweed_me,timed_endpoints,7331
gumweed_me,wire_length_um,364936
me_core,bench_block_cycles,32
me_core,bench_cycles,12985
me_core,bench_pair_end_ns,127218
me_core,bench_pair_start_ns,1160
me_core,bench_pass_start_cycles,32
me_core,bench_peak_row_end_ns,37750
me_core,bench_peak_row_start_ns,32779
me_core,bench_row_turn_cycles,0
me_core,cell_area_um2,760780
me_core,core_area_um2,8.65875e+06
me_core,die_area_um2,8.6851e+06
me_core,excepted_endpoints,0
me_core,exceptions,4
me_core,hold_slack_ns,0.080858
me_core,period_ns,9.708
me_core,power_mw,104.835
me_core,setup_slack_ns,0.212529
me_core,synth_cells,37915
me_core,timed_endpoints,23038
me_core,wire_length_um,3.63927e+06
