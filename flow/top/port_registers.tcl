set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WEST STRIP
# The top's own logic stands in the west strip: the flops that capture in_*, the one that
# drives in_credit with the logic in front of it, and the rest of the ingress (target tag,
# the register that drives banks 0 and 2, the credit count). The port paths then keep within
# the 400 ps budget and no channel holds anything but repeaters. The region is one rectangle
# between the west edge and the bank halos, because global placement spreads a region's
# cells over its bounding box without regard to the partitions.
proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set flops {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match in_* $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set nets [list [$bterm getNet]]

  # Output: the flop behind at most two repeaters.
  if {[$bterm getIoType] eq "OUTPUT"} {
    set net [lindex $nets 0]
    for {set level 0} {$level < 3} {incr level} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[is_flop $driver]} {
        lappend flops $driver
        lappend outputs $driver
        break
      }
      if {![is_repeater $driver]} {
        break
      }
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set net [$pin getNet]
        }
      }
    }
    continue
  }

  # Inputs: the flops behind at most one repeater.
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          lappend flops $inst
        } elseif {[is_repeater $inst]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
}
set flops [lsort -unique $flops]
if {[llength $flops] < 300} {
  utl::error FLW 991 "west port registers: found [llength $flops] flops on in_*, expected the whole ingress beat"
}

# The logic that feeds the output register, back to the registers it starts from, joins
# them: in_credit depends on the dispatch state, and the credit loop must not cross the die.
set cone {}
foreach flop $outputs {
  lappend cone [[$flop findITerm D] getNet]
}
set members $flops
set seen {}
while {[llength $cone]} {
  set net [lindex $cone 0]
  set cone [lrange $cone 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend members $inst
    if {![is_flop $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend cone [$pin getNet]
        }
      }
    }
  }
}
# The reset registers join them, so that the tree of the top's own flops stays in the strip.
# Their copies for the partitions each drive one long wire, which has 820 ps of the cycle.
foreach inst [$block getInsts] {
  if {[regexp {^(u_ingress[./]|reset_)} [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend members $inst
  }
}
set flops [lsort -unique $members]

# The strip ends where the rows beside bank 2 end, at its halo.
set bank [[$block findInst u_bank2] getBBox]
set core [$block getCoreArea]
set east 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin] && [$box yMin] >= [$bank yMin] && [$box yMax] <= [$bank yMax]} {
    set east [expr {max($east, [$box xMax])}]
  }
}
if {$east == 0 || $east >= [$bank xMin]} {
  utl::error FLW 993 "west port registers: no rows between the west edge and bank 2"
}
set region [odb::dbRegion_create $block west_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $east [$core yMax]
set group [odb::dbGroup_create $region west_ports]
foreach inst $flops {
  $group addInst $inst
}
utl::info FLW 992 [format "west port registers: %d cells in the west strip, %.2f um wide" [llength $flops] \
  [expr {($east - [$core xMin]) / double($dbu)}]]
