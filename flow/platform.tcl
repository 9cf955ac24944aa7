# IHP SG13G2 views and layer settings shared by every OpenROAD stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Corners: the SRAMs are characterized at -55 C for the fast corner
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_views { {timing_corners {slow fast}} } {
  global platform_dir sram_dir sram_masters corners
  set_thread_count 8

  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  foreach lef [env_list EXTRA_LEFS] {
    read_lef $lef
  }

  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    lassign [dict get $corners $corner] cell_lib sram_corner
    read_liberty -corner $corner $platform_dir/lib/$cell_lib.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner.lib
    }
    foreach lib [env_list EXTRA_LIBS_[string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc env_list { name } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return {}
}

# Mirroring in a fixed order
#
# optimize_mirroring of this OpenROAD sorts the nets by HPWL alone, starting
# from a hash map keyed by the nets' addresses, so nets of equal HPWL come
# in an order that changes from run to run, and its greedy pass then keeps
# a few different flips (the stacked clock trunk buffers, run 48 against a
# rebuild). This is the same pass with those ties taken in net id order.
proc mirror_cells { } {
  set block [ord::get_db_block]
  set boxes {}
  set order {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100 } {
      continue
    }
    set rect [$net getTermBBox]
    dict set boxes $net [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    lappend order [list $net [expr {[$rect dx] + [$rect dy]}]]
  }

  # Candidates: cells with a pin on the edge of a net's box, longest nets first
  set candidates {}
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set net [lindex $entry 0]
    lassign [dict get $boxes $net] x0 y0 x1 y1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$inst isCore] || [$inst isFixed] || [dict exists $candidates $inst] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { $found && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1) } {
        dict set candidates $inst 1
      }
    }
  }

  # A flip is kept unless it lengthens the cell's nets
  set flipped {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}
  set mirrored 0
  foreach inst [dict keys $candidates] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [dict exists $boxes $net] } {
        lappend nets $net
      }
    }
    set before 0
    foreach net $nets {
      lassign [dict get $boxes $net] x0 y0 x1 y1
      incr before [expr {$x1 - $x0 + $y1 - $y0}]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flipped $orient]
    set after 0
    set new_boxes {}
    foreach net $nets {
      set rect [$net getTermBBox]
      dict set new_boxes $net [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      incr after [expr {[$rect dx] + [$rect dy]}]
    }
    if { $after > $before } {
      $inst setLocationOrient $orient
      continue
    }
    dict for {net box} $new_boxes {
      dict set boxes $net $box
    }
    incr mirrored
  }
  puts "mirrored cells: $mirrored"
}

proc make_cell_tracks { } {
  # Cell-grid tracks: the kit's tracks miss the 0.48 um site grid and the
  # 0.42 um row pitch, which slows the router badly.
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc set_layer_settings { } {
  global platform_dir
  source $platform_dir/setRC.tcl

  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

  # Crowding Metal2 makes detailed routing slow, so the pin layer gets most
  # headroom. It is still the vertical layer with tracks to spare in the gaps
  # between me_core's macro columns: at 0.65 a build of release 2.0 (run 80)
  # left 20 nets of the gap beside the interpolator on Metal5 over the
  # macros, 1,303 gcells over capacity, and at 0.5 the same placement routed
  # with none after 5 extra iterations.
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Repair buffers of drive 1 on heavy nets, sized up after each repair_design
#
# repair_design builds its fanout trees of buf_1 wherever the kit's limits
# allow, and a buf_1 on 0.1 pF makes 0.5 to 0.7 ns of slew at the slow
# corner. There its delay follows the wire's capacitance steeply, and the
# estimates before detailed routing are not close enough for it: on release
# 2.1's trial build (run 92) the extracted slow-corner wire capacitance of a
# net was 0.73 to 1.47 times the placement estimate (10th to 90th
# percentile, 47,831 nets), and a chain of ten such buffers inside the
# aligner (issue_q to the row words) went from -0.006 ns of setup on the
# estimate to -0.557 ns on the extracted wires. Barring buf_1 from every
# repair met that path but cost 40,653 um2 of cells (trial t7, run 95),
# since repair then built every tree of larger buffers. Here only the
# repair's own buf_1s on heavy nets are sized up, at the stage's own
# estimate: from 40 fF to buf_2 and from 80 fF to buf_4. About 2,700 of
# the trial build's 4,050 buf_1s are over 40 fF, and the change cost
# 6,665 um2 after global route (trial t8, run 96). Only repair buffers are sized, by the names that repair gives
# them; hold buffers and the cells marked dont_touch (the spare cells among
# them) keep their size.
proc size_up_weak_buffers { } {
  set scene_keys(-scene) slow
  set scene [sta::parse_scene scene_keys]
  set masters [dict create]
  foreach name {sg13g2_buf_2 sg13g2_buf_4} {
    dict set masters $name [lindex [get_lib_cells */$name] 0]
  }
  set sized [dict create sg13g2_buf_2 0 sg13g2_buf_4 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "sg13g2_buf_1" || [$inst isDoNotTouch]
         || ![regexp {^(fanout|wire|max_length|load_slew|input|output|split|rebuffer)\d} [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set load [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e15}]
    if { $load >= 80.0 } {
      set target sg13g2_buf_4
    } elseif { $load >= 40.0 } {
      set target sg13g2_buf_2
    } else {
      continue
    }
    replace_cell [get_cells [$inst getName]] [dict get $masters $target]
    dict incr sized $target
  }
  puts "weak buffers sized up: [dict get $sized sg13g2_buf_2] to buf_2, [dict get $sized sg13g2_buf_4] to buf_4"
}

proc load_stage { odb } {
  read_views
  read_db $odb
  set_layer_settings
}

proc write_stage { odb } {
  write_db $odb
}

proc report_file { name } {
  return $::env(BUILD_DIR)/reports/$name
}

# A kit cell that the RTL instantiates itself, behind a wrapper: the
# instance keeps its RTL name (u_...), where synthesis names its own cells
# after nets or numbers
proc is_rtl_kit_cell { inst } {
  set leaf [lindex [split [$inst getName] .] end]
  return [expr {[string match sg13g2_* [[$inst getMaster] getName]] && [regexp {^u_\w+$} $leaf]}]
}

# The flow reads the func constraints with the scan enable and test mode left
# free, so that repair buffers the scan enable and sees the shift paths,
# which case analysis would otherwise hide from it
proc read_flow_constraints { } {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  foreach port {scan_en test_mode} {
    if { [llength [get_ports -quiet $port]] > 0 } {
      unset_case_analysis [get_ports $port]
    }
  }
}

# Reports are functional: scan and test mode off again. The SDC is not read
# a second time once the tree is built, since OpenSTA cannot replace an input
# delay that has a reference pin.
proc restore_case_analysis { } {
  foreach port {scan_en test_mode} {
    if { [llength [get_ports -quiet $port]] > 0 } {
      set_case_analysis 0 [get_ports $port]
    }
  }
}

# pdngen lays the rails' via stacks to TopMetal1 without seeing the Metal5
# straps of the other grid, so a stack under one net's TopMetal1 strap that
# passes through the other net's Metal5 strap shorts the two. The Metal5
# straps are therefore centred on rails of their own net. This stops the
# flow if any stack still crosses a strap of another net.
proc check_rail_vias { nets } {
  set block [ord::get_db_block]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set straps {}
  foreach name $nets {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] == $metal5 } {
          dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set crossings 0
  foreach name $nets {
    set others {}
    dict for {other boxes} $straps {
      if { $other != $name } {
        lappend others {*}$boxes
      }
    }
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          continue
        }
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        if { $metal5 ni [list [$via getBottomLayer] [$via getTopLayer]] } {
          continue
        }
        foreach strap $others {
          lassign $strap x0 y0 x1 y1
          if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
            incr crossings
            break
          }
        }
      }
    }
  }
  if { $crossings > 0 } {
    error "$crossings rail vias cross a Metal5 strap of another net"
  }
  puts "rail vias crossing another net's Metal5 strap: 0"
}
