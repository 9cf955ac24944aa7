# Extraction at the kit's nominal rules, and the corner copies
#
# The rules are nominal only. The signoff command takes max and min RC as
# the nominal capacitance times 1.12 and 0.88, and these copies do the same
# so that repair and the views see the wires as signoff does.

proc extract_corners { prefix } {
  global platform_dir
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $prefix.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef ${prefix}_fast.spef
}

proc read_corner_parasitics { prefix } {
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}
