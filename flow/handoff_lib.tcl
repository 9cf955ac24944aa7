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
# inputs' checks and the arcs of both pins
set ::clock_tree_built 1
read_flow_constraints
read_spef $build/6_final[expr {$corner == "typ" ? "" : "_$corner"}].spef

set lib $::env(HANDOFF_DIR)/gumweed_me_$corner.lib
write_timing_model -library_name gumweed_me_$corner $lib

# The model writes the supply terminals as signal inputs, which no netlist
# port matches. They become pg_pin groups at the corner's voltage.
set handle [open $lib]
set text [read $handle]
close $handle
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
