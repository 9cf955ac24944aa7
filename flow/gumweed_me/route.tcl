# Antenna protection at the partition boundary
#
# me_core's abstract has no antenna figures, so the top's router cannot see
# the gate area behind the partition's inputs, nor count the partition's
# drivers. A diode goes beside each partition input pin and beside each gate
# that a partition output drives.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set partition [$block findInst u_core]

proc add_diode { net x y } {
  global block diode_master
  set name "boundary_diode_[llength [$block getInsts]]"
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED

  # The partition's outputs are held nets, which odb will not connect to
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
}

set diodes 0
foreach iterm [$partition getITerms] {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set pin [$iterm getBBox]
  if { [[$iterm getMTerm] getIoType] == "INPUT" } {
    # just above the partition pin, in the strip's first rows
    add_diode $net [$pin xMin] [expr {[$pin yMax] + 2000}]
    incr diodes
    continue
  }
  foreach load [$net getITerms] {
    if { [$load getInst] == $partition || ![$load isInputSignal] } {
      continue
    }
    set location [$load getBBox]
    add_diode $net [$location xMin] [$location yMin]
    incr diodes
  }
}
puts "antenna diodes at the partition boundary: $diodes"

global_connect
detailed_placement
check_placement -verbose
