# gumweed_me ECO edits

# The AON registers' clock balance, again on extracted wires. Routed, the
# AON tree came out 0.24 ns faster than estimated (middle 2.07 against
# 2.31 ns at the slow corner, run 32), which put its earliest registers
# 80 ps ahead of the partition's earliest sink.
source $::env(FLOW_DIR)/gumweed_me/clock_aon.tcl
puts "ECO clk_core balance buffers: [balance_aon extracted clk_eco_aon_delay]"

# Clock leaves with a slow register pin
#
# Run 79's worst clock pin, on a leaf of four always-on registers, came to
# 149.66 ps at typical against the limit of 150 ps (240 ps at slow). A leaf
# whose register pins see more than 200 ps at the slow corner takes the next
# buffer size up.
set stronger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] <= 0.2 } {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { [llength $driver] == 1 } {
    dict set slow_leaves [get_full_name [get_cells -of_objects $driver]] 1
  }
}
foreach name [dict keys $slow_leaves] {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  if { [dict exists $stronger $master] } {
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    puts "ECO clock leaf $name: $master to [dict get $stronger $master]"
  }
}
