# Balance the always-on clk_core registers to the partition
#
# me_core's sinks see clk_core at its clock pin plus the partition's own
# tree, whose earliest and latest arrival the views record for each corner.
# The AON tree is much shallower, so buffers go in front of it, at the
# branch that does not lead to the clock gate, until the middle of the AON
# registers' range lies within 60 ps of the middle of the partition's, at
# the slow corner. Matching the middles rather than the means keeps the
# AON tree's late tail inside the partition's range.

source $::env(FLOW_DIR)/gumweed_me/clock_aon.tcl

# The builder can give a leaf sinks far apart along the strip: run 73's tree
# had a leaf over 1.6 mm, whose last pin came to 150.39 ps of slew at
# typical. A leaf whose sinks' box is more than 300 um in half perimeter is
# cut in two by position, and the far half gets a copy of the leaf buffer at
# its centre on the same parent net, so every sink keeps the depth of the
# tree. The halves are cut again until every leaf is within the limit.
proc split_long_leaves { limit_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set split 0
  set upsized 0
  set nets [$block getNets]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]] } {
      continue
    }
    set sinks [lmap term [$net getITerms] { expr {$term == $driver ? [continue] : [list $term {*}[[$term getInst] getLocation]]} }]
    if { [llength $sinks] < 2 } {
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if { $width + $height <= $limit } {
      continue
    }
    set ordered [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set far [lrange $ordered [expr {[llength $ordered] / 2}] end]

    # The copy hangs on the leaf's parent net, which must stay within the
    # fanout limit of 8. Under a full parent the leaf takes a buf_16 instead.
    set leaf [$driver getInst]
    set parent [[$leaf findITerm A] getNet]
    if { [llength [$parent getITerms]] > 8 } {
      $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
      incr upsized
      continue
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] clkbuf_leaf_far_$split]
    set x [expr {round([::tcl::mathop::+ {*}[lmap sink $far { lindex $sink 1 }]] / double([llength $far]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap sink $far { lindex $sink 2 }]] / double([llength $far]))}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    set output [odb::dbNet_create $block clknet_leaf_far_$split]
    $output setSigType CLOCK
    [$copy findITerm X] connect $output
    foreach sink $far {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $output
    }
    lappend nets $net $output
    incr split
  }
  global_connect
  puts "clk_core long leaves under a full parent, given a buf_16: $upsized"
  return $split
}

puts "clk_core leaves split: [split_long_leaves 300]"
estimate_parasitics -placement
puts "clk_core balance buffers: [balance_aon placement clk_aon_delay]"
