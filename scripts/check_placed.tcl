# Hold a placed level to its constraints, macros and supplies (openroad)
#
# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# unclocked register, a macro that is unplaced, off grid, outside the die
# or overlapping another, and a supply pin on no supply net.

source $::env(FLOW_DIR)/platform.tcl
set build $::env(BUILD_DIR)
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/3_1_gpl.odb"}]
set failures {}

proc fail { what } {
  global failures
  lappend failures $what
  puts "FAIL $what"
}

load_stage $odb

# Constraints: every object query in the SDC must match something
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ${command}_unchecked
  proc $command { args } [string map [list COMMAND $command] {
    global empty_queries
    set found [COMMAND_unchecked {*}$args]
    if { [llength $found] == 0 } {
      lappend empty_queries "COMMAND $args"
    }
    return $found
  }]
}
foreach sdc $::env(SDC_FILES) {
  if { [catch { read_sdc $sdc } message] } {
    fail "$sdc does not read: $message"
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ${command}_unchecked $command
}
foreach query $empty_queries {
  fail "constraint matches nothing: $query"
}

# Endpoints and registers
set report_dir $build/reports
file mkdir $report_dir
check_setup -verbose -unconstrained_endpoints > $report_dir/check_unconstrained.txt
check_setup -verbose -no_clock > $report_dir/check_unclocked.txt
foreach {name file} [list "unconstrained endpoint" $report_dir/check_unconstrained.txt \
                          "unclocked register" $report_dir/check_unclocked.txt] {
  set handle [open $file]
  set lines [lsearch -all -inline -not [split [read $handle] "\n"] {}]
  close $handle

  # Spare cells (spare_*) wait for an ECO with their clock tied, so their
  # pins are left out here; the spare-cell check holds them to their ties.
  # The report's count line goes too, since it counts them.
  set spares [llength [lsearch -all $lines "  spare_*"]]
  set lines [lsearch -all -inline -not -regexp $lines {^(  spare_|Warning: There are \d+ )}]
  if { [llength $lines] > 0 } {
    fail "$name: [llength $lines] lines in [file tail $file] besides $spares spare pins, first: [lindex $lines 0]"
  } elseif { $spares > 0 } {
    puts "$name: only the $spares spare pins in [file tail $file]"
  }
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid at $x $y"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr {$i + 1}] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supplies: every supply pin on a supply net, and each supply net one grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || ![$net isSpecial] || [$net getSigType] != $type } {
      incr unconnected
      if { $unconnected <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
    }
  }
}
if { $unconnected > 10 } {
  fail "[expr {$unconnected - 10}] more unconnected supply pins"
}
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    # Before legalization the cells sit off their rails, so only the grid's
    # own shapes are judged then
    set scope [expr {[string match *3_1_gpl.odb $odb] ? "-floorplanning" : ""}]
    if { [catch { check_power_grid -net [$net getName] {*}$scope } message] } {
      fail "grid of [$net getName]: $message"
    }
  }
}

puts "checked [llength $macros] macros, [llength [$block getInsts]] instances, SDC [join $::env(SDC_FILES)]"
if { [llength $failures] > 0 } {
  puts "PLACED CHECK FAIL: [llength $failures] findings"
  exit 1
}
puts "PLACED CHECK PASS"
