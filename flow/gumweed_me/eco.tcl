# gumweed_me ECO edits

# The AON registers' clock balance, again on extracted wires. Routed, the
# AON tree came out 0.24 ns faster than estimated (middle 2.07 against
# 2.31 ns at the slow corner, run 32), which put its earliest registers
# 80 ps ahead of the partition's earliest sink.
source $::env(FLOW_DIR)/gumweed_me/clock_aon.tcl
puts "ECO clk_core balance buffers: [balance_aon extracted clk_eco_aon_delay]"
