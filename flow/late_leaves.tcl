# Late leaves for the ECO's later rounds
#
# Repair cannot move a register, so a path whose capturing leaf is clocked
# well before its launching register can stay short after every round. In
# run 78 the interpolator's h_values[138] sat on a leaf 0.33 ns earlier than
# the aligner's win_fx[1], 2.6 mm of wire away, and two rounds of repair left
# -0.134 and -0.151 ns. Such a leaf gets a buf_4 in front of it, and a second
# one if the path still misses. A step is taken only while the leaf's
# registers keep 0.5 ns of setup on the paths that they launch and 0.03 ns of
# hold at every input, and while the leaf stays earlier than the latest
# register of its clock, so the spread of the tree does not grow. A step
# costs hold about half its slow-corner delay, since hold binds at the fast
# corner (0.05 ns for 0.12 ns on that leaf). Hold repair follows in the same
# round.

proc pin_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

# Worst setup slack of what a leaf's registers launch, worst hold slack at
# their inputs, and whether the leaf drives anything but registers
proc leaf_margins { leaf_output } {
  set setup 1e9
  set hold 1e9
  set registers_only 1
  foreach sink [get_pins -of_objects [get_nets -of_objects $leaf_output] -filter "direction == input"] {
    set cell [get_cells -of_objects $sink]
    if { ![string match sg13g2_* [get_property $cell ref_name]] } {
      set registers_only 0
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if { $direction == "output" } {
        set slack [get_property $pin slack_max]
        if { [string is double -strict $slack] && $slack < 1e6 } {
          set setup [expr {min($setup, $slack)}]
        }
      } elseif { $direction == "input" && ![get_property $pin is_clock] } {
        set slack [get_property $pin slack_min]
        if { [string is double -strict $slack] && $slack < 1e6 } {
          set hold [expr {min($hold, $slack)}]
        }
      }
    }
  }
  return [list $setup $hold $registers_only]
}

proc delay_capture_leaves { round {step 0.135} {max_steps 2} } {
  set block [ord::get_db_block]

  # Misses, read before any arrival is asked, which retimes
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    set clock_pin [get_property $path_end endpoint_clock_pin]
    if { $clock_pin == "" || $clock_pin == "NULL" } {
      continue
    }
    lappend misses [list [get_full_name [get_property $path_end startpoint]] [get_full_name $clock_pin] \
      [get_name [get_property $path_end endpoint_clock]] [get_property $path_end slack]]
  }

  set leaves [dict create]
  foreach miss $misses {
    lassign $miss start_name clock_pin_name clock_name slack
    set start [get_pins $start_name]
    set start_clock [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"]
    if { [llength $start_clock] != 1 } {
      continue
    }
    set capture [get_pins $clock_pin_name]
    if { [pin_arrival $start_clock] <= [pin_arrival $capture] } {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $capture] -filter "direction == output"]
    if { [llength $driver] != 1 || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]] } {
      continue
    }
    dict set leaves [get_full_name [get_cells -of_objects $driver]] [list $clock_name $slack]
  }

  set added 0
  dict for {leaf_name found} $leaves {
    lassign $found clock_name slack
    set latest [tcl::mathfunc::max {*}[lmap pin [all_registers -clock $clock_name -clock_pins] { pin_arrival $pin }]]
    for { set count 0 } { $count < $max_steps } { incr count } {
      set leaf [$block findInst $leaf_name]
      set leaf_output [get_pins $leaf_name/X]
      lassign [leaf_margins $leaf_output] setup hold registers_only
      set arrival [pin_arrival $leaf_output]
      puts [format "ECO late leaf %s: miss %.3f ns, leaf at %.3f ns against %.3f ns, launched setup %.3f ns, hold %.3f ns" \
        $leaf_name $slack $arrival $latest $setup $hold]
      if { !$registers_only || $setup < 0.5 + $step || $hold < 0.03 + $step / 2 || $arrival + $step > $latest } {
        break
      }
      lassign [$leaf getLocation] x y
      set name clk_eco_late_${round}_$added
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects [get_pins $leaf_name/A]]] -load_pins [list $leaf_name/A] \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name $name -net_name ${name}_net
      incr added
      set slack [sta::worst_slack -max]
    }
  }
  puts "ECO late leaves: $added buffers on [dict size $leaves] leaves"
  return $added
}
