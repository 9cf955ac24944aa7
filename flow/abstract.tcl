# me_core views for the top: abstract LEF and one corner's Liberty
#
# Each corner runs in a session of its own: with several corners loaded,
# every timing model gets the slow corner's clock-to-output.

source $::env(FLOW_DIR)/platform.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set views $build/views
file mkdir $views

read_views [list $corner]
read_db $build/$::env(VIEW_STAGE).odb
set_layer_settings
# The views are written without a driving cell on the clock port, which
# would otherwise be counted into every arc. Before the tree is built, a
# buf_4 driving the 12.7 pF of clock pins gave the model 13.8 ns of clock
# insertion.
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell { args } {
  set ports [lindex $args end]
  set data_ports [lmap port $ports { expr {[get_name $port] == "clk" ? [continue] : $port} }]
  set_driving_cell_on_all {*}[lrange $args 0 end-1] $data_ports
}
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
# The final stage's extraction at this corner's RC. Views of an earlier
# stage, for a first pass of the top, take estimates.
if { $::env(VIEW_STAGE) == "6_final" } {
  read_spef $build/6_final[expr {$corner == "typ" ? "" : "_$corner"}].spef
} else {
  estimate_parasitics -placement
}

# The block obstructs every layer that it uses, and its pins are cut out of
# the obstruction by one track pitch, so that the top reaches them from
# outside (this release's -bloat_occupied_layers covers the pins too).
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/me_core_whole.lef
  puts [exec python3 $::env(FLOW_DIR)/abstract_pins.py $views/me_core_whole.lef $views/me_core.lef 0.48]
}
write_timing_model -library_name me_core_$corner $views/me_core_$corner.lib

# Clock arrival from the clock pin, for the top's tree: the registers' mean,
# and the earliest and latest sink, SRAM clock pins included
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk_core] {
  lappend arrivals [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set out [open $views/me_core_clock_$corner.txt w]
puts $out [format "mean %.4f min %.4f max %.4f" [mean_clock_arrival clk_core] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $out
