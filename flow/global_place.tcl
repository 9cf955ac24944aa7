# Global placement

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
set design $::env(DESIGN)
set build $::env(BUILD_DIR)

load_stage $build/2_spares.odb
read_flow_constraints

# Capture registers at the SRAM pins: a macro's read data has about 1.2 ns
# left for the wire at the slow corner, and the placer otherwise pulls the
# register toward its fanout. Each register that a macro output drives alone
# is fixed on the first row outside the keep-out, under its pin.
proc span_free { used y x width site } {
  for { set step 0 } { $step < $width } { incr step $site } {
    if { [dict exists $used $y,[expr {$x + $step}]] } {
      return 0
    }
  }
  return 1
}

proc place_capture_registers { keepout } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pad [expr {round($keepout * $dbu)}]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] $row
  }
  set used [dict create]
  set placed 0
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set edge [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if { [$mterm getIoType] != "OUTPUT" || $net == "NULL" || [llength [$net getITerms]] != 2 } {
        continue
      }
      set load [lindex [lsearch -all -inline -not -exact [$net getITerms] $iterm] 0]
      set flop [$load getInst]
      if { [[$load getMTerm] getName] != "D" || ![string match sg13g2_*df* [[$flop getMaster] getName]] } {
        continue
      }
      set pin [$iterm getBBox]
      set height [[$flop getMaster] getHeight]
      set width [[$flop getMaster] getWidth]
      if { [$pin yMin] - [$edge yMin] < [$edge yMax] - [$pin yMax] } {
        set y [expr {[$edge yMin] - $pad - $height}]
        set candidates [lsort -integer -decreasing [dict keys $rows]]
        set y [lindex [lmap row_y $candidates { expr {$row_y <= $y ? $row_y : [continue]} }] 0]
      } else {
        set y [expr {[$edge yMax] + $pad}]
        set candidates [lsort -integer -increasing [dict keys $rows]]
        set y [lindex [lmap row_y $candidates { expr {$row_y >= $y ? $row_y : [continue]} }] 0]
      }
      if { $y == "" } {
        continue
      }
      set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
      foreach row [dict get $rows $y] {
        set box [$row getBBox]
        if { $x + $width > [$box xMin] && $x < [$box xMax] } {
          break
        }
      }
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      while { ![span_free $used $y $x $width $site] } {
        set x [expr {$x + $site}]
      }
      if { $x < [$box xMin] || $x + $width > [$box xMax] } {
        continue
      }
      for { set step 0 } { $step < $width } { incr step $site } {
        dict set used $y,[expr {$x + $step}] 1
      }
      $flop setOrient [$row getOrient]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      incr placed
    }
  }
  puts "capture registers fixed at macro pins: $placed"
}
place_capture_registers 4.0

# Window path in channel A. Left alone, the placer starts every cell at the
# core's centre, inside row R2, and density pushes the SAD array and the
# compare-select north into the larger channel B (run 48). A region over
# channel A, from the west edge of the second macro column to the east edge
# of the fourth, holds the window path's registers and gates during global
# placement. It is removed once they are placed, so that later buffers and
# legalization are not fenced.
if { $design eq "me_core" } {
  source $::env(FLOW_DIR)/window_path.tcl
  set block [ord::get_db_block]
  set edges [macro_row_edges]
  set r2_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [centre_y $inst] > [dict get $edges R2_bottom]
          && [centre_y $inst] < [dict get $edges R2_top] ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] : [continue]}
  }]]
  set west [lindex $r2_boxes 1 0]
  set east [lindex $r2_boxes 3 1]
  set halo [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
  set region [odb::dbRegion_create $block window_path]
  odb::dbBox_create $region $west [expr {[dict get $edges R1_top] + $halo}] $east [expr {[dict get $edges R2_bottom] - $halo}]
  set group [odb::dbGroup_create $region window_path]
  set members [dict keys [window_path_members 0]]

  # The read and write logic in front of the reference banks that face the
  # region, and the tie cells of the window path's registers, go with it.
  # Left out, the region pushes them to its edge, up to 2 mm from their loads.
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [string match *1024x32* [[$inst getMaster] getName]] && [string match *ref* [$inst getName]]
         && [$box xMin] >= $west && [$box xMax] <= $east } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set members [concat $members [dict keys [fanin_gates $nets]]]
  set member_set [dict create]
  foreach name $members {
    dict set member_set $name 1
  }
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_tie* [[$inst getMaster] getName]] } {
      continue
    }
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          incr loads
          if { ![dict exists $member_set [[$load getInst] getName]] } {
            incr outside
          }
        }
      }
    }
    if { $loads > 0 && $outside == 0 } {
      dict set member_set [$inst getName] 1
    }
  }

  set count 0
  foreach name [dict keys $member_set] {
    set inst [$block findInst $name]
    if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
      continue
    }
    $group addInst $inst
    incr count
  }
  puts "window path region [expr {double($west) / [$block getDbUnitsPerMicron]}] to [expr {double($east) / [$block getDbUnitsPerMicron]}] um: $count cells"
}

# Wirelength driven; timing-driven mode stays off with scan in the netlist.
# Routability-driven mode spreads the cells under congested gcells: the window
# path's nets up the throat left global route 4 gcells over capacity once the
# aligner took its top line from the issue before.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -routability_driven
if { $design eq "me_core" } {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Scan chains by location: eight in me_core, and at the top one on the AON
# clk_core registers and one on the hclk registers
set scan_domains [dict create \
  me_core {clk {0 1 2 3 4 5 6 7}} \
  gumweed_me {clk_core {8} hclk {9}}]
stitch_scan_chains [dict get $scan_domains $design] [report_file scan_chains.txt]

write_db $build/3_1_gpl.odb
