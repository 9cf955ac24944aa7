# The hardened me_core below the AON strip

set partition {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "me_core" } {
    lappend partition $inst
  }
}
if { [llength $partition] != 1 } {
  error "expected one me_core instance, found [llength $partition]"
}
set partition [lindex $partition 0]
place_macro -macro_name [$partition getName] -location $me_core_origin -orientation R0

# Rows only in the strip, one row clear of me_core: its Metal1 rails reach
# half a rail across its edge and carry VDD_ME
set row_height 3.78
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_row [expr {round(($strip_bottom + $row_height) * $dbu)}]
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] < $first_row } {
    odb::dbRow_destroy $row
  }
}

# Nor on the north edge, where the rail vias under the TopMetal1 straps
# would cross the signal pins
set last_row_top [expr {round(($die_height - $row_height) * $dbu)}]
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] > $last_row_top } {
    odb::dbRow_destroy $row
  }
}

# The partition's outputs reach their clamps with nothing between, since a
# buffer there would be always on with an input that floats while ME is off.
# Run 79's hold repair had put delay cells on two of them.
set held_outputs 0
foreach iterm [$partition getITerms] {
  set net [$iterm getNet]
  if { [[$iterm getMTerm] getIoType] == "OUTPUT" && $net != "NULL" && [$net getSigType] == "SIGNAL" } {
    $net setDoNotTouch 1
    incr held_outputs
  }
}
puts "me_core outputs held as they are: $held_outputs"
