# gumweed_me spare cells: on VDD_AON in the always-on strip

set spare_supply VDD_AON

# The strip: the rows north of me_core
set partition [$block findInst u_core]
if { $partition eq "NULL" } {
  error "no me_core instance u_core"
}
set core [$block getCoreArea]
set spare_regions [list [list aon [$core xMin] [[$partition getBBox] yMax] [$core xMax] [$core yMax]]]
