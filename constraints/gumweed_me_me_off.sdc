# gumweed_me, ME switched off and isolated

# Clocks
create_clock -name clk_core -period 9.708 [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.292 [get_clocks clk_core]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold 0.050 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test logic
# Scan and test mode are off for functional timing.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ME off
# The last stages of the isolation and clamp synchronizers are held set:
# the ME clock is stopped, the ME reset is held and the clamps drive 0.
# Their outputs are forced here because case analysis does not pass through
# the preset of a flip-flop.
set_case_analysis 1 [get_pins {u_seq.u_iso_sync.u_stage2/Q}]
set_case_analysis 1 [get_pins {u_seq.u_clamp_sync.u_stage2/Q}]
# The ME clock is stopped at the gate's output, since the gate's latch keeps
# case analysis on its enable from reaching it. Nothing inside me_core is
# timed in this mode.
set_case_analysis 0 [get_pins {u_me_cg.u_cell/GCLK}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival hclk]

# clk_core: reference luma
set_input_delay {*}$core -max 4.4 [get_ports {ref_valid ref_data[*] ref_last}]
set_input_delay {*}$core -min 0.0 [get_ports {ref_valid ref_data[*] ref_last}]
set_output_delay {*}$core -max 4.9 [get_ports ref_ready]
set_output_delay {*}$core -min 0.0 [get_ports ref_ready]

# clk_core: current luma
set_input_delay {*}$core -max 3.9 [get_ports {cur_valid cur_data[*] cur_last}]
set_input_delay {*}$core -min 0.0 [get_ports {cur_valid cur_data[*] cur_last}]
set_output_delay {*}$core -max 4.9 [get_ports cur_ready]
set_output_delay {*}$core -min 0.0 [get_ports cur_ready]

# clk_core: previous vectors
set_input_delay {*}$core -max 3.4 [get_ports {pvec_valid pvec_data[*] pvec_last}]
set_input_delay {*}$core -min 0.0 [get_ports {pvec_valid pvec_data[*] pvec_last}]
set_output_delay {*}$core -max 4.9 [get_ports pvec_ready]
set_output_delay {*}$core -min 0.0 [get_ports pvec_ready]

# clk_core: vectors out
set_output_delay {*}$core -max 4.9 [get_ports {vec_valid vec_data[*] vec_last}]
set_output_delay {*}$core -min 0.0 [get_ports {vec_valid vec_data[*] vec_last}]
set_input_delay {*}$core -max 4.4 [get_ports vec_ready]
set_input_delay {*}$core -min 0.0 [get_ports vec_ready]

# clk_core: power control
set_output_delay {*}$core -max 4.9 [get_ports pwr_me_idle]
set_output_delay {*}$core -min 0.0 [get_ports pwr_me_idle]

# clk_core: scan chains 0 to 8
set_input_delay {*}$core -max 4.4 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_output_delay {*}$core -max 4.9 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

# hclk: AHB-Lite
# hresetn is released synchronously to hclk, so it is timed as an AHB input.
set_input_delay {*}$fabric -max 8.0 [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -min 0.0 [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay {*}$fabric -max 9.0 [get_ports {hrdata[*] hreadyout hresp irq}]
set_output_delay {*}$fabric -min 0.0 [get_ports {hrdata[*] hreadyout hresp irq}]

# hclk: scan chain 9
set_input_delay {*}$fabric -max 9.08 [get_ports {scan_in[9]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric -max 10.1 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[9]}]

# Asynchronous inputs
# rst_core_n asserts at once and is released through its synchronizer. The
# assertion must reach every clk_core register within one clk_core cycle, so
# that the whole domain is in reset by the next edge.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The power controller's inputs preset the isolation synchronizer, whose
# output presets the clamp synchronizer, so the clamps close without waiting
# for a clock. Their path into the presets is bounded to one clk_core period
# (the path on from the synchronizers is timed as clk_core logic), so the
# clamps close within about one cycle of the input and an AON register takes
# an unclamped ME output on one edge at most.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports {pwr_me_good pwr_me_iso}]
set_false_path -hold -from [get_ports {pwr_me_good pwr_me_iso}]

# Clock-domain crossings
# clk_core and hclk are asynchronous. Every path between them ends on a
# synchronizer or on held data that a synchronized handshake qualifies. One
# clk_core period keeps each held word settled before its qualifier can act,
# two edges after the request.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
