# Window path of me_core: its units and the channels around the macro rows
#
# Synthesis is flat, so only registers keep their unit's name. A gate joins
# the window path when its output cone, followed through gates only, feeds
# registers of the four units and nothing else. Within the path it joins the
# unit furthest down (the aligner feeds the interpolator, which feeds the
# SAD array, which feeds the compare-select). A gate whose cone also reaches
# another register, an SRAM pin or a port is shared control and stays with
# the rest of me_core. Repair buffers are given out the same way. Clock and
# supply nets are not followed.

set window_units {u_win_align u_interp u_sad u_cmp_sel}

# The aligner's block copy reads the current store, whose banks face channel
# B, one word a cycle into copy_word. Its registers sit in channel B beside
# the current store's capture registers, so that only copy_word's 32 bits
# cross to the block register, not the four banks' 128 bits and the read
# addresses.
set window_exempt {^u_window_path\.u_win_align\.(copy_(active|count|bx|base|first|limit|en|index|word)|(fetch|read|return|capture)_(valid|slot|index|bank)|cur_rd_(en|addr)|blk_done)(\\?\[|\$)}

proc is_exempt { name } {
  global window_exempt
  return [regexp $window_exempt $name]
}

proc is_register { inst } {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Gates in the fan-in cones of a list of nets, through gates only
proc fanin_gates { nets } {
  set found [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if { [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      if { ![[$driver getMaster] isCore] || [is_register $driver] || [dict exists $found [$driver getName]] } {
        continue
      }
      dict set found [$driver getName] 1
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $found
}

# Gates that feed anything outside the window path
proc shared_gates { } {
  global window_units
  set block [ord::get_db_block]
  set pattern "^u_window_path\\.([join $window_units |])\\."
  set nets {}
  foreach inst [$block getInsts] {
    if { [is_register $inst] } {
      if { [regexp $pattern [$inst getName]] } {
        continue
      }
      set data [$inst findITerm D]
      if { $data ne "NULL" && [$data getNet] ne "NULL" } {
        lappend nets [$data getNet]
      }
    } elseif { [[$inst getMaster] isBlock] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" } {
      lappend nets [$bterm getNet]
    }
  }
  return [fanin_gates $nets]
}

# Instance name to unit, for every register and gate of the window path.
# Without the exempt registers, their cones are left out too, and the rest
# is what the region holds.
proc window_path_members { {with_exempt 1} } {
  global window_units
  set block [ord::get_db_block]
  set shared [shared_gates]
  set unit_of [dict create]
  foreach unit $window_units {
    set nets {}
    foreach inst [$block getInsts] {
      if { [string match "u_window_path.$unit.*" [$inst getName]] && [is_register $inst]
           && ($with_exempt || ![is_exempt [$inst getName]]) } {
        dict set unit_of [$inst getName] $unit
        set data [$inst findITerm D]
        if { $data ne "NULL" && [$data getNet] ne "NULL" } {
          lappend nets [$data getNet]
        }
      }
    }
    dict for {name found} [fanin_gates $nets] {
      if { ![dict exists $shared $name] } {
        dict set unit_of $name $unit
      }
    }
  }
  return $unit_of
}

# Edges of the macro rows in database units: R1 holds reference banks 0 to
# 4, R2 banks 5 to 9, R3 the current banks and the vector band
proc macro_row_edges { } {
  set block [ord::get_db_block]
  set rows [dict create R1 {} R2 {} R3 {}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if { [string match *1024x32* $master] && [string match *ref* $name] } {
      set bank [lindex [regexp -all -inline {\[(\d+)\\?\]} $name] end]
      dict lappend rows [expr {$bank < 5 ? "R1" : "R2"}] [$inst getBBox]
    } elseif { [string match *1024x32* $master] || [string match *512x32* $master] } {
      dict lappend rows R3 [$inst getBBox]
    }
  }
  set edges [dict create]
  dict for {row boxes} $rows {
    if { [llength $boxes] != 5 } {
      error "macro row $row holds [llength $boxes] macros, 5 expected"
    }
    dict set edges ${row}_bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    dict set edges ${row}_top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  }
  dict set edges midline [expr {([dict get $edges R2_top] + [dict get $edges R3_bottom]) / 2}]
  return $edges
}

proc centre_y { inst } {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A repeater carries the kind of signal that it repeats: a chain of buffers
# and inverters from a register, an SRAM or a port carries a registered one
proc repeats_register { inst } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
      return 0
    }
    set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set net [$input getNet]
    if { $net eq "NULL" } {
      return 0
    }
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return 0
    }
    if { [is_register $driver] || [[$driver getMaster] isBlock] } {
      return 1
    }
    set inst $driver
  }
  return 0
}

proc in_channel_a { inst edges } {
  set y [centre_y $inst]
  return [expr {$y > [dict get $edges R1_top] && $y < [dict get $edges R2_bottom]}]
}
