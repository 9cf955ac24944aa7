# me_core outline, with no ring
#
# The top row is left out: its upper rail lay on the north edge, and the rail
# vias under the TopMetal1 straps crossed the signal pins there (LVS joined
# VDD_ME, VSS and cfg_pen_zero[3]).
#
# Rows stop 11.52 um short of the east edge. Rails that ran on past the last
# TopMetal1 straps left pdngen no room for a repair strap (PDN-0179), and
# the east SRAM column ends 15 um from the edge anyway.

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $me_core_width $me_core_height] \
  -core_area [list 0 0 [expr {$me_core_width - 11.52}] $me_core_height]
set block [ord::get_db_block]
set last_row_top [expr {round(($me_core_height - 3.78) * [$block getDbUnitsPerMicron])}]
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] > $last_row_top } {
    odb::dbRow_destroy $row
  }
}
