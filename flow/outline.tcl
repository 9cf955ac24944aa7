# Outline of both levels and the supply taps, in um
#
# Sizes are whole sites (0.48) across and whole rows (3.78) up, so that the
# rows of both levels line up. The die holds the frozen design's measured
# cell and SRAM area at 52.5% flat, 1.60:1. The derivation is in the run
# record of the outline move.

set die_width 3816.96
set die_height 2385.18

# me_core below a 90.72 um AON strip, 9.6 um in from the west and east edges
set me_core_origin {9.60 7.56}
set me_core_width 3797.76
set me_core_height 2286.90
set strip_bottom [expr {[lindex $me_core_origin 1] + $me_core_height}]

# Supply taps are TopMetal1 pins on the die edge. VDD_ME and VSS pair up near
# a sixth, a half and five sixths of the width, on the north and the south
# edge, with the VDD_ME strap a quarter of the grid pitch west of the point
# and the VSS strap a quarter pitch east of it. The pitch is a 48th of the
# die width, so that a pair lands on every tap.
set grid_pitch 79.52
set tap_width 12.0
set tap_centres {}
foreach sixth {1 3 5} {
  lappend tap_centres [expr {round($die_width * $sixth / 6.0 / 0.01) * 0.01}]
}
proc tap_x { net centre } {
  global grid_pitch
  if { $net == "VSS" } {
    return [expr {$centre + $grid_pitch / 4}]
  }
  return [expr {$centre - $grid_pitch / 4}]
}

# In the AON strip the VDD_AON straps lie halfway between the ME pairs
# (VSS, VDD_AON, VDD_ME, VSS, ...), so that VDD_ME can run down through the
# strip to me_core at its taps. The VDD_AON taps sit on the straps nearest an
# eighth, three, five and seven eighths of the width.
set aon_strap_origin [expr {[lindex $tap_centres 0] + $grid_pitch / 2}]
set aon_tap_x {}
foreach eighth {1 3 5 7} {
  set steps [expr {round(($die_width * $eighth / 8.0 - $aon_strap_origin) / $grid_pitch)}]
  lappend aon_tap_x [expr {$aon_strap_origin + $steps * $grid_pitch}]
}
