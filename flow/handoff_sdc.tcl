# One mode's SDC for the chip, as the timer resolves it on the final netlist

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/extract.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)

set threads [sta::thread_count]
read_views {slow fast}
set_thread_count $threads
read_db $build/6_final.odb

# Parasitics first: the port delays count from the register nearest the mean
# clock arrival, which is measured on the extracted tree when the SDC is read
read_corner_parasitics $build/6_final
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/gumweed_me_$mode.sdc

# The chip has no copy of the signoff command's SDC helpers, so the file is
# written out resolved: every port delay names its reference register's
# clock pin, and no Tcl is left in it
set sdc $::env(HANDOFF_DIR)/sdc/gumweed_me_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc.body
set body [open $sdc.body]
set text [read $body]
close $body
file delete $sdc.body
set out [open $sdc w]
puts $out "# gumweed_me, $mode mode, written by flow/handoff_sdc.tcl from constraints/gumweed_me_$mode.sdc"
puts $out "# Pins are those of gumweed_me.v. Port delays count from the clock pin of the"
puts $out "# register nearest the block's mean clock arrival (-reference_pin)."
puts -nonewline $out $text
close $out
