# Overlapping TopVia1 arrays of one supply net
#
# The rails' via stacks and the Metal5 straps lie in separate pdngen grids,
# so where a strap is centred on a rail of its own net, the stack's TopVia1
# array sits inside the strap's own array at every TopMetal1 strap. The two
# arrays' cuts are on different grids and merge (TV1.a, TV1.b in the kit's
# deck), so the smaller array goes. The stack still reaches the strap on
# Metal5, and the strap's array takes it up to TopMetal1.
proc remove_nested_top_vias { nets } {
  set block [ord::get_db_block]
  set bin 50000
  set removed 0
  foreach name $nets {
    set vias {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getBlockVia]
        if { $via == "NULL" || [[$via getTopLayer] getName] != "TopMetal1" } {
          continue
        }
        lappend vias $sbox
      }
    }

    # Larger arrays first, indexed by the bins that they cover
    set vias [lsort -command { apply {{a b} {
      expr {[$b getDX] * [$b getDY] - [$a getDX] * [$a getDY] > 0 ? 1 : -1}
    }} } $vias]
    set kept [dict create]
    foreach sbox $vias {
      set inner 0
      for { set bx [expr {[$sbox xMin] / $bin}] } { $bx <= [$sbox xMax] / $bin && !$inner } { incr bx } {
        for { set by [expr {[$sbox yMin] / $bin}] } { $by <= [$sbox yMax] / $bin && !$inner } { incr by } {
          if { ![dict exists $kept $bx,$by] } {
            continue
          }
          foreach other [dict get $kept $bx,$by] {
            if { [$sbox xMin] >= [$other xMin] && [$sbox xMax] <= [$other xMax]
                 && [$sbox yMin] >= [$other yMin] && [$sbox yMax] <= [$other yMax] } {
              set inner 1
              break
            }
          }
        }
      }
      if { $inner } {
        odb::dbSBox_destroy $sbox
        incr removed
        continue
      }
      for { set bx [expr {[$sbox xMin] / $bin}] } { $bx <= [$sbox xMax] / $bin } { incr bx } {
        for { set by [expr {[$sbox yMin] / $bin}] } { $by <= [$sbox yMax] / $bin } { incr by } {
          dict lappend kept $bx,$by $sbox
        }
      }
    }
  }
  return $removed
}
