# Balance the always-on clk_core registers to the partition
#
# me_core's sinks see clk_core at its clock pin plus the partition's own
# tree, whose earliest and latest arrival the views record for each corner.
# The AON tree is much shallower, so buffers go in front of it, at the
# branch that does not lead to the clock gate, until the middle of the AON
# registers' range lies within 60 ps of the middle of the partition's, at
# the slow corner. Matching the middles rather than the means keeps the
# AON tree's late tail inside the partition's range.

source $::env(FLOW_DIR)/gumweed_me/clock_aon.tcl
puts "clk_core balance buffers: [balance_aon placement clk_aon_delay]"
