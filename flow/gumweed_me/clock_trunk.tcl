# Top clock trunk
#
# A root buffer at the clk_core pin drives the ME clock gate directly, so
# that the partition's clock pin sees as little of the top as possible, and
# a tap buffer beside it takes every AON clk_core sink. The tree builder
# grows only the AON tree and hclk's, and the balance step puts a chain in
# front of the AON tap. Left to itself, the tree builder hung the gate at a
# leaf (1.3 ns to the partition pin) or, allowed the partition's insertion
# delay, spread delay buffers over the AON tree (0.66 to 3.20 ns).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]

proc add_clock_buffer { name input x y } {
  global block root_master
  set buffer [odb::dbInst_create $block $root_master $name]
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
set gate_clock [[$block findInst u_me_cg.u_cell] findITerm CLK]

set aon_sinks [lmap iterm [$clock_net getITerms] { expr {$iterm == $gate_clock ? [continue] : $iterm} }]
set root [add_clock_buffer clk_core_root $clock_net $root_x $root_y]
set aon [add_clock_buffer clk_core_aon_tap $root [expr {$root_x + round(4.0 * $dbu)}] $root_y]
$gate_clock disconnect
$gate_clock connect $root
foreach iterm $aon_sinks {
  $iterm disconnect
  $iterm connect $aon
}
global_connect
puts "clk_core trunk: the ME clock gate on the root, [llength $aon_sinks] AON sinks on the tap"

set clock_tree_nets [list [$aon getName] [[[$block findBTerm hclk] getNet] getName]]
