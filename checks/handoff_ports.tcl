# The hand-off Liberty model of gumweed_me timed with one mode's port-terms SDC at one corner (sta -exit)
#   CHECK_HANDOFF_DIR       the views, as make handoff writes them
#   CHECK_MODE              func, me_off or shift
#   CHECK_CORNER            slow, typ or fast
#   CHECK_SIGNOFF_REPORT    the top's report.json from the signoff command
#   CHECK_SIGNOFF_NAME      the name of that run's configuration
#   CHECK_PORTS_WORK        a folder for the wrapper netlist

proc fail { message } {
  puts "handoff FAIL: $message"
  exit 1
}

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file { path } {
  if { ![file exists $path] || [file size $path] == 0 } {
    fail "$path is missing or empty"
  }
  return $path
}

set handoff [need CHECK_HANDOFF_DIR]
set mode [need CHECK_MODE]
set corner [need CHECK_CORNER]
set work [need CHECK_PORTS_WORK]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if { ![dict exists $corner_names $corner] } {
  fail "corner $corner is not slow, typ or fast"
}
set signoff_corner [dict get $corner_names $corner]
set session "$mode $corner"

# Signoff figures: the worst slack of each check kind in this mode and
# corner, and where its path starts
set handle [open [need_file [need CHECK_SIGNOFF_REPORT]]]
set report [read $handle]
close $handle
set signoff_name [need CHECK_SIGNOFF_NAME]
if { ![regexp "\n \"name\": \"$signoff_name\",\n" $report] || ![regexp {\n "top": "gumweed_me",\n} $report] } {
  fail "$session: the signoff report is not from configuration $signoff_name with top gumweed_me"
}
set signoff {}
foreach kind {setup recovery output_setup hold removal output_hold} {
  set item $kind/$mode/$signoff_corner
  set found [regexp -all -inline "\"name\": \"[string map {/ \\/} $item]\",\\s*\"status\": \"\\w+\",\\s*\"text\": \"(\[^\"\]*)\"" $report]
  if { [llength $found] != 2 } {
    fail "$session: [expr {[llength $found] / 2}] slack items $item in the signoff report, not one"
  }
  if { ![regexp {^(-?[0-9.]+(?:e[-+]?[0-9]+)?) ns \(at least [^)]*\), (\S+) to (\S+)$} [lindex $found 1] -> slack start] } {
    fail "$session: unparsed signoff item $item: [lindex $found 1]"
  }
  dict set signoff $kind [list $slack $start]
}

# The SDC: one constraint a line, ports and clocks only
set sdc [need_file $handoff/sdc/gumweed_me_${mode}_${corner}_ports.sdc]
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set commands {create_clock set_clock_latency set_clock_uncertainty set_propagated_clock set_timing_derate
              set_case_analysis set_driving_cell set_load set_input_delay set_output_delay
              set_max_delay set_min_delay set_false_path set_multicycle_path}
set port_patterns {}
set virtual_clocks {}
set latencies {}
set number 0
foreach line $lines {
  incr number
  set text [string trim $line]
  if { $text eq "" || [string match "#*" $text] } {
    continue
  }
  if { [regexp {get_pins|get_cells|get_nets|-reference_pin|all_registers} $text] } {
    fail "$session: [file tail $sdc] line $number names an object inside the block: $text"
  }
  set bare [regsub -all {\[(get_ports|get_clocks) \{[^{}$;]+\}\]|\[get_clocks \w+\]|\[all_outputs\]} $text {}]
  if { [lindex [split $text] 0] ni $commands || [regexp {[\[\]$;\\]} $bare] || ![info complete $text] } {
    fail "$session: [file tail $sdc] line $number is not understood: $text"
  }
  foreach {match patterns} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $text] {
    lappend port_patterns {*}$patterns
  }
  if { [regexp {^create_clock -name (\S+) -period \S+( \[get_ports \{[^\}]+\}\])?$} $text -> clock source] } {
    if { $source eq "" } {
      lappend virtual_clocks $clock
    }
  } elseif { [lindex [split $text] 0] eq "create_clock" } {
    fail "$session: [file tail $sdc] line $number is not understood: $text"
  }
  if { [regexp {^set_clock_latency (?:-(min|max) )?\S+ \[get_clocks \{?([^\]\} ]+)\}?\]$} $text -> side clock] } {
    foreach bound [expr {$side eq "" ? {min max} : $side}] {
      dict set latencies $clock $bound 1
    }
  }
}

# Budgets count from the mean clock arrival, so every virtual clock needs it
if { [llength $virtual_clocks] == 0 } {
  fail "$session: [file tail $sdc] has no virtual clock for the port budgets"
}
foreach clock $virtual_clocks {
  foreach bound {min max} {
    if { ![dict exists $latencies $clock $bound] } {
      fail "$session: virtual clock $clock has no -$bound latency in [file tail $sdc]"
    }
  }
}

# Kit cells for the drivers, and the model in a netlist of its own
read_liberty [need_file [need FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$signoff_corner.lib]
set model gumweed_me_$corner
read_liberty [need_file $handoff/$model.lib]
set cell [lindex [get_lib_cells -quiet $model/gumweed_me] 0]
if { $cell eq "" } {
  fail "$model.lib holds no cell gumweed_me"
}
set declarations {}
set connections {}
set names {}
foreach lib_pin [get_lib_pins $model/gumweed_me/*] {
  if { [$lib_pin is_bus_bit] || [$lib_pin is_pwr_gnd] } {
    continue
  }
  set name [get_name $lib_pin]
  set range ""
  if { [$lib_pin is_bus] } {
    set bits {}
    set members [$lib_pin member_iterator]
    while { [$members has_next] } {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
      lappend bits $bit
    }
    $members finish
    set range "\[[lindex $bits 0]:[lindex $bits end]\] "
  }
  lappend names $name
  lappend declarations "  [get_property $lib_pin direction] $range$name;"
  lappend connections "    .${name}($name)"
}
file mkdir $work
set wrapper $work/chip_$corner.v
set handle [open $wrapper w]
puts $handle "module chip ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  gumweed_me u_block (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
if { [catch { link_design chip } message] } {
  fail "link_design: $message"
}

foreach pattern $port_patterns {
  if { [llength [get_ports -quiet $pattern]] == 0 } {
    fail "$session: [file tail $sdc] names port $pattern, which $model.lib does not have"
  }
}
sta::redirect_string_begin
set status [catch { read_sdc $sdc } message]
set warnings [sta::redirect_string_end]
if { $status } {
  fail "$session: read_sdc [file tail $sdc]: $message"
}
if { [regexp -line {^Warning.*$} $warnings warning] } {
  fail "$session: read_sdc [file tail $sdc]: $warning"
}

# Worst slack of each port: inputs at the model's check arcs, outputs at the port
set worst {}
foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  if { $direction eq "input" } {
    set end [get_pins u_block/$name]
    set group inputs
  } else {
    set end $port
    set group outputs
  }
  foreach side {max min} {
    set path [lindex [find_timing_paths -to $end -path_delay $side] 0]
    if { $path eq "" } {
      continue
    }
    dict lappend worst $group,$side [list [get_property $path slack] $name]
  }
}

# Comparison
#
# An output's worst slack is the signoff item output_setup or output_hold. An
# input's is the worst setup or recovery item (hold or removal) when that
# item's path starts at a port. When it starts inside the block, the items
# bound the ports' worst from below, and from above where one starts at a port.
set problems {}
set largest 0.0
foreach {group side kinds label} {
  inputs max {setup recovery} "input setup"
  inputs min {hold removal} "input hold"
  outputs max {output_setup} "output setup"
  outputs min {output_hold} "output hold"
} {
  if { ![dict exists $worst $group,$side] } {
    fail "$session: no $label path in the model"
  }
  lassign [lindex [lsort -real -index 0 [dict get $worst $group,$side]] 0] slack port
  set lower ""
  set upper ""
  set source ""
  foreach kind $kinds {
    lassign [dict get $signoff $kind] value item_start
    if { $lower eq "" || $value < $lower } {
      set lower $value
    }
    if { [llength [get_ports -quiet $item_start]] == 1 || $group eq "outputs" } {
      if { $upper eq "" || $value < $upper } {
        set upper $value
        set source "$kind/$mode/$signoff_corner from $item_start"
      }
    }
  }
  if { $upper ne "" && $upper == $lower } {
    set difference [expr {abs($slack - $upper)}]
    set text [format "%s %+.4f ns at %s against the signoff command's %+.4f (%s), difference %.1f ps" \
      $label $slack $port $upper $source [expr {$difference * 1000}]]
  } else {
    set difference [expr {max(0.0, $lower - $slack, $upper eq "" ? 0.0 : $slack - $upper)}]
    set text [format "%s %+.4f ns at %s against the signoff command's %+.4f to %s (worst paths start inside the block), %.1f ps outside" \
      $label $slack $port $lower [expr {$upper eq "" ? "any" : [format %+.4f $upper]}] [expr {$difference * 1000}]]
  }
  puts "  $session: $text"
  set largest [expr {max($largest, $difference)}]
  if { $difference > 0.010 } {
    lappend problems $label
  }
}

# The five worst ports of each group, for the log
foreach key [lsort [dict keys $worst]] {
  set ranked [lsort -real -index 0 [dict get $worst $key]]
  puts "  $key: [join [lmap entry [lrange $ranked 0 4] { format "%s %+.4f" [lindex $entry 1] [lindex $entry 0] }] {, }]"
}

if { [llength $problems] > 0 } {
  fail "$session: [join $problems {, }] more than 10 ps from the signoff figures (largest [format %.1f [expr {$largest * 1000}]] ps), [file tail $sdc] on $model.lib"
}
puts [format "handoff ports: %s, input and output setup and hold within %.1f ps of the signoff figures, %s on %s.lib" \
  $session [expr {$largest * 1000}] [file tail $sdc] $model]
