# Helpers for the AON registers' clock balance to the partition, used by
# the tree stage on estimated wires and by the ECO on extracted ones

set partition_views [file dirname [lindex $::env(EXTRA_LEFS) 0]]
set handle [open $partition_views/me_core_clock_slow.txt]
set partition_tree [dict create {*}[read $handle]]
close $handle
set partition_middle [expr {([dict get $partition_tree min] + [dict get $partition_tree max]) / 2.0}]

set block [ord::get_db_block]
set gate_pin [$block findITerm u_me_cg.u_cell/CLK]
if { $gate_pin == "NULL" } {
  set gate_pin [[$block findInst u_me_cg.u_cell] findITerm CLK]
}

# Nets from the clock port down to the clock gate
proc gate_path_nets { gate_pin } {
  set nets {}
  set net [$gate_pin getNet]
  while { $net != "NULL" } {
    lappend nets [$net getName]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[[$iterm getMTerm] getIoType] == "INPUT" ? $iterm : [continue]} }] 0]
    if { $input == "" } {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

proc partition_arrival { } {
  sta::worst_slack_cmd max
  set pin [get_pins u_core/clk]
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core]
  return [sta::time_sta_ui [dict get $times slow]]
}

proc aon_middle { } {
  set all [::clock_arrival::latencies {me_core}]
  set arrivals {}
  dict for {pin corners} [dict get $all clk_core] {
    lappend arrivals [sta::time_sta_ui [dict get $corners slow]]
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

proc balance_aon { parasitics prefix } {
  global block gate_pin partition_middle
  set balance_buffers 0
  for { set round 0 } { $round < 40 } { incr round } {
    set aon [aon_middle]
    set target [expr {[partition_arrival] + $partition_middle}]
    puts [format "clk_core balance: middle of the AON registers %.3f ns, of the partition's sinks %.3f ns" $aon $target]
    if { $aon >= $target - 0.06 } {
      break
    }

    # The first net below the port that splits between the gate and the AON
    # tree gets a buffer in front of its AON loads
    set gate_nets [gate_path_nets $gate_pin]
    set aon_loads {}
    foreach net [lreverse $gate_nets] {
      set db_net [$block findNet $net]
      foreach iterm [$db_net getITerms] {
        if { [[$iterm getMTerm] getIoType] != "INPUT" || $iterm == $gate_pin } {
          continue
        }
        set output [lindex [lmap term [[$iterm getInst] getITerms] { expr {[[$term getMTerm] getIoType] == "OUTPUT" ? $term : [continue]} }] 0]
        if { $output != "" && [$output getNet] != "NULL" && [[$output getNet] getName] in $gate_nets } {
          continue
        }
        lappend aon_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      if { [llength $aon_loads] > 0 } {
        break
      }
    }
    if { [llength $aon_loads] == 0 } {
      error "clk_core balance: no AON branch found from the port to the clock gate"
    }
    set driver [$db_net getFirstOutput]
    if { $driver == "NULL" } {
      set location [[$gate_pin getInst] getLocation]
    } else {
      set location [[$driver getInst] getLocation]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $aon_loads \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name ${prefix}_$round -net_name ${prefix}_${round}_net
    if { $parasitics == "placement" } {
      estimate_parasitics -placement
    }
    incr balance_buffers
  }
  return $balance_buffers
}
