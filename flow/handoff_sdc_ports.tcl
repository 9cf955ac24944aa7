# One mode's SDC in port terms at one corner, for timing the block from its Liberty model

source $::env(FLOW_DIR)/platform.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set mode_sdc $::env(FLOW_DIR)/../constraints/gumweed_me_$mode.sdc

set threads [sta::thread_count]
read_views [list $corner]
set_thread_count $threads
read_db $build/6_final.odb

# The clock pins get no driving cell, as in the Liberty model, whose arcs
# start at the pin: the chip drives them from its own tree.
set clock_ports {clk_core hclk}
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell { args } {
  set ports [lindex $args end]
  set data_ports [lmap port $ports { expr {[get_name $port] in $::clock_ports ? [continue] : $port} }]
  set_driving_cell_on_all {*}[lrange $args 0 end-1] $data_ports
}
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $build/6_final[expr {$corner == "typ" ? "" : "_$corner"}].spef

# Mean clock arrival at the registers, early and late
#
# The set of registers is the signoff command's (macros left out), and the
# midpoint of the two means must equal its mean_clock_arrival.
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend blocks [$master getName]
    }
  }
}
set early {}
set late {}
foreach pin [all_registers -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] in $blocks } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    continue
  }
  dict lappend early [get_name $clocks] [get_property $pin arrival_min_rise]
  dict lappend late [get_name $clocks] [get_property $pin arrival_max_rise]
}
set arrivals {}
foreach clock [lsort [dict keys $early]] {
  set count [llength [dict get $early $clock]]
  set mean_early [expr {[tcl::mathop::+ {*}[dict get $early $clock]] / $count}]
  set mean_late [expr {[tcl::mathop::+ {*}[dict get $late $clock]] / $count}]
  set mean [mean_clock_arrival $clock]
  if { abs(($mean_early + $mean_late) / 2 - $mean) > 0.0005 } {
    error "$clock: registers' mean arrival [format %.4f [expr {($mean_early + $mean_late) / 2}]] ns, mean_clock_arrival $mean ns"
  }
  dict set arrivals $clock [list $mean $mean_early $mean_late $count]
  puts [format "mean arrival %s %s %s: %.4f ns (early %.4f, late %.4f) over %d registers" \
    $clock $mode $corner $mean $mean_early $mean_late $count]
}
if { [dict size $arrivals] == 0 } {
  error "no register has a propagated clock"
}

# Outputs that the mode holds constant
set constant_outputs {}
foreach port [get_ports *] {
  if { [get_property $port direction] eq "output" && [sta::pin_sim_logic_value [sta::find_pin [get_name $port]]] in {0 1} } {
    lappend constant_outputs [get_name $port]
  }
}

# Data inputs by name, a whole bus as name[*]
set bits {}
foreach port [all_inputs] {
  set name [get_name $port]
  if { $name in $clock_ports } {
    continue
  }
  dict lappend bits [regsub {\[\d+\]$} $name {[*]}] $name
}
set data_inputs {}
dict for {group names} $bits {
  set width [llength [get_ports -quiet $group]]
  lappend data_inputs {*}[expr {$width == [llength $names] ? [list $group] : $names}]
}

# Translation
#
# The mode's SDC is run again, one command at a time, in an interpreter in
# which each constraint writes itself out with its objects by name. Objects
# come back from get_ports and the like as tokens, so that a variable that
# holds a port list still renders as one. Each clock with registers gets two
# virtual clocks for the budgets, one that inputs and one that outputs count
# from, and the budget latencies stand where the mode sources the signoff
# command's helpers.
set objects {}
proc token { kind names } {
  set name "@object[dict size $::objects]"
  dict set ::objects $name [list $kind $names]
  return $name
}

set created {}
set budget_clocks {}

proc render { word { role "" } } {
  if { ![dict exists $::objects $word] } {
    if { [regexp {^[-\w.]+$} $word] } {
      return $word
    }
    return "{$word}"
  }
  lassign [dict get $::objects $word] kind names
  switch $kind {
    ports { return "\[get_ports {[join $names]}\]" }
    inputs { return "\[get_ports {[join $::data_inputs]}\]" }
    outputs { return {[all_outputs]} }
    clocks {
      if { $role eq "real" } {
        set names [lmap name $names { expr {$name in $::created ? $name : [continue]} }]
      }
      return "\[get_clocks {[join $names]}\]"
    }
    budget {
      if { $role ni {inputs outputs} } {
        error "at_mean_arrival's clock $names is used outside set_input_delay and set_output_delay"
      }
      return ${names}_$role
    }
    default {
      set ::internal 1
      return "\[get_$kind {[join $names]}\]"
    }
  }
}

proc emit { command args } {
  set role [dict get {set_input_delay inputs set_output_delay outputs set_propagated_clock real} $command]
  lappend ::lines [join [concat $command [lmap word $args { render $word $role }]]]
}

proc emit_plain { command args } {
  foreach word $args {
    if { [dict exists $::objects $word] && [lindex [dict get $::objects $word] 0] eq "inputs" } {
      lappend ::lines "# The clock pins get no driving cell, since the chip's tree drives them and" \
        "# the Liberty model's arcs start at the pin."
    }
  }
  lappend ::lines [join [concat $command [lmap word $args { render $word }]]]
}

proc create_clock_port_terms { args } {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  if { [lsearch -exact $args -waveform] >= 0 || ![string is double -strict $period] } {
    error "create_clock $args: only -name, -period and a port are translated"
  }
  lappend ::lines [join [concat create_clock [lmap word $args { render $word }]]]
  lappend ::created $name
  if { [dict exists $::arrivals $name] } {
    foreach role {inputs outputs} {
      lappend ::lines "create_clock -name ${name}_$role -period $period"
    }
    lappend ::budget_clocks $name
  }
}

interp create -safe mode_sdc
mode_sdc eval { set ::clock_tree_built 1 }
mode_sdc alias create_clock create_clock_port_terms
foreach command {set_input_delay set_output_delay set_propagated_clock} {
  mode_sdc alias $command emit $command
}
foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
                 set_max_delay set_min_delay set_false_path set_multicycle_path} {
  mode_sdc alias $command emit_plain $command
}
mode_sdc alias source apply { { path } {
  if { [file tail $path] ne "sdc.tcl" } {
    error "source $path: only the signoff command's SDC helpers are known"
  }
  set ::helper 1
} }
mode_sdc alias at_mean_arrival apply { { clock } {
  if { $clock ni $::budget_clocks } {
    error "at_mean_arrival $clock: no such clock with registers"
  }
  return [list -clock [token budget $clock]]
} }
mode_sdc alias get_ports apply { { patterns } {
  foreach pattern $patterns {
    if { [llength [get_ports -quiet $pattern]] == 0 } {
      error "get_ports $pattern matches no port"
    }
  }
  return [token ports $patterns]
} }
mode_sdc alias get_clocks apply { { names } {
  set found {}
  foreach name $names {
    if { $name ni $::created } {
      error "get_clocks $name: no such clock"
    }
    lappend found $name {*}[expr {$name in $::budget_clocks ? [list ${name}_inputs ${name}_outputs] : {}}]
  }
  return [token clocks $found]
} }
mode_sdc alias all_clocks apply { {} {
  set found {}
  foreach name $::created {
    lappend found $name {*}[expr {$name in $::budget_clocks ? [list ${name}_inputs ${name}_outputs] : {}}]
  }
  return [token clocks $found]
} }
mode_sdc alias all_inputs apply { {} { token inputs {} } }
mode_sdc alias all_outputs apply { {} { token outputs {} } }
foreach kind {pins cells nets} {
  mode_sdc alias get_$kind apply { { kind names } { token $kind $names } } $kind
}

# Budget latencies, in place of the helpers' paragraph
proc budget_paragraph { } {
  set text {
    "# Budget clocks"
    "# Port budgets count from the mean clock arrival at the block's registers,"
    "# measured at this corner on the final database from an ideal edge at the"
    "# clock pin, where the Liberty model's arcs start. As in sign-off, a budget"
    "# counts from the late arrival for setup and the early one for hold, on"
    "# inputs and outputs alike. The timer takes a capturing clock's -min latency"
    "# for setup, so each output clock carries its late figure as -min."
  }
  foreach clock $::budget_clocks {
    lassign [dict get $::arrivals $clock] mean mean_early mean_late count
    lappend text [format "#   %s: mean %.4f ns (early %.4f, late %.4f) over %d registers" $clock $mean $mean_early $mean_late $count]
  }
  foreach clock $::budget_clocks {
    lassign [dict get $::arrivals $clock] mean mean_early mean_late
    lappend text [format "set_clock_latency -min %.4f \[get_clocks %s_inputs\]" $mean_early $clock]
    lappend text [format "set_clock_latency -max %.4f \[get_clocks %s_inputs\]" $mean_late $clock]
    lappend text [format "set_clock_latency -min %.4f \[get_clocks %s_outputs\]" $mean_late $clock]
    lappend text [format "set_clock_latency -max %.4f \[get_clocks %s_outputs\]" $mean_early $clock]
  }
  return $text
}

# The mode's SDC, paragraph by paragraph
set handle [open $mode_sdc]
set paragraphs [regsub -all {\n\s*\n+} [string trim [read $handle]] "\x00"]
close $handle
set output {}
set constants_placed 0
foreach paragraph [split $paragraphs "\x00"] {
  set lines {}
  set commands 0
  set internal 0
  set helper 0
  set pending ""
  foreach line [split $paragraph \n] {
    if { $pending eq "" && [string match "#*" [string trim $line]] } {
      lappend lines $line
      continue
    }
    append pending $line \n
    if { [info complete $pending] } {
      if { [catch { mode_sdc eval $pending } message] } {
        error "$mode_sdc: [string trim $pending]: $message"
      }
      incr commands
      set pending ""
    }
  }
  if { $pending ne "" } {
    error "$mode_sdc: command left open: [string trim $pending]"
  }
  set emitted [lsearch -all -inline -not -glob $lines "#*"]

  if { $helper } {
    if { [llength $emitted] > 0 } {
      error "$mode_sdc: the paragraph that sources the helpers also sets constraints"
    }
    lappend output [join [budget_paragraph] \n]
  } elseif { $internal } {
    if { [llength [lsearch -all $emitted {*get_ports*}]] > 0 } {
      error "$mode_sdc: a paragraph names pins inside the block and ports together"
    }
    set text [list [lindex $lines 0] \
      "# Case analysis inside the block has no port-terms form, and the Liberty" \
      "# model carries no logic. The outputs that it holds constant are cut at the end."]
    lappend output [join $text \n]
    set constants_placed 1
  } elseif { [llength $emitted] > 0 || $commands == 0 } {
    lappend output [join $lines \n]
  }
}

if { [llength $constant_outputs] > 0 } {
  set text {
    "# Outputs held constant"
    "# These outputs are constant in this mode, which the Liberty model cannot"
    "# show, since it carries no logic."
  }
  lappend text "set_false_path -to \[get_ports {[join [lsort -dictionary $constant_outputs]]}\]"
  lappend output [join $text \n]
} elseif { $constants_placed } {
  error "$mode_sdc: case analysis inside the block leaves no output constant"
}

# The first paragraph is the mode's title line
set title [lindex $output 0]
if { ![regexp {^# gumweed_me, ([^\n]+)$} $title -> description] } {
  error "$mode_sdc does not begin with its title line"
}
set header [list "# gumweed_me, $description, $corner corner, in port terms" \
  "# Written by flow/handoff_sdc_ports.tcl from constraints/gumweed_me_$mode.sdc, for timing the" \
  "# block from gumweed_me_$corner.lib. It names ports and clocks only."]
set sdc $::env(HANDOFF_DIR)/sdc/gumweed_me_${mode}_${corner}_ports.sdc
set handle [open $sdc w]
puts $handle [join [concat [list [join $header \n]] [lrange $output 1 end]] \n\n]
close $handle
puts "wrote $sdc"
