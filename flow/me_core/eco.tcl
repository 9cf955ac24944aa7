# me_core ECO edits
#
# The balance step works on estimated wires. On the routed and extracted
# tree the SRAM clock pins came 0.54 ns ahead of the registers' mean, so
# they are trimmed again here.
source $::env(FLOW_DIR)/me_core/clock_pins.tcl
puts "ECO SRAM clock buffers: [trim_sram_clocks 6 extracted clk_eco_sram_delay]"

# An SRAM output with several loads (the row-above store feeds the candidate
# generator directly) drove up to 82 fF against the macro's 64 fF limit, and
# repair left it, so a buf_4 at the pin takes all its loads
set sram_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [[$iterm getMTerm] getIoType] != "OUTPUT" || [llength [$net getITerms]] < 3 } {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if { $load != $iterm } {
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    set box [$iterm getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $loads \
      -location [list [um [$box xMin]] [um [$box yMin]]] \
      -buffer_name eco_sram_out_$sram_buffers -net_name eco_sram_out_${sram_buffers}_net
    incr sram_buffers
  }
}
puts "ECO SRAM output buffers: $sram_buffers"
