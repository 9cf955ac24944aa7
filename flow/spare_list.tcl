# Spare-cell list of a level for the hand-off: name, cell, origin, orientation
# and supply of each spare cell in the final database

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SPARE_LIST) w]
puts $out "name,cell,x_um,y_um,orientation,supply"
set count 0
foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getInsts]] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  set supply ""
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL" } {
      set supply [[$iterm getNet] getName]
    }
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $supply]
  incr count
}
close $out
if { $count == 0 } {
  error "no spare cells in $::env(SPARE_DB)"
}
puts "spare cells listed: $count"
