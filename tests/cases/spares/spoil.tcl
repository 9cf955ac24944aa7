# One spoiled copy of a level's database for the spare-cell check

read_db $::env(SPOIL_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The first spare gate of the plan's second group
set group_gates [lsort [lmap inst [$block getInsts] {
  expr {[regexp {^spare_[a-z]+01_nand2_1_} [$inst getName]] ? [$inst getName] : [continue]} }]]
if { [llength $group_gates] == 0 } {
  error "no spare nand2 in group 01"
}
set spare [$block findInst [lindex $group_gates 0]]

# odb itself refuses to remove a held cell or move a fixed one, so each case
# first takes off what a careless script would
switch -- $::env(SPOIL_CASE) {
  missing {
    $spare setDoNotTouch 0
    odb::dbInst_destroy $spare
  }
  moved {
    $spare setPlacementStatus PLACED
    lassign [$spare getLocation] x y
    $spare setLocation [expr {$x + round(4.8 * $dbu)}] $y
    $spare setPlacementStatus FIRM
  }
  connected {
    # Its output onto the first net of the design that has a driver
    foreach net [$block getNets] {
      if { ![$net isSpecial] && ![string match spare_* [$net getName]] && [$net getFirstOutput] ne "NULL" } {
        break
      }
    }
    $spare setDoNotTouch 0
    [$spare findITerm Y] connect $net
  }
  resized {
    $spare setDoNotTouch 0
    $spare swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
  }
  default {
    error "no case $::env(SPOIL_CASE)"
  }
}
puts "spoiled [lindex $group_gates 0]: $::env(SPOIL_CASE)"
write_db $::env(SPOIL_OUT)
