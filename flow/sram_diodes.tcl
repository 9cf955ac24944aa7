# Antenna diodes at the SRAMs
#
# The SRAMs' LEF gives each input pin's gate area but nothing of the macro's
# own metal behind the pin, which takes up to 41% of the kit's limit of 200
# on its own. OpenROAD's antenna checker and repair see a net only up to the
# pin, so they pass nets whose cumulative ratio in the GDS breaks the rule.
# A driver or diode protects a gate only from the metal layer that joins it,
# so the protection has to sit beside the gate: every SRAM input on a signal
# or clock net gets an sg13g2_antennanp beside its pin, and every gate that
# an SRAM output drives gets one beside it. An input whose net is driven by
# a tie cell within reach of the pin has that cell's diffusion beside it
# already, and gets no diode.
#
# sram_diodes adds only what is missing, so each stage that may split or
# make such nets (global route's repair, each ECO round) calls it again. A
# pin or gate has its diode when the net holds the diode made for it (each
# diode names its pin or gate in the property sram_diode_for), or any diode
# or tie cell within sram_diode_reach um of it, centre to centre. The new
# diodes are placed at the pin or gate and left for the caller's
# detailed_placement, which may put one further away than that where the
# rows beside the SRAM pins are full; it stays the pin's diode while it is
# on the pin's net. The count added is returned. A level without SRAMs gets
# none.

set ::sram_diode_reach 25.0
set ::sram_diode_count 0

proc sram_diode_is_diode { inst } {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc sram_diode_centre { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance in database units between the centres of two boxes
proc sram_diode_distance { box other } {
  lassign [sram_diode_centre $box] x0 y0
  lassign [sram_diode_centre $other] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# The diode made for the pin or gate named by key, or a diode or tie cell
# within reach of its box, on the net
proc sram_diode_protected { net box reach key } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [sram_diode_is_diode $inst] } {
      set made [odb::dbStringProperty_find $inst sram_diode_for]
      if { $made != "NULL" && [$made getValue] eq $key } {
        return 1
      }
    }
    if { ([sram_diode_is_diode $inst] || $master in {sg13g2_tiehi sg13g2_tielo})
         && [sram_diode_distance [$inst getBBox] $box] <= $reach } {
      return 1
    }
  }
  return 0
}

proc sram_diode_key { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sram_diode_add { net x y prefix key } {
  set block [ord::get_db_block]
  set name "${prefix}_$::sram_diode_count"
  while { [$block findInst $name] != "NULL" } {
    incr ::sram_diode_count
    set name "${prefix}_$::sram_diode_count"
  }
  incr ::sram_diode_count
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  odb::dbStringProperty_create $diode sram_diode_for $key
}

# Just outside the macro's halo, across the edge nearest the pin
proc sram_diode_site { macro pin halo } {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [sram_diode_centre $pin] x y
  set gaps [dict create \
    south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}] \
    west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch $side {
    south { return [list [expr {$x - $width / 2}] [expr {[$macro yMin] - $halo - $height}]] }
    north { return [list [expr {$x - $width / 2}] [expr {[$macro yMax] + $halo}]] }
    west { return [list [expr {[$macro xMin] - $halo - $width}] [expr {$y - $height / 2}]] }
    east { return [list [expr {[$macro xMax] + $halo}] [expr {$y - $height / 2}]] }
  }
}

proc sram_diodes { prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::sram_diode_reach * $dbu)}]
  # me_core's rows are cut 4 um around each macro
  set halo [expr {round(4.5 * $dbu)}]
  set inputs 0
  set gates 0
  set protected 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set mterm [$iterm getMTerm]
      if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$mterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set pin [$iterm getBBox]
      if { [$mterm getIoType] == "INPUT" } {
        set key [sram_diode_key $iterm]
        if { [sram_diode_protected $net $pin $reach $key] } {
          incr protected
          continue
        }
        sram_diode_add $net {*}[sram_diode_site [$inst getBBox] $pin $halo] $prefix $key
        incr inputs
        continue
      }
      if { [$mterm getIoType] != "OUTPUT" } {
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if { $load == $iterm || ![$load isInputSignal] || [[$load_inst getMaster] isBlock]
             || [sram_diode_is_diode $load_inst] } {
          continue
        }
        set gate [$load_inst getBBox]
        set key [sram_diode_key $load]
        if { [sram_diode_protected $net $gate $reach $key] } {
          incr protected
          continue
        }
        sram_diode_add $net [$gate xMin] [$gate yMin] $prefix $key
        incr gates
      }
    }
  }
  puts "SRAM diodes $prefix: $inputs at SRAM inputs, $gates beside gates that SRAM outputs drive,\
    $protected pins and gates with their diode or a tie cell within $::sram_diode_reach um"
  return [expr {$inputs + $gates}]
}

# Each SRAM input pin and each gate that an SRAM output drives: how many
# lack their diode (none made for them on the net and no diode or tie cell
# within reach), and the distance in um to the nearest diode or tie cell on
# the net, the largest and how many lie beyond reach. The count lacking is
# returned.
proc sram_diode_report { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::sram_diode_reach * $dbu)}]
  set worst 0
  set beyond 0
  set lacking 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set mterm [$iterm getMTerm]
      if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$mterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set pins {}
      if { [$mterm getIoType] == "INPUT" } {
        lappend pins $iterm [$iterm getBBox]
      } elseif { [$mterm getIoType] == "OUTPUT" } {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if { $load != $iterm && [$load isInputSignal] && ![[$load_inst getMaster] isBlock]
               && ![sram_diode_is_diode $load_inst] } {
            lappend pins $load [$load_inst getBBox]
          }
        }
      }
      foreach {pin box} $pins {
        incr count
        if { ![sram_diode_protected $net $box $reach [sram_diode_key $pin]] } {
          incr lacking
        }
        set nearest ""
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if { [sram_diode_is_diode $other_inst] || [[$other_inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} } {
            set distance [sram_diode_distance [$other_inst getBBox] $box]
            if { $nearest == "" || $distance < $nearest } {
              set nearest $distance
            }
          }
        }
        if { $nearest == "" || $nearest > $reach } {
          incr beyond
        }
        if { $nearest != "" } {
          set worst [expr {max($worst, $nearest)}]
        }
      }
    }
  }
  puts [format "SRAM diodes: %d pins and gates, %d without their diode, %d with no diode or tie cell within %.1f um,\
    nearest at most %.2f um" $count $lacking $beyond $::sram_diode_reach [expr {double($worst) / $dbu}]]
  return $lacking
}
