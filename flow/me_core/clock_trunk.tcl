# me_core clock trunk
#
# The clock pin sits above the central throat. Chains of buf_16 run from it
# to eight taps, four across channel A and four across channel B. Channel A
# takes every sink south of the R2/R3 rows (the R1 and R2 SRAM pins face it),
# and its chains run south through the throat. The tree builder then grows
# one tree under each tap, and the regions are evened out after it. With
# fewer, wider regions the far ends of channel A came 0.4 ns late.

source $::env(FLOW_DIR)/me_core/clock_pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

proc add_trunk_buffer { name input x y } {
  global block dbu trunk_master
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  global_connect
  return $output
}

# Rows: the current banks form R3, whose south edge meets R2
set rows_split ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match *u_cur_store* [$inst getName]] } {
    set y [um [[$inst getBBox] yMin]]
    if { $rows_split == "" || $y < $rows_split } {
      set rows_split $y
    }
  }
}
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set trunk_x [um [$pin_box xMin]]
set top_y [um [[$block getDieArea] yMax]]

# Sinks by region: south or north of the R2/R3 seam, and in one of four
# bands across the block. Each region's tap sits at its sinks' centre. In
# channel B the bands are equal. Channel A's window path fills the second to
# fourth macro columns, so its bands are cut at their outer edges and in
# their middle. Equal bands put the path's east end under the tap with the
# longest trunk and took its latency from 2.24 to 2.45 ns.
set band_width [expr {[um [[$block getDieArea] xMax]] / 4.0}]
set r1_columns [lsort -real -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] && [um [[$inst getBBox] yMax]] < $rows_split / 2
        ? [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]] : [continue]}
}]]
set window_west [lindex $r1_columns 1 0]
set window_east [lindex $r1_columns 3 1]
set south_edges [list $window_west [expr {($window_west + $window_east) / 2.0}] $window_east]
proc clock_region { iterm } {
  global rows_split band_width south_edges
  set box [$iterm getBBox]
  set x [um [$box xMin]]
  if { [um [$box yMin]] < $rows_split } {
    return south_[llength [lmap edge $south_edges { expr {$x >= $edge ? $edge : [continue]} }]]
  }
  return north_[expr {min(3, int($x / $band_width))}]
}
set regions {}
foreach half {south north} {
  foreach band {0 1 2 3} {
    lappend regions ${half}_$band
    dict set sinks ${half}_$band {}
    dict set sum_x ${half}_$band 0.0
    dict set sum_y ${half}_$band 0.0
  }
}
foreach iterm [$clock_net getITerms] {
  set box [$iterm getBBox]
  set region [clock_region $iterm]
  dict lappend sinks $region $iterm
  dict set sum_x $region [expr {[dict get $sum_x $region] + [um [$box xMin]]}]
  dict set sum_y $region [expr {[dict get $sum_y $region] + [um [$box yMin]]}]
}

# Root at the pin, then an equal number of buf_16 stages to each tap along
# a path that runs down the throat first and then along its channel, so
# that the south chains pass through the throat. Stages lie at most about
# 600 um apart on the longest path.
set root_y [expr {$top_y - 8.0}]
set root [add_trunk_buffer clk_trunk_root $clock_net $trunk_x $root_y]
set longest 0.0
foreach region $regions {
  set count [llength [dict get $sinks $region]]
  dict set tap_x $region [expr {[dict get $sum_x $region] / $count}]
  dict set tap_y $region [expr {[dict get $sum_y $region] / $count}]
  set length [expr {abs($root_y - [dict get $tap_y $region]) + abs($trunk_x - [dict get $tap_x $region])}]
  dict set path_length $region $length
  set longest [expr {max($longest, $length)}]
  puts [format "clock trunk: %s has %d sinks around (%.0f, %.0f) um, path %.0f um" $region $count \
    [dict get $tap_x $region] [dict get $tap_y $region] $length]
}
set stages [expr {int(ceil($longest / 600.0))}]

set clock_tree_nets {}
foreach region $regions {
  set end_x [dict get $tap_x $region]
  set end_y [dict get $tap_y $region]
  set drop [expr {abs($root_y - $end_y)}]
  set length [dict get $path_length $region]
  set net $root
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set along [expr {$length * $stage / $stages}]
    if { $along <= $drop } {
      set x $trunk_x
      set y [expr {$root_y - $along * ($root_y > $end_y ? 1 : -1)}]
    } else {
      set x [expr {$trunk_x + ($along - $drop) * ($end_x > $trunk_x ? 1 : -1)}]
      set y $end_y
    }
    set name [expr {$stage == $stages ? "clk_tap_$region" : "clk_trunk_${region}_$stage"}]
    set net [add_trunk_buffer $name $net $x $y]
  }
  foreach iterm [dict get $sinks $region] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend clock_tree_nets [$net getName]
}
