# Even out the me_core tree
#
# The tree builder does not balance trees under separate nets. The mean
# arrival of each region is measured at the slow corner, and buffers go in
# front of the earlier regions' taps until every mean lies within 60 ps of
# the latest region's first figure, which stays the target so that one
# region's overshoot does not raise the others. Then the SRAM clock pins
# that come too early get buffers of their own.

# Regions
set balance_buffers 0
for { set round 0 } { $round < 12 } { incr round } {
  set sums {}
  set counts {}
  dict for {iterm sink} [sink_arrivals] {
    set arrival [lindex $sink 1]
    set region [clock_region $iterm]
    dict set sums $region [expr {[dict exists $sums $region] ? [dict get $sums $region] + $arrival : $arrival}]
    dict incr counts $region
  }
  set means [dict map {region sum} $sums { expr {$sum / [dict get $counts $region]} }]
  if { $round == 0 } {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "clock regions: [dict map {region mean} $means { format %.3f $mean }]"
  set early [dict keys [dict filter $means script {region mean} { expr {$mean < $latest - 0.06} }]]
  if { [llength $early] == 0 } {
    break
  }
  foreach region $early {
    set tap [$block findInst clk_tap_$region]
    add_clock_delay [[[$tap findITerm A] getNet] getName] [list clk_tap_$region/A] [$tap getLocation] \
      clk_balance_${region}_$round
    incr balance_buffers
  }
  estimate_parasitics -placement
}

# SRAM clock pins
incr balance_buffers [trim_sram_clocks 8 placement clk_sram_delay]
puts "clock balance buffers: $balance_buffers"
