# Spare cells of a level against their plan (openroad): CHECK_SPARE_LEVEL,
# CHECK_SPARE_DB and CHECK_SPARE_PLAN, the plan that the spare stage wrote

# Targets: release 1.2's change in each region of a level, and every row
# site within 300 um of a complete group
set change {
  sg13g2_nand2_1 26  sg13g2_nor2_1 21  sg13g2_inv_1 21  sg13g2_a21oi_1 8  sg13g2_o21ai_1 7
  sg13g2_nor2b_1 5  sg13g2_nand3_1 3  sg13g2_nand3b_1 3  sg13g2_nand2b_1 2  sg13g2_nor2_2 2
  sg13g2_nor3_1 1  sg13g2_nor3_2 1  sg13g2_inv_2 1
  sg13g2_sdfrbpq_1 9  sg13g2_buf_4 5  sg13g2_antennanp 70
}
set distance_limit 300.0
set levels {
  me_core {supply VDD_ME regions {a b}}
  gumweed_me {supply VDD_AON regions {aon}}
}

set failures 0
proc result { name passed text } {
  global failures
  if { $passed } {
    puts "PASS  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr failures
  }
}

# A script error fails the check, as openroad -exit would still return 0
if { [catch {

set level $::env(CHECK_SPARE_LEVEL)
set database $::env(CHECK_SPARE_DB)
set plan_file $::env(CHECK_SPARE_PLAN)
foreach file [list $database $plan_file] {
  if { ![file exists $file] } {
    error "$file does not exist"
  }
}
if { ![dict exists $levels $level] } {
  error "no targets for level $level"
}
set supply_name [dict get $levels $level supply]
set region_names [dict get $levels $level regions]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plan
set handle [open $plan_file]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if { [lindex $lines 0] ne "name,cell,group,x_um,y_um,orient" } {
  error "$plan_file has no plan header"
}
set plan [dict create]
set group_cells [dict create]
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  if { [llength $fields] != 6 } {
    error "unread plan line: $line"
  }
  lassign $fields name master group x y orient
  dict set plan $name [list $master $group [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
  dict lappend group_cells $group $name
}
set region_groups [dict create]
foreach group [dict keys $group_cells] {
  if { ![regexp {^([a-z]+)\d+$} $group -> region] || $region ni $region_names } {
    error "plan group $group lies in no region of $level ($region_names)"
  }
  dict lappend region_groups $region $group
}
result regions [expr {[lsort [dict keys $region_groups]] eq [lsort $region_names]}] \
  "groups by region [join [lmap region [dict keys $region_groups] { format "%s (%d)" $region [llength [dict get $region_groups $region]] }] {, }], expected $region_names"

# Every spare of the database is planned, and every planned one is there,
# of its planned cell, at its place and fixed
set bad_groups [dict create]
set found [dict create]
set unplanned {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    if { [dict exists $plan [$inst getName]] } {
      dict set found [$inst getName] $inst
    } else {
      lappend unplanned [$inst getName]
    }
  }
}
set missing {}
set moved {}
dict for {name entry} $plan {
  lassign $entry master group x y orient
  if { ![dict exists $found $name] } {
    lappend missing $name
    dict set bad_groups $group 1
    continue
  }
  set inst [dict get $found $name]
  lassign [$inst getLocation] at_x at_y
  if { [[$inst getMaster] getName] ne $master || $at_x != $x || $at_y != $y || [$inst getOrient] ne $orient
       || [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    lappend moved [format "%s %s at %.3f %.3f %s %s" $name [[$inst getMaster] getName] \
      [expr {$at_x / double($dbu)}] [expr {$at_y / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus]]
    dict set bad_groups $group 1
  }
}
result present [expr {[llength $missing] == 0 && [llength $unplanned] == 0}] \
  "[expr {[dict size $plan] - [llength $missing]}] of [dict size $plan] planned spares, [llength $unplanned] unplanned [lrange [concat $missing $unplanned] 0 2]"
result in_place [expr {[llength $moved] == 0}] \
  "[llength $moved] spares off their planned cell, place, orientation or fixed status [lrange $moved 0 1]"

# Connections: each input on a tie cell of its own group, whose net reaches
# only that group, each output open, the diodes open, and the supplies
set supply [$block findNet $supply_name]
set ground [$block findNet VSS]
set wrong {}
dict for {name inst} $found {
  set group [lindex [dict get $plan $name] 1]
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set pin "$name/[$mterm getName]"
    switch -- [$mterm getSigType] {
      POWER {
        if { $net ne $supply } {
          lappend wrong "$pin not on $supply_name"
        }
        continue
      }
      GROUND {
        if { $net ne $ground } {
          lappend wrong "$pin not on VSS"
        }
        continue
      }
    }
    if { $master eq "sg13g2_antennanp" || [$mterm getIoType] eq "OUTPUT" && $master ne "sg13g2_tielo" } {
      if { $net ne "NULL" } {
        lappend wrong "$pin on [$net getName]"
      }
      continue
    }
    if { $net eq "NULL" } {
      lappend wrong "$pin open"
      continue
    }
    set others [lmap term [$net getITerms] { expr {[string match "spare_${group}_*" [[$term getInst] getName]] ? [continue] : [[$term getInst] getName]} }]
    set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [[$term getInst] getName] : [continue]} }]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if { [llength $others] > 0 || [llength [$net getBTerms]] > 0 || [llength $drivers] != 1
         || ![string match "spare_${group}_tielo_*" [lindex $drivers 0]] || $loads > 8 } {
      lappend wrong "$pin on [$net getName] (driver $drivers, $loads loads, others [lrange $others 0 1])"
    }
  }
}
foreach pin $wrong {
  if { [regexp {^spare_([a-z]+\d+)_} $pin -> group] } {
    dict set bad_groups $group 1
  }
}
result connections [expr {[llength $wrong] == 0}] \
  "[llength $wrong] spare pins not on their own group's tie, open or supply as planned [lrange $wrong 0 1]"

# Count by kind: each group holds the same mix, which gives each region at
# least the change
set fewest [tcl::mathfunc::min {*}[lmap region [dict keys $region_groups] { llength [dict get $region_groups $region] }]]
set mix [dict map {master count} $change { expr {int(ceil(double($count) / $fewest))} }]
set short_groups {}
set region_totals [dict create]
dict for {group names} $group_cells {
  set counts [dict create]
  foreach name $names {
    if { [dict exists $found $name] } {
      dict incr counts [[[dict get $found $name] getMaster] getName]
    }
  }
  set region [regsub {\d+$} $group {}]
  dict for {master want} $mix {
    set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if { $have != $want } {
      lappend short_groups "$group $master $have of $want"
      dict set bad_groups $group 1
    }
    if { ![dict exists $region_totals $region $master] } {
      dict set region_totals $region $master 0
    }
    dict set region_totals $region $master [expr {[dict get $region_totals $region $master] + $have}]
  }
}
result group_mix [expr {[llength $short_groups] == 0}] \
  "[dict size $group_cells] groups of [::tcl::mathop::+ {*}[dict values $mix]] spares each besides their tie cells ([join [lmap {master count} $mix { format "%d %s" $count [string map {sg13g2_ {}} $master] }] {, }]) [lrange $short_groups 0 2]"
set short_regions {}
dict for {region totals} $region_totals {
  dict for {master need} $change {
    if { [dict get $totals $master] < $need } {
      lappend short_regions "$region $master [dict get $totals $master] of $need"
    }
  }
}
result change [expr {[llength $short_regions] == 0}] \
  "each region holds release 1.2's change ([join [lmap region [dict keys $region_totals] { format "%s: %d gates, %d flip-flops, %d buffers, %d diodes" $region \
    [::tcl::mathop::+ {*}[lmap {master count} [dict get $region_totals $region] { expr {[regexp {sdf|buf_4|antenna} $master] ? 0 : $count} }]] \
    [dict get $region_totals $region sg13g2_sdfrbpq_1] [dict get $region_totals $region sg13g2_buf_4] [dict get $region_totals $region sg13g2_antennanp] }] {; }]) [lrange $short_regions 0 2]"

# Distance: every row site outside the blockages lies within the limit of a
# complete group's centre, Manhattan. Along a row the distance to the
# nearest group is the lower envelope of one cone per group, so its
# largest value lies at a row end or where two neighbouring cones meet.
set centres {}
dict for {group names} $group_cells {
  if { [dict exists $bad_groups $group] } {
    continue
  }
  set boxes [lmap name $names { [dict get $found $name] getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc nearest { x seeds } {
  set best inf
  foreach seed $seeds {
    set best [expr {min($best, abs($x - [lindex $seed 0]) + [lindex $seed 1])}]
  }
  return $best
}
set worst 0.0
set worst_at {}
set row_seeds [dict create]
set sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach area $blocked {
    lassign $area bx0 by0 bx1 by1
    if { [$box yMin] >= $by1 || [$box yMax] <= $by0 } {
      continue
    }
    set left {}
    foreach span $spans {
      lassign $span sx0 sx1
      if { $bx1 <= $sx0 || $bx0 >= $sx1 } {
        lappend left $span
        continue
      }
      if { $bx0 > $sx0 } {
        lappend left [list $sx0 [expr {$sx0 + (($bx0 - $sx0) / $step) * $step}]]
      }
      if { $bx1 < $sx1 } {
        lappend left [list [expr {$sx1 - (($sx1 - $bx1) / $step) * $step}] $sx1]
      }
    }
    set spans $left
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if { ![dict exists $row_seeds $y] } {
    set seeds [lsort -real -index 0 [lmap centre $centres { list [lindex $centre 0] [expr {abs($y - [lindex $centre 1])}] }]]
    dict set row_seeds $y [lmap seed $seeds { list [lindex $seed 0] [nearest [lindex $seed 0] $seeds] }]
  }
  set seeds [dict get $row_seeds $y]
  foreach span $spans {
    lassign $span sx0 sx1
    if { $sx1 - $sx0 < $step } {
      continue
    }
    incr sites [expr {($sx1 - $sx0) / $step}]
    set first [expr {$sx0 + $step / 2.0}]
    set last [expr {$sx1 - $step / 2.0}]
    set points [list $first $last]
    foreach a [lrange $seeds 0 end-1] b [lrange $seeds 1 end] {
      set x [expr {([lindex $a 0] + [lindex $b 0] + [lindex $b 1] - [lindex $a 1]) / 2.0}]
      if { $x > $first && $x < $last } {
        lappend points $x
      }
    }
    foreach x $points {
      set value [nearest $x $seeds]
      if { $value > $worst } {
        set worst $value
        set worst_at [list $x $y]
      }
    }
  }
}
set worst_um [expr {$worst / $dbu}]
result distance [expr {[llength $centres] > 0 && $worst_um <= $distance_limit}] \
  [format "%d row sites, farthest %.1f um from the nearest of %d complete groups (at %.1f %.1f um), limit %.0f um" \
    $sites $worst_um [llength $centres] [expr {[lindex $worst_at 0] / $dbu}] [expr {[lindex $worst_at 1] / $dbu}] $distance_limit]

} message] } {
  puts "FAIL  script: $message"
  incr failures
}

if { $failures > 0 } {
  puts "SPARE CHECK FAIL: $failures failed"
  exit 1
}
puts "SPARE CHECK PASS"
exit 0
