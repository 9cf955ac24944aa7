# Functional ECO on a routed top: release 1.2's end-of-pass interrupt stage,
# kept for a later ECO of the same kind. It takes the registers whose fan-in
# differs between the routed top's synthesis (BASE_SYNTH) and a patched one
# (BUILD_DIR/1_synth.v) from cones.py, rebuilds their cones in the database of
# START_DB, sweeps the old gates, places the new cells beside their loads,
# hangs new registers on the built clock tree and scan chains, splits loads
# over the fanout limit, fills the row gaps, routes the touched nets
# incrementally and judges each round on extracted wires. The make rules that
# ran it, its sign-off configuration and its patches are in release 1.2's
# commit.

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
source $::env(FLOW_DIR)/extract.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports $build/cones

load_stage $::env(START_DB)
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "start cells: [dict size $start_cells]"

# Cones
set handle [open $build/cones/database_nets.txt w]
foreach net [$block getNets] {
  puts $handle [$net getName]
}
close $handle
set libs [list --lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend libs --lib $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
exec python3 $::env(FLOW_DIR)/functional_eco/cones.py --base $::env(BASE_SYNTH) --patched $build/1_synth.v {*}$libs \
  --db-nets $build/cones/database_nets.txt --work $build/cones --tcl $build/cones/patch.tcl \
  --report [report_file eco_registers.txt] >@ stdout 2>@ stderr
source $build/cones/patch.tcl

# Fill is put back as it was, but for the cells under new ones: the fill
# placer would fill every gap again, over the old fill as well
proc record_fill { } {
  global block fill_cells
  set fill_cells {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
      lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
}

proc restore_fill { new_insts tag } {
  global block db fill_cells
  set boxes [lmap inst $new_insts { list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax] }]
  set one_site [$db findMaster sg13g2_fill_1]
  set site [$one_site getWidth]
  set removed {}
  set added 0
  foreach fill $fill_cells {
    lassign $fill name master x y orient
    set fill_master [$db findMaster $master]
    set x1 [expr {$x + [$fill_master getWidth]}]
    set y1 [expr {$y + [$fill_master getHeight]}]
    set covered {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if { $x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0 } {
        lappend covered $box
      }
    }
    if { [llength $covered] == 0 } {
      set inst [odb::dbInst_create $block $fill_master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      continue
    }
    lappend removed $name

    # The sites of the cell that no new cell took get one-site fill
    for { set sx $x } { $sx < $x1 } { incr sx $site } {
      set free 1
      foreach box $covered {
        if { $sx < [lindex $box 2] && $sx + $site > [lindex $box 0] } {
          set free 0
        }
      }
      if { $free } {
        set inst [odb::dbInst_create $block $one_site "eco_fill_${tag}_$added"]
        $inst setOrient $orient
        $inst setLocation $sx $y
        $inst setPlacementStatus PLACED
        incr added
      }
    }
  }
  set handle [open [report_file eco_fill_removed.txt] a]
  foreach name [lsort $removed] {
    puts $handle $name
  }
  close $handle
  return $removed
}

# Sites that no cell covers, in every row: the holes of swept gates. Release
# 1.1's fill leaves none, and an empty pair of sites between two cells breaks
# the Nwell notch rule (NW.b).
proc row_gaps { } {
  global block
  set rows [$block getRows]
  set height [[[lindex $rows 0] getBBox] dy]
  set bottom [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    for { set index [expr {([$box yMin] - $bottom) / $height}] } { $index * $height + $bottom < [$box yMax] } { incr index } {
      dict lappend taken $index [list [$box xMin] [$box xMax]]
    }
  }
  set gaps {}
  foreach row $rows {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $bottom) / $height}]
    set spans {}
    if { [dict exists $taken $index] } {
      set spans [lsort -integer -index 0 [dict get $taken $index]]
    }
    set x [$box xMin]
    foreach span $spans {
      lassign $span left right
      if { $right <= [$box xMin] || $left >= [$box xMax] } {
        continue
      }
      if { $left > $x } {
        lappend gaps [list $row $x [expr {min($left, [$box xMax])}]]
      }
      set x [expr {max($x, $right)}]
    }
    if { $x < [$box xMax] } {
      lappend gaps [list $row $x [$box xMax]]
    }
  }
  return $gaps
}

proc fill_gaps { tag } {
  global block db
  set one_site [$db findMaster sg13g2_fill_1]
  set two_sites [$db findMaster sg13g2_fill_2]
  set site [$one_site getWidth]
  set added 0
  foreach gap [row_gaps] {
    lassign $gap row x right
    set y [[$row getBBox] yMin]
    while { $x < $right } {
      set master [expr {$right - $x >= 2 * $site ? $two_sites : $one_site}]
      set inst [odb::dbInst_create $block $master "eco_gap_fill_${tag}_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      incr added
    }
  }
  return $added
}

# A round: fill out and an incremental route opened ahead of the edits
proc open_round { } {
  global block snapshot
  record_fill
  remove_fillers
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
}
open_round

# Netlist edits
set new_cells {}
set touched [dict create]
proc touch { net } {
  global touched
  if { $net != "NULL" } {
    dict set touched [$net getName] $net
  }
}

proc new_net { name } {
  global block start_nets
  if { [dict exists $start_nets $name] } {
    error "new net $name is already in the start database"
  }
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc new_cell { name master } {
  global block db new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if { $inst == "NULL" } {
    error "cannot create $master $name"
  }
  lappend new_cells $inst
  return $inst
}

# A cone pin's net in the database
proc source_net { spec } {
  global block
  lassign $spec kind name pin
  switch $kind {
    new { return [new_net $name] }
    port {
      set bterm [$block findBTerm $name]
      if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
        error "no net at port $name"
      }

      # Inputs reach the logic through the flow's port buffers
      foreach iterm [[$bterm getNet] getITerms] {
        if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
          return [[[$iterm getInst] findITerm X] getNet]
        }
      }
      return [$bterm getNet]
    }
    pin {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        error "no cell $name in the database"
      }
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] == "NULL" } {
        $iterm connect [new_net "eco_[string map {\\ {} [ _ ] _ . _ $ _} $name]_$pin"]
      }
      return [$iterm getNet]
    }
    net {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        error "no net $name in the database"
      }
      return $net
    }
  }
  error "unknown source $spec"
}

proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
  touch $net
}

# New registers: ordinary ones as scan flip-flops, the synchronizers' kit
# cells as they are
set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set clock_pins {}
set new_registers {}
set new_scan_registers {}
foreach register $eco_registers {
  lassign $register name master pins
  set kit [expr {![string match {*$*} $name]}]
  if { !$kit } {
    if { ![dict exists $scan_masters $master] } {
      error "no scan flip-flop for $master"
    }
    set master [dict get $scan_masters $master]
  }
  set inst [new_cell $name $master]
  lappend new_registers $inst
  if { !$kit } {
    lappend new_scan_registers $inst
  }
  foreach pin_spec $pins {
    lassign $pin_spec pin spec
    if { [lindex $spec 0] == "like" } {
      lappend clock_pins [list $inst $pin [lrange $spec 1 end]]
    } else {
      connect_pin $inst $pin [source_net $spec]
    }
  }
}
foreach gate [concat $eco_gates $eco_ties] {
  lassign $gate name master pins
  set inst [new_cell $name $master]
  foreach pin_spec $pins {
    lassign $pin_spec pin spec
    connect_pin $inst $pin [source_net $spec]
  }
}

# The changed registers take their new cones
set old_nets {}
foreach rewire $eco_rewired {
  lassign $rewire name pin spec
  set iterm [[$block findInst $name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net $spec]
  touch [$iterm getNet]
}
puts "cells added for the cones: [llength $new_cells], registers rewired: [llength $eco_rewired]"

# Sweep: a gate whose outputs drive nothing goes, with the antenna diodes of
# its nets, and then its own inputs are looked at again
proc is_load { iterm } {
  return [expr {[$iterm isInputSignal] && [[$iterm getInst] getMaster] != [[ord::get_db] findMaster sg13g2_antennanp]}]
}
set swept {}
set candidates [lmap net $old_nets { $net getName }]
while { [llength $candidates] > 0 } {
  set net [$block findNet [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  if { [llength [lmap iterm [$net getITerms] { expr {[is_load $iterm] ? $iterm : [continue]} }]] > 0 } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || [[$driver getMaster] isBlock] || [string match sg13g2_*df* [[$driver getMaster] getName]] } {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net } {
      set dead 0
    }
  }
  if { !$dead } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst != $driver } {
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend candidates [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  lappend swept [$driver getName]
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "cells swept: [llength $swept]"
set handle [open [report_file eco_swept.txt] w]
foreach name [lsort $swept] {
  puts $handle $name
}
close $handle

# Places beside the loads: each new cell goes to the mean of its nets, and a
# net stands at the mean of its pins on start cells (its driver alone on a
# net of more than twelve pins) and on the other new cells
proc centre { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set anchors [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [dict exists $anchors [$net getName]] } {
      continue
    }
    set points {}
    set driver {}
    foreach other [$net getITerms] {
      if { ![dict exists $new_names [[$other getInst] getName]] } {
        set point [centre [[$other getInst] getBBox]]
        lappend points $point
        if { [$other isOutputSignal] } {
          set driver [list $point]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set point [centre [$bterm getBBox]]
      lappend points $point
      if { [$bterm getIoType] == "INPUT" } {
        set driver [list $point]
      }
    }
    if { [llength $points] > 12 && [llength $driver] > 0 } {
      set points $driver
    }
    dict set anchors [$net getName] $points
  }
}
set all_points [concat {*}[dict values $anchors]]
set start_x [expr {[tcl::mathop::+ {*}[lmap point $all_points { lindex $point 0 }]] / [llength $all_points]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $all_points { lindex $point 1 }]] / [llength $all_points]}]
set places [dict create]
foreach inst $new_cells {
  dict set places [$inst getName] [list $start_x $start_y]
}
for { set step 0 } { $step < 40 } { incr step } {
  set next [dict create]
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![dict exists $anchors [$net getName]] } {
        continue
      }
      set points [dict get $anchors [$net getName]]
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if { $other != $iterm && [dict exists $new_names $name] } {
          lappend points [dict get $places $name]
        }
      }
      if { [llength $points] == 0 } {
        continue
      }
      set sum_x [expr {$sum_x + [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set sum_y [expr {$sum_y + [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      incr count
    }
    if { $count > 0 } {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next [$inst getName] [dict get $places [$inst getName]]
    }
  }
  set places $next
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Clock and reset of the new registers: those of the nearest register on the
# same source, so that they hang on the built tree and reset buffers
proc distance { a b } {
  lassign [centre [$a getBBox]] ax ay
  lassign [centre [$b getBBox]] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach clock_pin $clock_pins {
  lassign $clock_pin inst pin peers
  set best ""
  set best_distance inf
  foreach name $peers {
    set peer [$block findInst $name]
    if { $peer == "NULL" || [[$peer findITerm $pin] getNet] == "NULL" } {
      continue
    }
    set peer_distance [distance $inst $peer]
    if { $peer_distance < $best_distance } {
      set best $peer
      set best_distance $peer_distance
    }
  }
  if { $best == "" } {
    error "no placed register to take [$inst getName]/$pin from"
  }
  connect_pin $inst $pin [[$best findITerm $pin] getNet]
  puts "[$inst getName]/$pin from [$best getName], [format %.1f [expr {$best_distance / $dbu}]] um away"
}

# Scan: each new ordinary register goes into the chain of its clock, next to
# its nearest chain neighbour. A chain runs from its scan input through each
# flip-flop's SCD, past any buffers that hold repair put in the links.
set chain_of_clock {clk_core 8 hclk 9}
set scan_successors {}
proc link_sink { net } {
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SCD" } {
      return [list flop $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
      set sink [link_sink [[$inst findITerm X] getNet]]
      if { $sink != "" } {
        return $sink
      }
    }
  }
  return ""
}

# The pin on a flip-flop's output net where its link to the next stage begins
proc link_first { net } {
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SCD" } {
      return [list flop $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
         && [link_sink [[$inst findITerm X] getNet]] != "" } {
      return [list buffer $iterm]
    }
  }
  error "no scan link leaves [$net getName]"
}

proc trace_chain { chain } {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while { [llength $flops] < 10000 } {
    lassign [link_sink $net] kind sink
    if { $kind == "" } {
      error "scan chain $chain breaks after [llength $flops] flip-flops"
    }
    if { $kind == "port" } {
      return $flops
    }
    set inst [$sink getInst]
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
  error "scan chain $chain does not end"
}

foreach inst $new_scan_registers {
  set root [clock_root [$inst findITerm CLK]]
  if { ![dict exists $chain_of_clock $root] } {
    error "[$inst getName] is on clock '$root', which has no chain"
  }
  set chain [dict get $chain_of_clock $root]
  set flops [trace_chain $chain]
  set neighbour ""
  set best_distance inf
  foreach flop $flops {
    set flop_distance [distance $inst $flop]
    if { $flop_distance < $best_distance } {
      set neighbour $flop
      set best_distance $flop_distance
    }
  }

  # The new register goes in right behind the neighbour: it takes the first
  # pin of the neighbour's link (the next SCD, a buffer of the link or the
  # scan output), so that an output buffer or a hold buffer stays ahead of
  # the next stage
  set last_net [[$neighbour findITerm Q] getNet]
  lassign [link_first $last_net] kind sink
  touch $last_net
  $sink disconnect
  connect_pin $inst SCD $last_net
  connect_pin $inst SCE [[$neighbour findITerm SCE] getNet]
  set q_net [[$inst findITerm Q] getNet]
  if { $q_net == "NULL" } {
    set q_net [new_net "eco_[string map {\\ {} [ _ ] _ . _ $ _} [$inst getName]]_scan_q"]
    connect_pin $inst Q $q_net
  }
  $sink connect $q_net
  touch $q_net
  lassign [link_sink $q_net] next_kind next_sink
  if { $next_kind == "flop" } {
    lappend scan_successors [[$next_sink getInst] getName]
  }
  puts "scan chain $chain: [$inst getName] after [$neighbour getName], [format %.1f [expr {$best_distance / $dbu}]] um away"
}

# Loads over the kit's fanout limit of 8: a cell's start net that the new
# cells push over it hands their pins to the nearest net of the same buffer
# tree that has room, a clock pin only to a leaf that clocks registers. A
# port's own net is never taken, since the ports keep their buffers.
set fanout_limit 8
set clock_reach [expr {60 * $dbu}]
proc fanout { net } {
  return [expr {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] || [$iterm getIoType] == "INPUT" ? $iterm : [continue]} }]]
                + [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] == "OUTPUT" ? $bterm : [continue]} }]]}]
}

proc net_driver_point { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [centre [[$iterm getInst] getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [centre [$bterm getBBox]]
  }
  return ""
}

proc buffer_input { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return ""
}

proc buffer_tree { net } {
  for { set root $net } { [set up [buffer_input $root]] != "" && $up != "NULL" } { set root $up } {}
  set nets [list $root]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        set out [[$inst findITerm X] getNet]
        if { $out != "NULL" } {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

# A clock leaf drives register clock pins and no buffers
proc is_clock_leaf { net } {
  set clocks 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { [$iterm isOutputSignal] || $master == "sg13g2_antennanp" } {
      continue
    }
    if { [[$iterm getMTerm] getName] != "CLK" || ![string match sg13g2_*df* $master] } {
      return 0
    }
    incr clocks
  }
  return [expr {$clocks > 0}]
}

# With every net of the tree full, a new buffer of the nearest net's master
# joins that net's parent, beside the load, so that its loads see the same
# depth of the tree. The parent may be a port's net, which then meets one
# more buffer.
proc split_leaf { tree load } {
  global fanout_limit new_names
  set pin [[$load getMTerm] getName]
  lassign [centre [[$load getInst] getBBox]] x y
  set leaves {}
  foreach other $tree {
    set point [net_driver_point $other]
    set parent [buffer_input $other]
    if { $point == "" || $parent == "" || [fanout $parent] >= $fanout_limit || [llength [$other getBTerms]] > 0 } {
      continue
    }
    if { $pin == "CLK" && ![is_clock_leaf $other] } {
      continue
    }
    lappend leaves [list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] $other $parent]
  }
  if { [llength $leaves] == 0 } {
    error "no net of [[lindex $tree 0] getName]'s tree that drives a $pin pin has a parent with room"
  }
  lassign [lindex [lsort -real -index 0 $leaves] 0] nearest_distance nearest parent
  foreach iterm [$nearest getITerms] {
    if { [$iterm isOutputSignal] } {
      set master [[[$iterm getInst] getMaster] getName]
    }
  }
  set index [llength [dict keys $new_names eco_buffer*]]
  set buffer [new_cell eco_buffer$index $master]
  dict set new_names [$buffer getName] 1
  set master_object [$buffer getMaster]
  $buffer setLocation [expr {round($x - [$master_object getWidth] / 2.0)}] [expr {round($y - [$master_object getHeight] / 2.0)}]
  $buffer setPlacementStatus PLACED
  connect_pin $buffer A $parent
  set out [new_net eco_buffer${index}_net]
  $out setSigType [$parent getSigType]
  connect_pin $buffer X $out
  puts "new $master [$buffer getName] on [$parent getName], beside [$nearest getName]'s driver"
  return $out
}

proc spread_loads { } {
  global block fanout_limit start_nets new_names clock_reach
  set moved 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || ![dict exists $start_nets [$net getName]] || [fanout $net] <= $fanout_limit
         || [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]] == 0 } {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[dict exists $new_names [[$iterm getInst] getName]] && ![$iterm isOutputSignal] ? $iterm : [continue]} }]
    if { [llength $loads] == 0 } {
      continue
    }
    foreach load $loads {
      set tree [buffer_tree $net]
      if { [fanout $net] <= $fanout_limit } {
        break
      }
      set pin [[$load getMTerm] getName]
      lassign [centre [[$load getInst] getBBox]] x y
      set best ""
      set best_distance inf
      foreach other $tree {
        if { $other == $net || [fanout $other] >= $fanout_limit || [llength [$other getBTerms]] > 0 } {
          continue
        }
        if { $pin == "CLK" && ![is_clock_leaf $other] } {
          continue
        }
        set point [net_driver_point $other]
        if { $point == "" } {
          continue
        }
        set other_distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if { $pin == "CLK" && $other_distance > $clock_reach } {
          continue
        }
        if { $other_distance < $best_distance } {
          set best $other
          set best_distance $other_distance
        }
      }
      if { $best == "" } {
        set best [split_leaf $tree $load]
      }
      $load disconnect
      $load connect $best
      touch $best
      incr moved
      puts "[[$load getInst] getName]/$pin from [$net getName] to [$best getName]"
    }
  }
  puts "new loads moved to nets with room: $moved"
}
spread_loads
foreach net [$block getNets] {
  if { ![$net isSpecial] && [fanout $net] > $fanout_limit && ![dict exists $start_nets [$net getName]] } {
    error "new net [$net getName] has [fanout $net] loads"
  }
}

# The round closed: new and changed cells legalized around the start cells,
# which stay where they are, fill back, and the touched nets routed again
proc close_round { round } {
  global block db start_cells snapshot fill_cells touched places

  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 0 2] !=
         [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
      puts "moved or resized: $name"
      incr moved
    }
  }
  if { $moved > 0 } {
    error "$moved start cells moved or resized"
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $snapshot $name] || [dict get $snapshot $name] !=
         [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
      lappend changed $inst
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  if { [info exists places] } {
    set displacement 0.0
    foreach inst $changed {
      if { [dict exists $places [$inst getName]] } {
        lassign [dict get $places [$inst getName]] x y
        lassign [centre [$inst getBBox]] placed_x placed_y
        set displacement [expr {max($displacement, abs($x - $placed_x) + abs($y - $placed_y))}]
      }
    }
    puts "round $round: largest move from a wanted place [format %.1f [expr {$displacement / [$block getDbUnitsPerMicron]}]] um"
  }

  set fill_removed [restore_fill $changed $round]
  puts "round $round: [llength $changed] cells new or changed, [llength $fill_removed] fill cells under them"
  puts "round $round: [fill_gaps $round] fill cells in the holes of swept gates"
  global_connect

  # Only the touched nets lose their wires; the router keeps all others
  set removed 0
  foreach net [dict values $touched] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "round $round: [dict size $touched] nets touched, wires of $removed removed"
  global_route -end_incremental -congestion_report_file [report_file 5_3_eco_congestion_$round.rpt]
  set route_args [list -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc [report_file 5_3_eco_drc.rpt]]
  detailed_route {*}$route_args

  # Antennas, as in the release's ECO
  set antenna_round 0
  while { [check_antennas -report_file [report_file 5_3_eco_antenna.txt]] > 0 && $antenna_round < 2 } {
    record_fill
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    set locked [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] == "PLACED" ? $inst : [continue]} }]
    foreach inst $locked {
      $inst setPlacementStatus LOCKED
    }
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set removed 0
    set diodes [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]
    restore_fill $diodes ${round}_antenna$antenna_round
    fill_gaps ${round}_antenna$antenna_round
    foreach inst $diodes {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
          incr removed
        }
      }
    }
    puts "round $round antennas: [llength $diodes] diodes, wires of $removed nets removed"
    global_connect
    detailed_route {*}$route_args
    incr antenna_round
  }
  global_connect
  set touched [dict create]
}
set handle [open [report_file eco_fill_removed.txt] w]
close $handle
close_round 1
set gaps [llength [row_gaps]]
if { $gaps > 0 } {
  error "$gaps gaps in the rows after fill"
}
write_db $::env(BUILD_DIR)/5_3_eco.odb

# Chains after the ECO, in the flow's report format
set handle [open [report_file scan_chains.txt] w]
foreach {root chain} $chain_of_clock {
  set flops [trace_chain $chain]
  set length 0
  set previous ""
  foreach flop $flops {
    if { $previous != "" } {
      incr length [expr {abs([inst_x $flop] - [inst_x $previous]) + abs([inst_y $flop] - [inst_y $previous])}]
    }
    set previous $flop
  }
  puts $handle "chain $chain clock $root flops [llength $flops] hop_length_um [format %.0f [expr {$length / double($dbu)}]]"
  foreach flop $flops {
    puts $handle "  [$flop getName]"
  }
  puts "scan chain $chain on $root after the ECO: [llength $flops] flip-flops"
}
close $handle

# Timing on the extracted wires, with the SDC as the final stage reads it.
# Each extraction runs in a session of its own, as in the release's ECO.
set ::clock_tree_built 1
read_flow_constraints
set eco_pins {}
foreach inst $new_registers {
  foreach pin {D SCD} {
    if { [$inst findITerm $pin] != "NULL" } {
      lappend eco_pins [get_pins [$inst getName]/$pin]
    }
  }
}
foreach rewire $eco_rewired {
  lappend eco_pins [get_pins [lindex $rewire 0]/[lindex $rewire 1]]
}
foreach name $scan_successors {
  if { [$block findInst $name] != "NULL" } {
    lappend eco_pins [get_pins $name/SCD]
  }
}

# A round passes with no setup or hold miss anywhere, and 0.15 ns of setup
# and 0.03 ns of hold at the new registers' inputs, as the release's ECO
# asks of its rounds
proc judge_round { name } {
  global build eco_pins
  set ::env(EXTRACT_DB) $build/5_3_eco.odb
  set ::env(EXTRACT_PREFIX) $build/$name
  exec openroad -exit -no_init -threads 1 $::env(FLOW_DIR)/extract_db.tcl >@ stdout 2>@ stderr
  read_corner_parasitics $build/$name
  restore_case_analysis
  report_stage_timing $name none
  set setup [sta::worst_slack -max]
  set hold [tcl::mathfunc::min {*}[lmap corner {slow fast} { sta::worst_slack -min -corner $corner }]]
  foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
  }
  set scan_hold [tcl::mathfunc::min {*}[lmap corner {slow fast} { sta::worst_slack -min -corner $corner }]]
  set eco_setup [tcl::mathfunc::min {*}[lmap pin $eco_pins { get_property $pin slack_max }]]
  set eco_hold [tcl::mathfunc::min {*}[lmap pin $eco_pins { get_property $pin slack_min }]]
  report_checks -to $eco_pins -corner slow -path_delay max -group_path_count 30 -digits 3 > [report_file ${name}_new_setup.txt]
  report_checks -to $eco_pins -corner fast -path_delay min -group_path_count 30 -digits 3 > [report_file ${name}_new_hold.txt]
  report_checks -to $eco_pins -corner slow -path_delay min -group_path_count 30 -digits 3 >> [report_file ${name}_new_hold.txt]
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns, hold with scan free %.3f ns, new inputs' setup %.3f ns and hold %.3f ns" \
    $name $setup $hold $scan_hold $eco_setup $eco_hold]
  return [expr {$setup >= 0 && $hold >= 0 && $scan_hold >= 0 && $eco_setup >= 0.15 && $eco_hold >= 0.03}]
}

# A round that misses hold at a new input gets a delay cell in front of
# each such pin, as hold repair would, without touching a start cell
if { ![judge_round 5_3_eco_round1] } {
  open_round
  set mended 0
  foreach pin $eco_pins {
    if { [get_property $pin slack_min] >= 0.03 } {
      continue
    }
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    lassign [centre [[$iterm getInst] getBBox]] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $name] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_hold$mended -net_name eco_hold${mended}_net
    incr mended
  }
  puts "ECO: delay cells at new inputs: $mended"
  close_round 2
  write_db $build/5_3_eco.odb
  if { ![judge_round 5_3_eco_round2] } {
    puts "ECO: timing still misses after the hold round, see the reports"
  }
}
