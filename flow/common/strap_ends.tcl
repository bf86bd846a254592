# STRAP ENDS
# pdngen runs each M5 strap to the edge of the core, past its outermost via. Such a stub carries
# no current, and on a partition's south edge it stands beside the pins' M5 tracks: in bank-r3
# the router's wires from two pins touched VSS stubs (sign-off's only LVS short) and most of the
# last 43 router violations lay there. Each M5 strap of the supplies is cut back to its
# outermost vias, where the stub is at least 0.1 um long. A strap with no via is left as it is.
proc trim_strap_ends {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set stub [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set trimmed 0
  set cut 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      # Vias that reach the layer, by their left edge.
      set vias [dict create]
      set straps {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer} {
            dict lappend vias [$sbox xMin] $sbox
          }
        } elseif {[$sbox getTechLayer] eq $layer && [$sbox getWireShapeType] eq "STRIPE"
                  && [$sbox getDY] > [$sbox getDX]} {
          lappend straps $sbox
        }
      }
      foreach strap $straps {
        set x0 [$strap xMin]
        set x1 [$strap xMax]
        set y0 [$strap yMin]
        set y1 [$strap yMax]
        set low ""
        set high ""
        dict for {left boxes} $vias {
          if {$left < $x0 || $left > $x1} {
            continue
          }
          foreach via $boxes {
            if {[$via xMax] > $x1 || [$via yMax] < $y0 || [$via yMin] > $y1} {
              continue
            }
            if {$low eq "" || [$via yMin] < $low} {
              set low [$via yMin]
            }
            if {$high eq "" || [$via yMax] > $high} {
              set high [$via yMax]
            }
          }
        }
        if {$low eq ""} {
          continue
        }
        # Only a stub of at least 0.1 um goes; a via set back by its enclosure stays covered.
        set new_y0 [expr {$low - $y0 >= $stub ? $low : $y0}]
        set new_y1 [expr {$y1 - $high >= $stub ? $high : $y1}]
        if {$new_y0 == $y0 && $new_y1 == $y1} {
          continue
        }
        incr cut [expr {($new_y0 - $y0) + ($y1 - $new_y1)}]
        odb::dbSBox_destroy $strap
        odb::dbSBox_create $swire $layer $x0 $new_y0 $x1 $new_y1 STRIPE
        incr trimmed
      }
    }
  }
  utl::info FLW 1041 [format "strap ends: %d %s straps cut back to their outermost vias, %.3f um in all" \
    $trimmed $layer_name [expr {$cut / double([$block getDbUnitsPerMicron])}]]
  return $trimmed
}
