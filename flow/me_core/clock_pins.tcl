# Clock pin helpers shared by the trunk, the tree's balance step and the ECO

proc um { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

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

# The SRAM clock pins may come up to 0.3 ns before the registers' mean. A
# pin earlier than 0.25 ns gets a buf_4 in front, round by round, and the
# count of buffers added is returned. On extracted wires the new buffers'
# short nets go unannotated, so their wire delay is left out.
proc trim_sram_clocks { rounds parasitics prefix } {
  set added 0
  for { set round 0 } { $round < $rounds } { incr round } {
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
      add_clock_delay $net $pins [dict get $net_location $net] ${prefix}_${round}_$index
      incr index
      incr added
    }
    if { $parasitics == "placement" } {
      estimate_parasitics -placement
    }
  }
  return $added
}
