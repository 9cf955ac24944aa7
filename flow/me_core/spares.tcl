# me_core spare cells: on VDD_ME in both channels

set spare_supply VDD_ME

# Channels from the SRAM rows found by their bottom edges: R1 on the south
# edge, R2 and R3 back to back, and the row-above SRAM inside channel B.
# Channel A lies between R1 and R2, channel B north of R3. The vector band
# is shorter than the current banks, and the rows over it join channel B.
set macro_rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict lappend macro_rows [[$inst getBBox] yMin] $inst
  }
}
set bottoms [lsort -integer [dict keys $macro_rows]]
if { [llength $bottoms] != 4 || [lmap y [lrange $bottoms 0 2] { llength [dict get $macro_rows $y] }] ne {5 5 5} } {
  error "expected three SRAM rows of five and the row-above SRAM, found bottoms $bottoms"
}
lassign $bottoms r1 r2 r3
set core [$block getCoreArea]
set r1_top [tcl::mathfunc::max {*}[lmap inst [dict get $macro_rows $r1] { [$inst getBBox] yMax }]]
set r3_top [tcl::mathfunc::max {*}[lmap inst [dict get $macro_rows $r3] { [$inst getBBox] yMax }]]
set spare_regions [list \
  [list a [$core xMin] $r1_top [$core xMax] $r2] \
  [list b [$core xMin] $r3_top [$core xMax] [$core yMax]]]
foreach inst [dict get $macro_rows $r3] {
  set box [$inst getBBox]
  if { [$box yMax] < $r3_top } {
    lappend spare_regions [list b [$box xMin] [$box yMax] [tcl::mathfunc::min [$core xMax] [$box xMax]] $r3_top]
  }
}
