# Spare cells for a later metal-only ECO, placed and fixed before global
# placement

source $::env(FLOW_DIR)/platform.tcl
set design $::env(DESIGN)
set build $::env(BUILD_DIR)

load_stage $build/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Release 1.2's change, the end-of-pass interrupt: its 101 cone gates by
# kind, its 9 flip-flops as scan flip-flops, its 5 buffers as buf_4 (three
# were clock leaves), and a diode for each of the 70 gate inputs that it fed
# from outside the change. Each region of a level holds at least this much.
set change {
  sg13g2_nand2_1 26  sg13g2_nor2_1 21  sg13g2_inv_1 21  sg13g2_a21oi_1 8  sg13g2_o21ai_1 7
  sg13g2_nor2b_1 5  sg13g2_nand3_1 3  sg13g2_nand3b_1 3  sg13g2_nand2b_1 2  sg13g2_nor2_2 2
  sg13g2_nor3_1 1  sg13g2_nor3_2 1  sg13g2_inv_2 1
  sg13g2_sdfrbpq_1 9  sg13g2_buf_4 5  sg13g2_antennanp 70
}

# Level settings: the supply and the regions, as {name x0 y0 x1 y1} in dbu.
# A region may be given as several rectangles under one name.
source $::env(FLOW_DIR)/$design/spares.tcl

# Free row spans by row bottom, in dbu. Blockages, hard or soft, are left
# free for what they keep room for. So is the first row outside a macro's
# keep-out: in me_core the capture registers go there at the SRAM pins, and
# at the top the clamps at the partition's pins.
set keepout [expr {round(4.0 * $dbu)}]
set keepout_row [expr {$keepout + round(3.78 * $dbu)}]
set taken {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout_row}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout_row}]]
  }
}

proc subtract { spans from to } {
  set left {}
  foreach span $spans {
    lassign $span x0 x1
    if { $to <= $x0 || $from >= $x1 } {
      lappend left $span
      continue
    }
    if { $from > $x0 } {
      lappend left [list $x0 $from]
    }
    if { $to < $x1 } {
      lappend left [list $to $x1]
    }
  }
  return $left
}

set free [dict create]
set row_orient [dict create]
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach area $taken {
    lassign $area x0 y0 x1 y1
    if { [$box yMin] < $y1 && [$box yMax] > $y0 } {
      set spans [subtract $spans $x0 $x1]
    }
  }
  dict lappend free [$box yMin] {*}$spans
  dict set row_orient [$box yMin] [$row getOrient]
  set site_width [[$row getSite] getWidth]
  set row_height [$box dy]
}

# A group's cells: the gate, flip-flop and buffer kinds, each input on a
# tie cell of its own group with at most eight loads (the kit's fanout
# limit), and the diodes left open
proc group_cells { mix } {
  global db
  set cells {}
  set loads 8
  foreach {master count} $mix {
    if { $master eq "sg13g2_antennanp" } {
      continue
    }
    set inputs 0
    foreach mterm [[$db findMaster $master] getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" } {
        incr inputs
      }
    }
    for { set i 0 } { $i < $count } { incr i } {
      if { $loads + $inputs > 8 } {
        lappend cells sg13g2_tielo
        set loads 0
      }
      lappend cells $master
      incr loads $inputs
    }
  }
  for { set i 0 } { $i < [dict get $mix sg13g2_antennanp] } { incr i } {
    lappend cells sg13g2_antennanp
  }
  return $cells
}

# Rows of a group at a target centre: the nearest rows and x positions where
# the group's rows fit on free spans, searched outwards
proc fits { y x width } {
  global free
  if { ![dict exists $free $y] } {
    return 0
  }
  foreach span [dict get $free $y] {
    lassign $span x0 x1
    if { $x >= $x0 && $x + $width <= $x1 } {
      return 1
    }
  }
  return 0
}

proc find_place { cx cy widths } {
  global free site_width row_height dbu
  set count [llength $widths]
  set widest [tcl::mathfunc::max {*}$widths]
  set row_ys [lsort -integer [dict keys $free]]
  set candidates [lsort -real -index 0 [lmap y $row_ys {
    list [expr {abs($y + $count * $row_height / 2.0 - $cy)}] $y }]]
  set step [expr {round(10.0 * $dbu)}]
  for { set shift 0 } { $shift <= 40 } { incr shift } {
    foreach candidate [lrange $candidates 0 20] {
      set y [lindex $candidate 1]
      foreach sign {1 -1} {
        set x [expr {$cx - $widest / 2 + $sign * $shift * $step}]
        set x [expr {($x / $site_width) * $site_width}]
        set ok 1
        for { set i 0 } { $i < $count } { incr i } {
          if { ![fits [expr {$y + $i * $row_height}] $x [lindex $widths $i]] } {
            set ok 0
            break
          }
        }
        if { $ok } {
          return [list $x $y]
        }
      }
    }
  }
  return {}
}

# Grid of each region: the rows of groups and the columns that keep every
# point of the region within the distance of a group's centre, allowing 10 um
# for the group's snap to rows and sites
set distance 300.0
set grids {}
foreach region $spare_regions {
  lassign $region name x0 y0 x1 y1
  set width [expr {($x1 - $x0) / double($dbu)}]
  set height [expr {($y1 - $y0) / double($dbu)}]
  set best {}
  for { set rows 1 } { $rows <= 8 } { incr rows } {
    set pitch [expr {2 * ($distance - 10.0 - $height / (2.0 * $rows))}]
    if { $pitch <= 0 } {
      continue
    }
    set columns [expr {int(ceil($width / $pitch))}]
    if { $best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1] } {
      set best [list $rows $columns]
    }
  }
  lappend grids [list $name $x0 $y0 $x1 $y1 {*}$best]
  puts [format "spare region %s: %.2f x %.2f um, %d rows of %d groups" $name $width $height {*}$best]
}

# The group's mix: each region must hold the whole change, so the region
# with the fewest groups sets the count of each kind
set region_groups [dict create]
foreach grid $grids {
  dict incr region_groups [lindex $grid 0] [expr {[lindex $grid 5] * [lindex $grid 6]}]
}
set fewest [tcl::mathfunc::min {*}[dict values $region_groups]]
set mix [dict map {master count} $change { expr {int(ceil(double($count) / $fewest))} }]
puts "spare group mix: $mix"
set cells [group_cells $mix]

# Widths of the group's rows, at most about 40 um each
set total_width 0
foreach master $cells {
  incr total_width [[$db findMaster $master] getWidth]
}
set group_rows [expr {int(ceil($total_width / (40.0 * $dbu)))}]
set row_share [expr {$total_width / $group_rows}]
set rows_of_cells {}
set current {}
set current_width 0
foreach master $cells {
  set width [[$db findMaster $master] getWidth]
  if { $current_width >= $row_share && [llength $rows_of_cells] < $group_rows - 1 } {
    lappend rows_of_cells [list $current $current_width]
    set current {}
    set current_width 0
  }
  lappend current $master
  incr current_width $width
}
lappend rows_of_cells [list $current $current_width]
set widths [lmap row $rows_of_cells { lindex $row 1 }]

# Groups
set plan [open $build/2_spares.csv w]
puts $plan "name,cell,group,x_um,y_um,orient"
set supply [$block findNet $spare_supply]
set ground [$block findNet VSS]
if { $supply eq "NULL" || $ground eq "NULL" } {
  error "no supply net $spare_supply or VSS"
}
set placed 0
set area 0
set numbers [dict create]
foreach grid $grids {
  lassign $grid name x0 y0 x1 y1 rows columns
  for { set j 0 } { $j < $rows } { incr j } {
    for { set i 0 } { $i < $columns } { incr i } {
      dict incr numbers $name
      set group [format "%s%02d" $name [expr {[dict get $numbers $name] - 1}]]
      set cx [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / double($columns))}]
      set cy [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / double($rows))}]
      set place [find_place $cx $cy $widths]
      if { $place eq "" } {
        error "no room for spare group $group near [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] um"
      }
      lassign $place gx gy

      set tie_net ""
      set index 0
      set y $gy
      foreach row $rows_of_cells {
        set x $gx
        dict set free $y [subtract [dict get $free $y] $x [expr {$x + [lindex $row 1]}]]
        foreach master [lindex $row 0] {
          set cell_name [string map {sg13g2_ {}} $master]
          set inst_name "spare_${group}_${cell_name}_$index"
          set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
          $inst setOrient [dict get $row_orient $y]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            switch -- [$mterm getSigType] {
              POWER { $iterm connect $supply }
              GROUND { $iterm connect $ground }
            }
          }
          if { $master eq "sg13g2_tielo" } {
            set tie_net [odb::dbNet_create $block "spare_${group}_low_$index"]
            [$inst findITerm L_LO] connect $tie_net
          } elseif { $master ne "sg13g2_antennanp" } {
            foreach iterm [$inst getITerms] {
              set mterm [$iterm getMTerm]
              if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" } {
                $iterm connect $tie_net
              }
            }
          }

          # Held from repair, but for the flip-flops: a held flip-flop stops
          # the tree builder (ODB-0370)
          if { ![string match sg13g2_sdf* $master] } {
            $inst setDoNotTouch 1
          }
          puts $plan [format "%s,%s,%s,%.3f,%.3f,%s" $inst_name $master $group \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
          set master_db [$db findMaster $master]
          set area [expr {$area + [$master_db getWidth] * [$master_db getHeight] / double($dbu * $dbu)}]
          incr x [$master_db getWidth]
          incr index
          incr placed
        }
        incr y $row_height
      }
    }
  }
}
close $plan
puts [format "spare cells: %d in %d groups, %.0f um2" $placed [::tcl::mathop::+ {*}[dict values $region_groups]] $area]

write_db $build/2_spares.odb
