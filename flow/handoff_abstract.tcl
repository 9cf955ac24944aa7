# gumweed_me abstract LEF for the chip

source $::env(FLOW_DIR)/platform.tcl
set views $::env(BUILD_DIR)/views
file mkdir $views

read_db $::env(BUILD_DIR)/6_final.odb

# Every layer that the block uses is obstructed, through TopMetal1, and the
# pins are cut out of it by one track pitch, as for me_core. The supply taps
# are the database's TopMetal1 pins. TopMetal2 holds nothing of the block and
# stays free for the chip.
write_abstract_lef -bloat_occupied_layers $views/gumweed_me_whole.lef
puts [exec python3 $::env(FLOW_DIR)/abstract_pins.py $views/gumweed_me_whole.lef $::env(HANDOFF_DIR)/gumweed_me.lef 0.48]
