# gumweed_me Liberty at one corner, for the chip

source $::env(FLOW_DIR)/platform.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)

# read_views sets eight threads, so the session's own count is put back
set threads [sta::thread_count]
read_views [list $corner]
set_thread_count $threads
read_db $build/6_final.odb
set_layer_settings

# The clock ports get no driving cell, which would otherwise be counted into
# every arc: the chip drives them from its own tree.
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell { args } {
  set ports [lindex $args end]
  set data_ports [lmap port $ports { expr {[get_name $port] in {clk_core hclk} ? [continue] : $port} }]
  set_driving_cell_on_all {*}[lrange $args 0 end-1] $data_ports
}

# Scan enable and test mode are left free, so that the model keeps the scan
# inputs' checks and the arcs of both pins.
#
# Port delays and loads are left out, since write_timing_model sets them
# aside anyway and the checks below are measured from an arrival of 0 at
# every input.
set port_commands {set_input_delay set_output_delay set_load}
foreach command $port_commands {
  rename $command sdc_$command
  proc $command { args } { }
}
set ::clock_tree_built 1
read_flow_constraints
foreach command $port_commands {
  rename $command {}
  rename sdc_$command $command
}
read_spef $build/6_final[expr {$corner == "typ" ? "" : "_$corner"}].spef

set lib $::env(HANDOFF_DIR)/gumweed_me_$corner.lib
write_timing_model -library_name gumweed_me_$corner $lib

# Input checks with the derates
#
# write_timing_model sets the derates aside, and no timer derates a setup or
# hold arc, so the model's input checks came out optimistic by 5% of the data
# and clock paths behind them (300 ps at slow). The margins are measured again
# here as the model's are, each the worst over the registers that the input
# reaches of data arrival less clock arrival plus the register's own margin,
# launched at 0 by an ideal copy of each clock. Without the derates they must
# give the model's own figures, and with them they replace those. The
# clock-to-output and combinational arcs stay as written, since the chip's
# derates apply to them.
#
# The margins written also count from the pin. write_timing_model counts the
# SDC's driving cell into each, which the chip's STA adds again with its own
# driver, so the drive delay (the earliest arrival at the input's loads) is
# taken out.
#
# rst_core_n gets a removal arc too. Shift times it as an ordinary input,
# while func, which the model is written with, cuts its hold.
set removal_ports {rst_core_n}
unset_path_exceptions -hold -from [get_ports $removal_ports]

# Launch clocks, each timed against its own clock only
set launch_clocks {}
set clock_of_pin {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [$clock sources] {
    dict set clock_of_pin [get_full_name $pin] $name
  }
  set waveform [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  create_clock -name launch_$name -period [sta::time_sta_ui [$clock period]] -waveform $waveform
  dict set launch_clocks launch_$name $name
}
dict for {launch name} $launch_clocks {
  set others [lmap clock [dict values $launch_clocks] { expr {$clock eq $name ? [continue] : $clock} }]
  if { [llength $others] > 0 } {
    set_false_path -from [get_clocks $launch] -to [get_clocks $others]
  }
}
set data_inputs [lmap port [all_inputs] { expr {[dict exists $clock_of_pin [get_name $port]] ? [continue] : $port} }]
foreach launch [dict keys $launch_clocks] {
  set_input_delay 0.0 -clock $launch -add_delay $data_inputs
}

proc check_margins { ports } {
  set margins {}
  foreach port $ports {
    foreach input_edge {rise fall} {
      foreach path_end [find_timing_paths -${input_edge}_from $port -path_delay min_max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set clock_edge [$path_end target_clk_edge]
        if { $clock_edge eq "NULL" } {
          continue
        }
        set side [$path_end min_max]
        set data [$path_end data_arrival_time]
        set clock [$path_end target_clk_delay]
        set margin [sta::time_sta_ui [expr {[$path_end margin] + ($side eq "max" ? $data - $clock : $clock - $data)}]]
        set key [list [get_name $port] [get_name [$clock_edge clock]] [$clock_edge transition] $side $input_edge]
        if { ![dict exists $margins $key] || $margin > [dict get $margins $key] } {
          dict set margins $key $margin
        }
      }
    }
  }
  return $margins
}

set derated [check_margins $data_inputs]

# Drive delays
set drive_delays {}
foreach port $data_inputs {
  set loads [get_pins -quiet -of_objects [get_nets [get_name $port]] -filter "direction == input"]
  foreach side {max min} {
    foreach input_edge {rise fall} {
      set arrivals [lmap pin $loads { get_property $pin arrival_${side}_$input_edge }]
      if { [llength $arrivals] > 0 } {
        dict set drive_delays [list [get_name $port] $side $input_edge] [tcl::mathfunc::min {*}$arrivals]
      }
    }
  }
}
dict for {key margin} $derated {
  lassign $key port clock clock_edge side input_edge
  if { ![dict exists $drive_delays [list $port $side $input_edge]] } {
    error "$port has checks but no loads"
  }
  set delay [dict get $drive_delays [list $port $side $input_edge]]
  dict set derated $key [expr {$side eq "max" ? $margin - $delay : $margin + $delay}]
}

unset_timing_derate
set underated [check_margins $data_inputs]

# Margins into the model
set handle [open $lib]
set text [read $handle]
close $handle
set lines {}
set placed {}
set removal_arcs {}
set port ""
set check ""
foreach line [split $text \n] {
  if { [regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent port] } {
    set pin_end "$indent\}"
  } elseif { [regexp {^\s*timing\(\) \{$} $line] } {
    set related ""
    set check ""
  } elseif { [regexp {^\s*related_pin : "([^"]+)";$} $line -> related] } {
  } elseif { [regexp {^\s*timing_type : (setup|hold)_(rising|falling);$} $line -> check clock_edge] } {
    if { $check eq "hold" && $port in $removal_ports } {
      error "$lib: $port already has a hold arc"
    }
  } elseif { [regexp {^\s*(rise|fall)_constraint\(scalar\) \{$} $line -> input_edge] } {
  } elseif { $check ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head value tail] } {
    set key [list $port [dict get $clock_of_pin $related] [dict get {rising ^ falling v} $clock_edge] \
      [dict get {setup max hold min} $check] $input_edge]
    if { ![dict exists $underated $key] } {
      error "$lib: no measured margin for $check $clock_edge $input_edge of $port from $related"
    }
    set measured [format %.5f [dict get $underated $key]]
    if { abs($measured - $value) > 0.00011 } {
      error "$lib: $check $clock_edge $input_edge of $port from $related is $value ns in the model, measured $measured ns"
    }
    set line "$head[format %.5f [dict get $derated $key]]$tail"
    dict set placed $key 1
  } elseif { $port in $removal_ports && $line eq $pin_end } {
    dict for {related clock} $clock_of_pin {
      foreach clock_edge {rising falling} {
        set group {}
        foreach input_edge {rise fall} {
          set key [list $port $clock [dict get {rising ^ falling v} $clock_edge] min $input_edge]
          if { [dict exists $derated $key] } {
            lappend group "$indent    ${input_edge}_constraint(scalar) \{" \
              "$indent      values(\"[format %.5f [dict get $derated $key]]\");" "$indent    \}"
            dict set placed $key 1
          }
        }
        if { [llength $group] > 0 } {
          lappend lines "$indent  timing() \{" "$indent    related_pin : \"$related\";" \
            "$indent    timing_type : removal_$clock_edge;" {*}$group "$indent  \}"
          dict incr removal_arcs $port
        }
      }
    }
  }
  lappend lines $line
}
set text [join $lines \n]
foreach port $removal_ports {
  if { ![dict exists $removal_arcs $port] } {
    error "$lib: no removal margin measured on $port"
  }
}
set unplaced [lmap key [dict keys $derated] { expr {[dict exists $placed $key] ? [continue] : $key} }]
if { [llength $unplaced] > 0 } {
  error "$lib: [llength $unplaced] measured margins have no arc in the model, [lrange $unplaced 0 3]"
}
set changes [lmap key [dict keys $placed] { expr {[dict get $derated $key] - [dict get $underated $key]} }]
puts [format "handoff_lib: %d input check margins with the derates, %.1f to %.1f ps above the model's" \
  [dict size $placed] [expr {[tcl::mathfunc::min {*}$changes] * 1e3}] [expr {[tcl::mathfunc::max {*}$changes] * 1e3}]]

# The model writes the supply terminals as signal inputs, which no netlist
# port matches. They become pg_pin groups at the corner's voltage.
if { ![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage] } {
  error "$lib has no nom_voltage"
}
set voltage_map ""
foreach {net type} {VDD_AON primary_power VDD_ME primary_power VSS primary_ground} {
  set pin "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
  set pg_pin "pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : $net;\n    }"
  if { [regsub $pin $text $pg_pin text] != 1 } {
    error "$lib: supply pin $net not found once"
  }
  append voltage_map "  voltage_map ($net, [expr {$net == "VSS" ? 0.0 : $voltage}]);\n"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_map" text

# Supplies of the ports
# No port reaches me_core without an AON cell between, so every pin and bus
# is received or driven on VDD_AON.
set related "\\1\n\\2related_power_pin : VDD_AON;\n\\2related_ground_pin : VSS;"
if { [regsub -all {(\n(\s*)direction : (input|output|inout);)} $text $related text] == 0 } {
  error "$lib has no pin directions"
}
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
