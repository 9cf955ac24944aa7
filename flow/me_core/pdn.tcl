# me_core power grid: VDD_ME and VSS
#
# TopMetal1 runs north to south and Metal5 east to west over the whole block,
# SRAMs included, and the Metal5 straps cross the SRAMs' Metal4 supply pins.
# The TopMetal1 straps lie on the top level's tap positions, and the block's
# only supply pins are TopMetal1 shapes where those taps land.

add_global_connection -net VDD_ME -pin_pattern {^VDD$} -power
add_global_connection -net VDD_ME -pin_pattern {^VDD!$} -power
add_global_connection -net VDD_ME -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -power VDD_ME -ground VSS

# Centre of the first VDD_ME strap from the west edge, so that a strap lands
# on every tap
set me_x0 [lindex $me_core_origin 0]
set first_power [expr {[tap_x VDD_ME [lindex $tap_centres 0]] - $me_x0}]
set first_power [expr {$first_power - floor($first_power / $grid_pitch) * $grid_pitch}]

# Rails and straps. Metal1 rails reach TopMetal1 through narrow via stacks,
# which leave most Metal2 to Metal4 tracks under the straps free.
#
# The drop from the six edge taps is mostly spreading in the straps near each
# tap, so the TopMetal1 straps are made as wide as the layer's 70% density
# limit allows (two 26 um straps in each 79.52 um pitch, 65%). No signal uses
# TopMetal1, so the width costs no routing.
set strap_width 26.0
define_pdn_grid -name me_grid -voltage_domains Core
add_pdn_stripe -grid me_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid me_grid -layer TopMetal1 -width $strap_width -pitch $grid_pitch \
  -spacing [expr {$grid_pitch / 2 - $strap_width}] -offset $first_power -starts_with POWER \
  -extend_to_boundary
add_pdn_connect -grid me_grid -layers {Metal1 TopMetal1} -max_columns 2

# Metal5 sits in a grid of its own: pdngen looks for the rails' connection on
# the next layer of the same grid, and Metal5 runs parallel to the rails.
# Each strap is centred on a rail of its own net (pitch ten rows, VDD_ME on
# the odd rails and VSS on the even ones), since the rails' via stacks to
# TopMetal1 pass through Metal5 and would short on the other net's strap.
define_pdn_grid -name me_mesh -voltage_domains Core
add_pdn_stripe -grid me_mesh -layer Metal5 -width 4.0 -pitch 37.8 -spacing 14.9 -offset 11.34 \
  -starts_with POWER
add_pdn_connect -grid me_mesh -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_2P_*} -voltage_domains Core -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}

pdngen -dont_add_pins
check_rail_vias {VDD_ME VSS}

# Tap pins: TopMetal1 on the north and south edge, on the strap at each tap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set pin_depth 10.0
foreach net {VDD_ME VSS} {
  set db_net [$block findNet $net]
  set bterm [$db_net get1stBTerm]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $db_net $net]
  }
  $bterm setSigType [$db_net getSigType]
  $bterm setIoType INOUT
  foreach centre $tap_centres {
    set x [expr {[tap_x $net $centre] - $me_x0}]
    set x0 [expr {round(($x - $tap_width / 2) * $dbu)}]
    set x1 [expr {round(($x + $tap_width / 2) * $dbu)}]
    foreach {y0 y1} [list 0 $pin_depth [expr {$me_core_height - $pin_depth}] $me_core_height] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal $x0 [expr {round($y0 * $dbu)}] $x1 [expr {round($y1 * $dbu)}]
      $pin setPlacementStatus FIRM
    }
  }
}
