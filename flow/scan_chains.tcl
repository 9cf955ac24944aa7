# Scan chains stitched by location, by clock domain

# The clock port that drives a register's clock pin, through buffers,
# inverters and clock gates
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# First stages of the synchronizers: the kit flip-flop whose D is the
# wrapper's input d
proc synchronizer_first_stages { } {
  set names {}
  foreach file [glob -nocomplain rtl/lib/aon_sync*.sv] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match name ports} [regexp -all -inline {sg13g2_\w+\s+(\w+)\s*\(([^;]*)\);} $text] {
      if { [regexp {\.D\s*\(\s*d\s*\)} $ports] } {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

proc inst_x { inst } {
  return [lindex [$inst getLocation] 0]
}

proc inst_y { inst } {
  return [lindex [$inst getLocation] 1]
}

# Order a group by nearest neighbour, from the register nearest the chain's
# scan input
proc nearest_order { insts start_x start_y } {
  set points {}
  foreach inst $insts {
    lappend points [list [inst_x $inst] [inst_y $inst] $inst]
  }
  set order {}
  set x $start_x
  set y $start_y
  while { [llength $points] > 0 } {
    set best 0
    set best_distance inf
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $points $best] x y inst
    lappend order $inst
    set points [lreplace $points $best $best]
  }
  return $order
}

# Split into equal groups by recursive bisection across the longer side
proc bisect { insts count } {
  if { $count == 1 } {
    return [list $insts]
  }
  set xs [lmap inst $insts { inst_x $inst }]
  set ys [lmap inst $insts { inst_y $inst }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lmap inst $insts x $xs y $ys { list [expr {$width >= $height ? $x : $y}] $inst }]
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set first_count [expr {$count / 2}]
  set split [expr {round(double([llength $sorted]) * $first_count / $count)}]
  return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $first_count] \
    [bisect [lrange $sorted $split end] [expr {$count - $first_count}]]]
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    error "no port $name"
  }
  return $bterm
}

proc output_net { inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# domains: a list of clock port and chain numbers, e.g. {clk {0 1 2 3}}
# A flip-flop without reset has its RESET_B tied high
proc has_reset { inst } {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" ? [llength [$net getBTerms]] > 0 : ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc stitch_scan_chains { domains report } {
  set block [ord::get_db_block]
  set enable [[port_net scan_en] getNet]
  set first_stages [synchronizer_first_stages]

  # Spare flip-flops (spare_*) stay off the chains until an ECO uses them:
  # their clock is tied, so they belong to no clock's chain
  set by_root [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match sg13g2_sdf* $master] || [is_rtl_kit_cell $inst] || [string match spare_* [$inst getName]] } {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    dict lappend by_root $root $inst
  }
  foreach root [dict keys $by_root] {
    if { ![dict exists $domains $root] } {
      error "scan flip-flops on clock '$root', which has no chain"
    }
  }

  set out [open $report w]
  foreach {root chains} $domains {
    if { ![dict exists $by_root $root] } {
      error "no scan flip-flops on clock $root"
    }
    set groups [bisect [dict get $by_root $root] [llength $chains]]
    foreach chain $chains group $groups {
      set scan_in [port_net "scan_in\[$chain\]"]
      set start_x [[$scan_in getBBox] xMin]
      set start_y [[$scan_in getBBox] yMin]
      set order [nearest_order $group $start_x $start_y]

      # A chain must not end on a synchronizer's first stage
      set last [lindex $order end]
      foreach stage $first_stages {
        if { [string match "*$stage" [$last getName]] } {
          set order [linsert [lrange $order 0 end-1] end-1 $last]
        }
      }

      # At the top a chain ends on a flip-flop with a reset, so that its
      # scan_out port is known from reset on. The latest such flip-flop in
      # the chain moves to its end. The partition's chain ends sit behind
      # the clamps.
      if { $::env(DESIGN) eq "gumweed_me" } {
        for { set index [expr {[llength $order] - 1}] } { $index >= 0 } { incr index -1 } {
          set inst [lindex $order $index]
          set synchronizer 0
          foreach stage $first_stages {
            if { [string match "*$stage" [$inst getName]] } {
              set synchronizer 1
            }
          }
          if { !$synchronizer && [has_reset $inst] } {
            break
          }
        }
        if { $index < 0 } {
          error "chain $chain has no flip-flop with a reset to end on"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
      }

      set previous [$scan_in getNet]
      set length 0.0
      set previous_inst ""
      foreach inst $order {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        if { $previous_inst != "" } {
          set length [expr {$length + abs([inst_x $inst] - [inst_x $previous_inst])
                            + abs([inst_y $inst] - [inst_y $previous_inst])}]
        }
        set previous_inst $inst
      }

      # The RTL ties the scan outputs low until the chain is stitched
      set scan_out [port_net "scan_out\[$chain\]"]
      set tie_net [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      if { $tie_net != "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0 } {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }

      set dbu [$block getDbUnitsPerMicron]
      puts $out "chain $chain clock $root flops [llength $order] hop_length_um [format %.0f [expr {$length / $dbu}]]"
      foreach inst $order {
        puts $out "  [$inst getName]"
      }
      puts "scan chain $chain on $root: [llength $order] flip-flops, [format %.0f [expr {$length / $dbu}]] um between them"
    }
  }
  close $out
}
