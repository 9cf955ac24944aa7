# me_core ECO edits
#
# The balance step works on estimated wires. On the routed and extracted
# tree the SRAM clock pins came 0.54 ns ahead of the registers' mean, so
# they are trimmed again here.
source $::env(FLOW_DIR)/me_core/clock_pins.tcl
puts "ECO SRAM clock buffers: [trim_sram_clocks 6 extracted clk_eco_sram_delay]"
