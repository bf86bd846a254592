foreach master $::partition_masters {
  $master setType BLOCK
}

# CLOCK RULE
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr kept
  }
}
if {$kept != $::clock_rule_nets} {
  utl::error FLW 974 "clock rule: $kept nets carry it after global route, $::clock_rule_nets before"
}
utl::info FLW 975 "clock rule: $kept clock nets at double spacing after global route"

# PARTITION EDGES ON THE ROUTER'S GRID
# die.tcl put each partition's west edge 0.08 to 0.33 um into a 0.57 um global-route cell, so that
# its pins can be reached from the cell west of it. This holds only on the grid the router used.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid_x [[$block getGCellGrid] getGridX]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set west [[$inst getBBox] xMin]
  set cell_west [lindex $grid_x 0]
  foreach x $grid_x {
    if {$x <= $west} {
      set cell_west $x
    }
  }
  set offset [expr {double($west - $cell_west) / $dbu}]
  if {$offset < 0.08 || $offset > 0.33} {
    utl::error FLW 977 [format "%s: west edge at %.3f um lies %.3f um into its global-route cell, not 0.08 to 0.33" \
      [$inst getName] [expr {double($west) / $dbu}] $offset]
  }
  utl::info FLW 978 [format "%s: west edge %.3f um into its global-route cell" [$inst getName] $offset]
}
