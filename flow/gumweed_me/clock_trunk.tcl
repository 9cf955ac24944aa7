# Top clock trunk
#
# A root buffer at the clk_core pin drives the ME clock gate directly, so
# that the partition's clock pin sees as little of the top as possible, and
# a tap buffer beside it takes every AON clk_core sink. The gate sits just
# above the partition's clock pin, beside a buffer that drives the pin. The
# tree builder grows only the AON tree and hclk's, and the balance step puts
# a chain in front of the AON tap. Left to itself, the tree builder hung the
# gate at a leaf (1.3 ns to the partition pin) or, allowed the partition's
# insertion delay, spread delay buffers over the AON tree (0.66 to 3.20 ns).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_clock_buffer { name master input x y } {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  return $output
}

set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set root_x [$pin_box xMin]
set root_y [expr {[$pin_box yMin] - round(8.0 * $dbu)}]
set gate [$block findInst u_me_cg.u_cell]
set gate_clock [$gate findITerm CLK]

set aon_sinks [lmap iterm [$clock_net getITerms] { expr {$iterm == $gate_clock ? [continue] : $iterm} }]
set root [add_clock_buffer clk_core_root sg13g2_buf_16 $clock_net $root_x $root_y]
set aon [add_clock_buffer clk_core_aon_tap sg13g2_buf_16 $root [expr {$root_x + round(4.0 * $dbu)}] $root_y]
$gate_clock disconnect
$gate_clock connect $root
foreach iterm $aon_sinks {
  $iterm disconnect
  $iterm connect $aon
}

# Partition clock pin
#
# The kit's only clock gate, sg13g2_slgcp_1, has a drive of 1. Where
# placement left it, 86 um of wire from the partition's clock pin, it drove
# 34 fF to 145.2 ps of slew at typical (run 82). The gate now drives a
# buf_8 just above the pin, and sits beside it in the same row, so the
# gate's wire is short and the buffer's is a few microns. A buf_16 would
# load the gate about as much as the pin does.
set gate_net [[$gate findITerm GCLK] getNet]
set partition_pins [lmap iterm [$gate_net getITerms] { expr {[[$iterm getInst] isBlock] ? $iterm : [continue]} }]
if { [llength $partition_pins] != 1 } {
  error "clk_core trunk: the ME clock gate drives [llength $partition_pins] partition pins, expected one"
}
set partition_pin [lindex $partition_pins 0]
set pin_box [$partition_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set first_row_y [expr {[$pin_box yMax] + round(3.78 * $dbu)}]
set driver_master [[ord::get_db] findMaster sg13g2_buf_8]
set driver_x [expr {$pin_x - [$driver_master getWidth] / 2}]
set partition_net [add_clock_buffer clk_core_partition_driver sg13g2_buf_8 $gate_net $driver_x $first_row_y]
$partition_pin disconnect
$partition_pin connect $partition_net
$gate setLocation [expr {$driver_x + [$driver_master getWidth]}] $first_row_y
$gate setPlacementStatus PLACED

global_connect
puts "clk_core trunk: the ME clock gate on the root, [llength $aon_sinks] AON sinks on the tap"
puts "clk_core trunk: the ME clock gate and a buf_8 above [[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName]"

set clock_tree_nets [list [$aon getName] [[[$block findBTerm hclk] getNet] getName]]
