# gumweed_me power grid: VDD_AON and VSS over the AON strip, and the taps
#
# The strip gets TopMetal1 straps at me_core's pitch (VSS on me_core's VSS
# straps, VDD_AON halfway between the ME pairs) and Metal5 straps across.
# VDD_ME and VSS reach me_core only through TopMetal1 from the taps: down
# through the strip from the north taps, and across the 7.56 um below
# me_core from the south taps.

add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_ME -inst_pattern {.*} -pin_pattern {^VDD_ME$} -power
global_connect
set_voltage_domain -power VDD_AON -ground VSS -secondary_power VDD_ME

set first_ground [expr {[tap_x VSS [lindex $tap_centres 0]]}]
set first_ground [expr {$first_ground - floor($first_ground / $grid_pitch) * $grid_pitch}]

define_pdn_grid -name aon_grid -voltage_domains Core
add_pdn_stripe -grid aon_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid aon_grid -layer TopMetal1 -width $tap_width -pitch $grid_pitch \
  -spacing [expr {$grid_pitch / 4 - $tap_width}] -offset $first_ground -starts_with GROUND \
  -extend_to_boundary -nets {VSS VDD_AON}
add_pdn_connect -grid aon_grid -layers {Metal1 TopMetal1} -max_columns 2

# Metal5 in a grid of its own, as in me_core
define_pdn_grid -name aon_mesh -voltage_domains Core
add_pdn_stripe -grid aon_mesh -layer Metal5 -width 4.0 -pitch 37.8 -spacing 14.9 -offset 11.34 \
  -starts_with POWER -nets {VDD_AON VSS}
add_pdn_connect -grid aon_mesh -layers {Metal5 TopMetal1}

pdngen -dont_add_pins
check_rail_vias {VDD_AON VDD_ME VSS}

# Taps and the TopMetal1 runs from them to me_core's supply pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set pin_depth 10.0
set me_y0 [lindex $me_core_origin 1]

proc supply_bterm { net } {
  set db_net [[ord::get_db_block] findNet $net]
  set bterm [$db_net get1stBTerm]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $db_net $net]
  }
  $bterm setSigType [$db_net getSigType]
  $bterm setIoType INOUT
  return $bterm
}

proc add_tap_pin { net x y0 y1 } {
  global dbu top_metal tap_width
  set pin [odb::dbBPin_create [supply_bterm $net]]
  odb::dbBox_create $pin $top_metal [expr {round(($x - $tap_width / 2) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x + $tap_width / 2) * $dbu)}] [expr {round($y1 * $dbu)}]
  $pin setPlacementStatus FIRM
}

proc add_tap_wire { net x y0 y1 } {
  global block dbu top_metal tap_width
  set db_net [$block findNet $net]
  set wire [odb::dbSWire_create $db_net ROUTED]
  odb::dbSBox_create $wire $top_metal [expr {round(($x - $tap_width / 2) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x + $tap_width / 2) * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
}

foreach centre $tap_centres {
  foreach net {VDD_ME VSS} {
    set x [tap_x $net $centre]
    add_tap_pin $net $x [expr {$die_height - $pin_depth}] $die_height
    add_tap_pin $net $x 0 $pin_depth
    add_tap_wire $net $x 0 [expr {$me_y0 + $pin_depth}]
    add_tap_wire $net $x [expr {$strip_bottom - $pin_depth}] $die_height
  }
}
foreach x $aon_tap_x {
  add_tap_pin VDD_AON $x [expr {$die_height - $pin_depth}] $die_height
}
