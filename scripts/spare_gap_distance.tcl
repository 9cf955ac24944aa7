# Distance from the rows under soft blockages to the nearest spare-cell group
#
# DATABASE=build/me_core/3_place.odb openroad -exit -no_init scripts/spare_gap_distance.tcl
#
# The spare-cell check (checks/spare_cells.tcl) holds every row site outside
# the blockages within its limit of a complete group. The rows under soft
# blockages (the gaps between the R2 and R3 macros and the row ends) take
# repair and clock buffers only, and a metal-only ECO may still need a spare
# there. This script reports, for each soft blockage, the farthest point of
# its rows from the nearest group centre (Manhattan, a point every 4 um). It
# is a report with no limit: it prints figures and judges nothing. Rows under
# hard blockages take no cell and are left out.

set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_([a-z]\d+)_} [$inst getName] -> group] } {
    set box [$inst getBBox]
    dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [dict size $groups] == 0 } {
  error "no spare cells (spare_ prefix) in $database"
}
set centres {}
dict for {group boxes} $groups {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
puts "spare groups: [llength $centres]"

proc um { value } {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

set soft 0
set worst 0.0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    continue
  }
  incr soft
  set box [$blockage getBBox]
  set farthest 0.0
  set at {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax] } {
      continue
    }
    set x0 [expr {max([$row_box xMin], [$box xMin])}]
    set x1 [expr {min([$row_box xMax], [$box xMax])}]
    set y [expr {([$row_box yMin] + [$row_box yMax]) / 2.0}]
    for {set x $x0} {$x <= $x1} {incr x [expr {4 * $dbu}]} {
      set nearest inf
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
      }
      if { $nearest > $farthest } {
        set farthest $nearest
        set at "x [um $x] um, y [um $y] um"
      }
    }
  }
  if { $at eq {} } {
    error "soft blockage at x [um [$box xMin]] to [um [$box xMax]] um holds no row"
  }
  set worst [expr {max($worst, $farthest)}]
  puts "soft blockage x [um [$box xMin]] to [um [$box xMax]] um, y [um [$box yMin]] to [um [$box yMax]] um:\
    farthest row point [um $farthest] um from a group, at $at"
}
if { $soft == 0 } {
  error "no soft blockage in $database"
}
puts "rows under soft blockages: farthest [um $worst] um from a spare group"
