# Floorplan and scan targets of the placed me_core (openroad -exit scripts/check_floorplan.tcl [database])

set database build/me_core/3_1_gpl.odb
if { [llength $argv] > 0 } {
  set database [lindex $argv 0]
}
if { [info exists ::env(DATABASE)] } {
  set database $::env(DATABASE)
}

# Targets
set target_utilization 53.0
set utilization_band 3.0
set keepout 4.0
set chain_count 8
set top_signal_layer Metal5
set grid_layers {Metal5 TopMetal1}
set window_area_share 95.0
set window_crossings 10

set failures 0
proc result { name passed text } {
  global failures
  if { $passed } {
    puts "PASS  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr failures
  }
}

# A script error fails the check, as openroad -exit would still return 0
if { [catch {

if { ![file exists $database] } {
  puts "FAIL  database: $database does not exist"
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
source flow/outline.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
result outline [expr {abs($width - $me_core_width) < 0.01 && abs($height - $me_core_height) < 0.01}] \
  [format "die %.2f x %.2f um, the flow's outline %.2f x %.2f um" $width $height $me_core_width $me_core_height]

# Cells and macros
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master isCore] } {
    lappend cells $inst
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"
result macro_count [expr {[llength $macros] == 16}] "[llength $macros] macros, 16 expected"

# Utilization, cells and macros over the core
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if { [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% within %.0f points" \
    $utilization $cell_area $macro_area $core_area $target_utilization $utilization_band]

# Keep-outs: no row and no cell within the halo of a macro
proc grown { inst margin } {
  global dbu
  set box [$inst getBBox]
  set pad [expr {round($margin * $dbu)}]
  return [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
}
proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set halos [lmap inst $macros { grown $inst [expr {$keepout - 0.001}] }]

# Cells are judged once legalized. Before that, after global placement, the
# keep-outs rest on the rows, which are checked below.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
proc on_row { inst } {
  global row_spans
  lassign [$inst getLocation] x y
  if { ![dict exists $row_spans $y] } {
    return 0
  }
  foreach span [dict get $row_spans $y] {
    lassign $span x0 x1 step
    if { $x >= $x0 && $x < $x1 && ($x - $x0) % $step == 0 } {
      return 1
    }
  }
  return 0
}
set off_row 0
foreach inst $cells {
  if { ![on_row $inst] } {
    incr off_row
  }
}
set intruders {}
foreach inst $cells {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach halo $halos macro $macros {
    if { [overlaps $cell_box $halo] } {
      lappend intruders "[$inst getName] at [$macro getName]"
      break
    }
  }
}
if { $off_row == 0 } {
  result keepout_cells [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $keepout um of a macro [lrange $intruders 0 2]"
} else {
  puts "NOTE  keepout_cells: $off_row cells are not yet on rows, so the keep-outs rest on the rows ([llength $intruders] cells lie within $keepout um of a macro for now)"
}
set crowded {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach halo $halos macro $macros {
    if { [overlaps $row_box $halo] } {
      lappend crowded "[$row getName] at [$macro getName]"
      break
    }
  }
}
result keepout_rows [expr {[llength $crowded] == 0}] "[llength $crowded] rows within $keepout um of a macro [lrange $crowded 0 2]"
set clashes 0
foreach one $macros {
  set box [$one getBBox]
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    incr clashes
  }
  foreach other $macros {
    if { $one != $other && [overlaps [grown $one 0] [grown $other 0]] } {
      incr clashes
    }
  }
}
result macro_overlap [expr {$clashes == 0}] "$clashes macros overlap or leave the die"

# Macro rows and orientation
# An SRAM faces the edge that carries its signal pins. The masters have them
# all on one edge, which MX and R180 turn over.
proc facing { inst } {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
  }
  set pins_on_top [expr {$sum / $count > [$master getHeight] / 2.0}]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  return [expr {$pins_on_top != $flipped ? "north" : "south"}]
}
proc bank { inst } {
  set indices [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]]
  return [lindex $indices end]
}
set rows {R1 {} R2 {} R3 {} above {}}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [string match *1024x32* $master] && [string match *ref* $name] } {
    dict lappend rows [expr {[bank $inst] < 5 ? "R1" : "R2"}] $inst
  } elseif { [string match *1024x32* $master] && [string match *cur* $name] } {
    dict lappend rows R3 $inst
  } elseif { [string match *512x32* $master] } {
    dict lappend rows R3 $inst
  } elseif { [string match *256x32* $master] } {
    dict lappend rows above $inst
  } else {
    dict lappend rows unknown $inst
  }
}
set expected {R1 {5 north} R2 {5 south} R3 {5 north} above {1 south}}
set row_bottom {}
dict for {row want} $expected {
  lassign $want count direction
  set members [dict get $rows $row]
  set wrong [lmap inst $members { expr {[facing $inst] eq $direction ? [continue] : [$inst getName]} }]
  set bottoms [lsort -unique [lmap inst $members { [$inst getBBox] yMin }]]
  result orientation/$row [expr {[llength $members] == $count && [llength $wrong] == 0 && [llength $bottoms] == 1}] \
    "[llength $members] macros of $count facing $direction, on [llength $bottoms] row(s), wrong: [join $wrong {, }]"
  dict set row_bottom $row [lindex $bottoms 0]
}
result unknown_macros [expr {![dict exists $rows unknown]}] "macros outside the four rows: [expr {[dict exists $rows unknown] ? [llength [dict get $rows unknown]] : 0}]"
set order [lmap row {R1 R2 R3 above} { dict get $row_bottom $row }]
set r1_south [expr {[dict get $row_bottom R1] == [$die yMin]}]
set above_north [[[lindex [dict get $rows above] 0] getBBox] yMax]
result row_order [expr {$order eq [lsort -integer $order] && $r1_south && $above_north > [$die yMax] - round(4.0 * $dbu)}] \
  "R1, R2, R3 and the row-above SRAM from south to north, R1 on the south edge and the row-above SRAM at the north edge"

# Central throat: the widest gap of R2 and R3, between their second and third macros
proc gaps { members } {
  set sorted [lsort -integer -index 0 [lmap inst $members { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
  set found {}
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    lappend found [list [lindex $sorted [expr {$i - 1}] 1] [lindex $sorted $i 0]]
  }
  return $found
}
set r2_gaps [gaps [dict get $rows R2]]
set r3_gaps [gaps [dict get $rows R3]]
set throat [lindex $r2_gaps 1]
set widest 1
foreach gap [concat $r2_gaps $r3_gaps] {
  if { [lindex $gap 1] - [lindex $gap 0] > [lindex $throat 1] - [lindex $throat 0] } {
    set widest 0
  }
}
result throat [expr {$widest && [lindex $r3_gaps 1] eq $throat}] \
  [format "the gap from %.2f to %.2f um is the widest of R2 and R3 and lines up in both" [um [lindex $throat 0]] [um [lindex $throat 1]]]

# Pins: signals on the north edge, the clock above the throat, supplies at the taps
set off_north {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set kind [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { $kind in {POWER GROUND} } {
        lappend supply_pins [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif { [$box yMax] != [$die yMax] } {
        lappend off_north [$bterm getName]
      }
    }
  }
}
result pins_north [expr {[llength $off_north] == 0}] "[llength $off_north] signal pins off the north edge [lrange $off_north 0 4]"
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
result clock_pin [expr {$clock_x > [lindex $throat 0] && $clock_x < [lindex $throat 1]}] \
  [format "clk at x %.2f um, throat %.2f to %.2f um" [um $clock_x] [um [lindex $throat 0]] [um [lindex $throat 1]]]

set me_x0 [lindex $me_core_origin 0]
set misplaced {}
set found_taps 0
foreach net {VDD_ME VSS} {
  foreach centre $tap_centres {
    set x [expr {[tap_x $net $centre] - $me_x0}]
    foreach edge {north south} {
      set hit 0
      foreach pin $supply_pins {
        lassign $pin name layer x0 y0 x1 y1
        set on_edge [expr {$edge eq "north" ? $y1 == [$die yMax] : $y0 == [$die yMin]}]
        if { $name eq $net && $layer eq "TopMetal1" && $on_edge && [um $x0] < $x && [um $x1] > $x } {
          set hit 1
        }
      }
      if { $hit } {
        incr found_taps
      } else {
        lappend misplaced [format "%s %s %.2f" $net $edge $x]
      }
    }
  }
}
set stray [lmap pin $supply_pins { expr {[lindex $pin 1] eq "TopMetal1" ? [continue] : [lindex $pin 0]} }]
result supply_pins [expr {[llength $misplaced] == 0 && [llength $stray] == 0 && [llength $supply_pins] == 12}] \
  "$found_taps of 12 taps have a TopMetal1 pin, [llength $supply_pins] supply pin shapes, missing: [join $misplaced {, }]"

# Routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set limits [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] [$block getMinLayerForClock] [$block getMaxLayerForClock]]
result routing_layers [expr {[lindex $limits 1] <= $top_level && [lindex $limits 3] <= $top_level && [lindex $limits 1] > 0
                              && [lindex $limits 0] == 2 && [lindex $limits 2] == 2}] \
  "signal and clock routing levels $limits, from Metal2 so that Metal1 stays a base layer, $top_signal_layer is $top_level"
set high_pins {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while { [$decoder next] != $odb::dbWireDecoder_END_DECODE } {
    if { [[$decoder getLayer] getRoutingLevel] > $top_level } {
      incr high_wires
    }
  }
}
result signal_layers [expr {[llength $high_pins] == 0 && $high_wires == 0}] \
  "[llength $high_pins] signal pins and $high_wires signal wires above $top_signal_layer"
set grid_found {}
set grid_stray {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getWireShapeType] eq "DRCFILL" } {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if { $layer in $grid_layers } {
        dict set grid_found [$net getName] $layer 1
      } elseif { !($layer eq "Metal1" && [$wire getWireShapeType] eq "FOLLOWPIN") } {
        lappend grid_stray "[$net getName] $layer"
      }
    }
  }
}
set complete 1
foreach net {VDD_ME VSS} {
  foreach layer $grid_layers {
    if { ![dict exists $grid_found $net $layer] } {
      set complete 0
    }
  }
}
result grid_layers [expr {$complete && [llength $grid_stray] == 0}] \
  "VDD_ME and VSS straps on [join $grid_layers { and }] ([dict keys $grid_found]), other straps: [lsort -unique $grid_stray]"

# Window path in channel A
# Gates and repair buffers are given to the units by the registers that
# their output cones feed (flow/window_path.tcl). A crossing is a net driven
# by a window-path gate whose load lies on the other side of the line
# between rows R2 and R3. Repeaters of a register's output carry a
# registered signal and are not counted.
source flow/window_path.tcl
set edges [macro_row_edges]
set unit_of [window_path_members]
set outside_a {}
set area_a 0.0
set area_all 0.0
set registers 0
set exempt 0
set crossings {}
dict for {name unit} $unit_of {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set area_all [expr {$area_all + $area}]
  set inside [in_channel_a $inst $edges]
  if { $inside } {
    set area_a [expr {$area_a + $area}]
  }
  if { [is_register $inst] } {
    if { [is_exempt $name] } {
      incr exempt
    } else {
      incr registers
      if { !$inside } {
        lappend outside_a $name
      }
    }
    continue
  }
  if { [repeats_register $inst] } {
    continue
  }
  set south [expr {[centre_y $inst] < [dict get $edges midline]}]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] && ([centre_y [$load getInst]] < [dict get $edges midline]) != $south } {
        lappend crossings [[$iterm getNet] getName]
        break
      }
    }
  }
}
result window_registers [expr {$registers > 0 && [llength $outside_a] == 0}] \
  "[llength $outside_a] of $registers registers of [join $window_units {, }] outside channel A, $exempt of the block copy exempt [lrange $outside_a 0 2]"
set share [expr {$area_all > 0 ? 100.0 * $area_a / $area_all : 0.0}]
result window_area [expr {$share >= $window_area_share}] \
  [format "%.1f%% of the window path's %.0f um2 of cells in channel A, at least %.0f%%" $share $area_all $window_area_share]
result window_crossings [expr {[llength $crossings] <= $window_crossings}] \
  "[llength $crossings] window-path gate nets with a load across rows R2 and R3, at most $window_crossings [lrange $crossings 0 2]"

# Scan chains
# Each chain runs from scan_in[k] to scan_out[k] through the scan-data pins,
# passing buffers and inverters. Its flip-flops share one clock root and
# polarity, and it must not end on a synchronizer's first stage.
proc single_input { inst } {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}
proc loads_of { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}
# The next scan-data pin or scan output reached from a net, through buffers
proc next_stop { net } {
  set stops {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend stops [list port [$bterm getName]]
    }
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      lappend stops [list flop $inst]
    } elseif { [single_input $inst] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          set stops [concat $stops [next_stop [$out getNet]]]
        }
      }
    }
  }
  return $stops
}
proc clock_root { inst } {
  set iterm [$inst findITerm CLK]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "[$bterm getName] inverted" : [$bterm getName]}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return "undriven"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [regexp {^sg13g2_inv} $master] } {
      set inverted [expr {!$inverted}]
    }
    if { [regexp {gcp} $master] } {
      set iterm [$cell findITerm CLK]
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set iterm [$cell findITerm A]
    } else {
      return "[$cell getName]/[[$driver getMTerm] getName]"
    }
  }
  return "too deep"
}

# Spare flip-flops (spare_*) stay off the chains until an ECO uses them
set scan_flops {}
foreach inst $cells {
  if { [$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]] } {
    lappend scan_flops $inst
  }
}
set on_chain {}
set chains_found 0
set chain_faults {}
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set input [$block findBTerm "scan_in\[$k\]"]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    lappend chain_faults "no scan_in\[$k\]"
    continue
  }
  set stops [next_stop [$input getNet]]
  set length 0
  set roots {}
  set last ""
  while { [llength $stops] == 1 && [lindex $stops 0 0] eq "flop" } {
    set flop [lindex $stops 0 1]
    if { [dict exists $on_chain [$flop getName]] } {
      lappend chain_faults "chain $k meets [$flop getName] twice"
      set stops {}
      break
    }
    dict set on_chain [$flop getName] $k
    dict set roots [clock_root $flop] 1
    incr length
    set last $flop
    set stops [next_stop [[$flop findITerm Q] getNet]]
  }
  lappend lengths $length
  if { $stops ne [list [list port "scan_out\[$k\]"]] } {
    set ends [lmap stop $stops { expr {[lindex $stop 0] eq "port" ? [lindex $stop 1] : [[lindex $stop 1] getName]} }]
    lappend chain_faults "chain $k ends after $length flip-flops at [expr {[llength $ends] ? [join $ends {, }] : {nothing}}]"
    continue
  }
  if { $length == 0 } {
    lappend chain_faults "chain $k holds no flip-flop"
    continue
  }
  if { [dict size $roots] != 1 } {
    lappend chain_faults "chain $k mixes clocks: [dict keys $roots]"
    continue
  }
  if { [string match *u_stage1 [$last getName]] } {
    lappend chain_faults "chain $k ends on the synchronizer stage [$last getName]"
    continue
  }
  incr chains_found
}
set left_out [expr {[llength $scan_flops] - [dict size $on_chain]}]
result scan_chains [expr {$chains_found == $chain_count && $left_out == 0 && [llength $chain_faults] == 0}] \
  "$chains_found of $chain_count chains from scan_in to scan_out, lengths $lengths, $left_out of [llength $scan_flops] scan flip-flops on no chain [lrange $chain_faults 0 3]"

} message] } {
  puts "FAIL  script: $message"
  incr failures
}

if { $failures > 0 } {
  puts "FLOORPLAN CHECK FAIL: $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
