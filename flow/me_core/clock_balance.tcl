# Even out the me_core tree
#
# The tree builder does not balance trees under separate nets. The mean
# arrival of each region is measured at the slow corner, and buffers go in
# front of the earlier regions' taps until every mean lies within 60 ps of
# the latest region's first figure, which stays the target so that one
# region's overshoot does not raise the others. The SRAM clock pins may come up to 0.3 ns before the
# registers' mean, and a pin earlier than 0.25 ns gets a buffer in front.

# {db pin {sta pin name, slow arrival}} for every clk_core sink
proc sink_arrivals { } {
  set found {}
  set all [::clock_arrival::latencies {}]
  dict for {pin corners} [dict get $all clk_core] {
    dict set found [sta::sta_to_db_pin $pin] [list [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]]
  }
  return $found
}

# A buf_4 in front of the load pins, placed at the first of them
proc add_clock_delay { net load_pins location name } {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $load_pins \
    -location [list [um [lindex $location 0]] [um [lindex $location 1]]] \
    -buffer_name $name -net_name ${name}_net
}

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
for { set round 0 } { $round < 8 } { incr round } {
  set register_sum 0.0
  set registers 0
  set sram_pins {}
  dict for {iterm sink} [sink_arrivals] {
    set arrival [lindex $sink 1]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      dict set sram_pins $iterm $sink
    } else {
      set register_sum [expr {$register_sum + $arrival}]
      incr registers
    }
  }
  set register_mean [expr {$register_sum / $registers}]
  set early_nets {}
  set early_pins 0
  dict for {iterm sink} $sram_pins {
    lassign $sink name arrival
    if { $arrival < $register_mean - 0.25 } {
      set net [[$iterm getNet] getName]
      dict lappend early_nets $net $name
      set box [$iterm getBBox]
      dict set net_location $net [list [$box xMin] [$box yMin]]
      incr early_pins
    }
  }
  puts [format "SRAM clock pins: %d of %d earlier than 0.25 ns before the registers' mean %.3f ns" \
    $early_pins [dict size $sram_pins] $register_mean]
  if { [dict size $early_nets] == 0 } {
    break
  }
  set index 0
  dict for {net pins} $early_nets {
    add_clock_delay $net $pins [dict get $net_location $net] clk_sram_delay_${round}_$index
    incr index
    incr balance_buffers
  }
  estimate_parasitics -placement
}
puts "clock balance buffers: $balance_buffers"
