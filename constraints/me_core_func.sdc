# me_core, functional mode

# Clock
# The partition's clock pin takes clk_core from the clock gate u_me_cg, so
# the clock keeps the top's name.
create_clock -name clk_core -period 9.708 [get_ports clk]
set_clock_uncertainty -setup 0.292 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]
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

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Boundary budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay {*}$core -max 2.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 2.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# The scan pins reach chip ports, not always-on registers: scan_in comes
# from a port budgeted 4.4 ns outside the block through an input buffer, and
# scan_out passes its clamp and an output buffer (about 0.4 ns) to a port
# budgeted 4.9 ns outside, so they get budgets of their own
set_input_delay {*}$core -max 4.7 [get_ports scan_in*]
set_output_delay {*}$core -max 5.3 [get_ports scan_out*]
