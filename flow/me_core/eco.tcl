# me_core ECO edits

# Clock regions on extracted wires
#
# The tree's balance step works on estimated wires. Extracted, the region
# means at the slow corner spread from 1.66 to 2.20 ns (run 31), the far
# east taps being earliest, so each region's tap gets buf_4 steps again
# until its mean lies within 60 ps of the latest region's first figure.
source $::env(FLOW_DIR)/me_core/clock_pins.tcl
set block [ord::get_db_block]

proc tap_of { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set name [[$driver getInst] getName]
    if { [string match clk_tap_* $name] } {
      return $name
    }
    set input [lindex [lmap term [[$driver getInst] getITerms] {
      expr {[[$term getMTerm] getIoType] == "INPUT" && [[$term getMTerm] getSigType] ni {POWER GROUND} ? $term : [continue]} }] 0]
    if { $input == "" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set tap_of_sink [dict create]
dict for {iterm sink} [sink_arrivals] {
  if { ![[[$iterm getInst] getMaster] isBlock] } {
    dict set tap_of_sink $iterm [tap_of $iterm]
  }
}

set region_buffers 0
for { set round 0 } { $round < 8 } { incr round } {
  set sums {}
  set counts {}
  dict for {iterm sink} [sink_arrivals] {
    if { ![dict exists $tap_of_sink $iterm] || [dict get $tap_of_sink $iterm] == "" } {
      continue
    }
    set tap [dict get $tap_of_sink $iterm]
    dict set sums $tap [expr {[dict exists $sums $tap] ? [dict get $sums $tap] + [lindex $sink 1] : [lindex $sink 1]}]
    dict incr counts $tap
  }
  set means [dict map {tap sum} $sums { expr {$sum / [dict get $counts $tap]} }]
  if { $round == 0 } {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "ECO clock regions: [dict map {tap mean} $means { format %.3f $mean }]"
  set early [dict keys [dict filter $means script {tap mean} { expr {$mean < $latest - 0.06} }]]
  if { [llength $early] == 0 } {
    break
  }
  foreach tap $early {
    set inst [$block findInst $tap]
    add_clock_delay [[[$inst findITerm A] getNet] getName] [list $tap/A] [$inst getLocation] \
      clk_eco_balance_${tap}_$round
    incr region_buffers
  }
}
puts "ECO clock region buffers: $region_buffers"

# SRAM clock pins, against the registers' new mean
puts "ECO SRAM clock buffers: [trim_sram_clocks 6 extracted clk_eco_sram_delay]"

# SRAM data pins
#
# An SRAM output that drove a far load (up to 400 um, 83.5 fF against the
# macro's 64 fF in run 31) or several loads gets a buf_4 at the pin that
# takes all its loads. Antenna diodes count as neither, and go with the
# gates beside which they sit. An SRAM input whose slew at the slow corner exceeds
# 0.35 ns gets a buf_4 of its own at the pin, since its limit is 0.595 ns
# and a buf_1 far away had given 0.748 ns there.
proc sram_pin_buffer { net loads iterm name } {
  set box [$iterm getBBox]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
    -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name $name -net_name ${name}_net
}

set output_buffers 0
set input_buffers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      set loads {}
      set gates 0
      set farthest 0.0
      foreach load [$net getITerms] {
        if { $load == $iterm } {
          continue
        }
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
        if { [sram_diode_is_diode [$load getInst]] } {
          continue
        }
        incr gates
        set load_box [$load getBBox]
        set distance [um [expr {abs([$load_box xMin] - [$box xMin]) + abs([$load_box yMin] - [$box yMin])}]]
        set farthest [expr {max($farthest, $distance)}]
      }
      if { $gates > 1 || $farthest > 100.0 } {
        sram_pin_buffer [$net getName] $loads $iterm eco_sram_out_$output_buffers
        incr output_buffers
      }
    } elseif { [[$iterm getMTerm] getSigType] == "SIGNAL" && ![string match *CLK [[$iterm getMTerm] getName]] } {
      set pin [get_pins $pin_name]
      if { [get_property $pin slew_max] > 0.35 } {
        sram_pin_buffer [$net getName] [list $pin_name] $iterm eco_sram_in_$input_buffers
        incr input_buffers
      }
    }
  }
}
puts "ECO SRAM output buffers: $output_buffers, input buffers: $input_buffers"

# Weak drivers on long nets
#
# A drive-1 gate whose output slew at the slow corner exceeds 0.6 ns, on a
# path with less than 0.3 ns of setup slack, gets a buf_4 at its output
# that takes all its loads. Repair's own rebuffering failed on such nets
# (RSZ-0075): an o21ai_1 driving 81 fF across the throat left -0.096 ns
# after the ECO's route (run 41).
set weak_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![regexp {^sg13g2_.*_1$} [$master getName]]
       || [string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getIoType] != "OUTPUT" || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [get_property $pin slew_max] <= 0.6 || [get_property $pin slack_max] >= 0.3 } {
      continue
    }
    set net [$iterm getNet]
    set loads [lmap load [$net getITerms] {
      expr {$load == $iterm ? [continue] : "[[$load getInst] getName]/[[$load getMTerm] getName]"} }]
    if { [llength $loads] == 0 } {
      continue
    }
    set box [$iterm getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $loads \
      -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name eco_weak_$weak_buffers \
      -net_name eco_weak_${weak_buffers}_net
    incr weak_buffers
  }
}
puts "ECO weak-driver buffers: $weak_buffers"
