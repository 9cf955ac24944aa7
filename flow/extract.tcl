# Extraction at the kit's nominal rules, and the corner copies
#
# The rules are nominal only. The signoff command takes max and min RC as
# the nominal capacitance times 1.12 and 0.88, and these copies do the same
# so that repair and the views see the wires as signoff does.
#
# adjust_rc scales the extracted values by the ratio of its factor to the
# one given last, and keeps that last factor for the next extraction in the
# session. A second extraction in the ECO therefore wrote 1.4255 and 1.0
# times nominal where 1.12 and 0.88 were meant (run 48), so the factor goes
# back to 1 after each extraction, and every copy is measured against the
# nominal file before it is used.

proc extract_corners { prefix } {
  global platform_dir
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $prefix.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${prefix}_fast.spef
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0

  set nominal [spef_total_cap $prefix.spef]
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set ratio [expr {[spef_total_cap ${prefix}_$corner.spef] / $nominal}]
    puts [format "extraction %s: %.4f times nominal" $corner $ratio]
    if { abs($ratio - $factor) > 0.001 * $factor } {
      error "${prefix}_$corner.spef holds [format %.4f $ratio] times the nominal capacitance, not $factor"
    }
  }
}

# Sum of every net's total capacitance in a SPEF file
proc spef_total_cap { spef } {
  set total 0.0
  set nets 0
  set handle [open $spef]
  while { [gets $handle line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      set total [expr {$total + [lindex $line 2]}]
      incr nets
    }
  }
  close $handle
  if { $nets == 0 || $total <= 0.0 } {
    error "$spef holds no net capacitance"
  }
  return $total
}

proc read_corner_parasitics { prefix } {
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}
