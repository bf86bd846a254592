set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INGRESS BUFFER IN THE MARGINS
# Along the spine, the buffer's write bus, its read bus and the spine beat ran side by side,
# about 1,000 east-west nets in an 11.7 um channel. The entries and their read logic are
# split by bit instead. The low half of the beat goes into the north margin over bank 0 and
# the high half into the south margin under bank 2, each with its bits of the spine
# register. Neither stretch carries an outbound bus. The spine register's outputs then
# cross the bank on M7 to the bank pins at the spine, a top-to-partition path with 450 ps
# of budget, where the read path into the register has none to spare.
proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Entry clocks: the outputs of the entries' own clock gates.
set entry_clocks {}
foreach inst [$block getInsts] {
  if {[regexp {gen_entry\\?\[\d+\\?\]\.u_gate} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    dict set entry_clocks [[[$inst findITerm GCLK] getNet] getName] 1
  }
}
if {[dict size $entry_clocks] != 12} {
  utl::error FLW 981 "ingress regions: found [dict size $entry_clocks] entry clock gates, expected 12"
}

# Beat position of each spine flop: data 0 to 255, then descriptor, end and start.
set half_bits 161
set cones {}
set selects {}
set users {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_flop $inst]} {
    continue
  }
  if {[regexp {ig_data\\?\[(\d+)\\?\]} $name -> bit]} {
  } elseif {[regexp {ig_desc\\?\[(\d+)\\?\]} $name -> bit]} {
    set bit [expr {256 + $bit}]
  } elseif {[string match *ig_eop* $name]} {
    set bit 320
  } elseif {[string match *ig_sop* $name]} {
    set bit 321
  } else {
    continue
  }
  set side [expr {$bit < $half_bits ? "north" : "south"}]

  # Back from D through the read logic to the entry flops.
  set members [list $inst]
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }
    if {[is_flop $driver]} {
      if {[dict exists $entry_clocks [[[$driver findITerm CLK] getNet] getName]]} {
        lappend members $driver
      } else {
        dict set selects [$driver getName] 1
      }
      continue
    }
    lappend members $driver
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend nets [$pin getNet]
      }
    }
  }
  set members [lsort -unique [lmap member $members {$member getName}]]
  foreach member $members {
    dict lappend users $member $side
  }
  dict set cones $name [list $side $members]
}
if {[dict size $cones] != 322} {
  utl::error FLW 982 "ingress regions: found [dict size $cones] spine beat flops, expected 322"
}

# READ SELECT
# Each read select register drives its entry's read gates in both margins, which lie a bank
# apart on either side of bank 0 and bank 2, and buffers over a bank have no row within
# reach. Synthesis's buffers on those nets go, and each register gets a copy for the south
# margin, so that each half's select tree stays in its margin.
set sides [dict create north {} south {}]
set entries 0
set removed 0
dict for {name cone} $cones {
  lassign $cone side members
  foreach member_name $members {
    set member [$block findInst $member_name]
    if {$member eq "NULL"} {
      continue
    }
    if {[llength [dict get $users $member_name]] == 1} {
      dict lappend sides $side $member
      if {[is_flop $member]} {
        incr entries
      }
    } elseif {[string match BUF* [[$member getMaster] getName]]} {
      set input [[$member findITerm A] getNet]
      set output [[$member findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $member
      odb::dbNet_destroy $output
      incr removed
    } else {
      utl::error FLW 986 "ingress regions: $member_name ([[$member getMaster] getName]) serves both halves"
    }
  }
}

set south_side {}
foreach member [dict get $sides south] {
  dict set south_side [$member getName] 1
}
set copies 0
foreach name [dict keys $selects] {
  if {![regexp {read_select\\?\[(\d+)\\?\]} $name -> index]} {
    utl::error FLW 987 "ingress regions: $name drives the read logic but is no read select register"
  }
  set source [$block findInst $name]
  set copy [odb::dbInst_create $block [$source getMaster] "u_ingress/read_select_south\\\[$index\\\]"]
  foreach pin {CLK D SE} {
    [$copy findITerm $pin] connect [[$source findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "u_ingress/read_select_south_n\\\[$index\\\]"]
  [$copy findITerm QN] connect $net
  foreach iterm [[[$source findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $south_side [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  dict lappend sides north $source
  dict lappend sides south $copy
  incr copies
}
if {$copies != 12} {
  utl::error FLW 988 "ingress regions: $copies read select registers copied, expected 12"
}
global_connect
utl::info FLW 989 "ingress regions: $removed select buffers removed, $copies read select registers copied"
if {$entries != 13 * 322} {
  utl::error FLW 983 "ingress regions: $entries entry and spine flops in the read cones, expected [expr {13 * 322}]"
}

# Each region is the rows of one margin between the west strip and the channel.
set core [$block getCoreArea]
foreach side {north south} bank {u_bank0 u_bank2} {
  set box [[$block findInst $bank] getBBox]
  set low [$core yMax]
  set high [$core yMin]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {($side eq "north" && [$row_box yMin] >= [$box yMax]) || ($side eq "south" && [$row_box yMax] <= [$box yMin])} {
      set low [expr {min($low, [$row_box yMin])}]
      set high [expr {max($high, [$row_box yMax])}]
    }
  }
  if {$high <= $low} {
    utl::error FLW 984 "ingress regions: no rows in the $side margin"
  }
  set region [odb::dbRegion_create $block ingress_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
  set group [odb::dbGroup_create $region ingress_$side]
  set area 0.0
  foreach inst [dict get $sides $side] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  set region_area [expr {([$box xMax] - [$box xMin]) * double($high - $low) / $dbu / $dbu}]
  utl::info FLW 985 [format "ingress regions: %d cells (%.0f um2) in the %s margin, %.0f um2 of rows (%.0f%%)" \
    [llength [dict get $sides $side]] $area $side $region_area [expr {100.0 * $area / $region_area}]]
}
