# TREE BUFFERS
# The tree builder puts a branch's buffer where the branch starts. Where the branch's sinks lie
# far to one side, as the outbound registers at the bank's east edge do, the buffer then drove
# its 16 leaf buffers over 70 to 100 um of wire and took up to 126 ps at the slow corner. Every
# tree buffer whose loads' centre lies more than 30 um away moves to that centre, so that the
# long wire carries one load instead of sixteen. The root and the first level stay where the
# builder put them: moved, the release's first-level buffers left the root's BUFx12 to drive
# their 54 um branches, and its registers came 17 ps later.
set block [ord::get_db_block]
set far [ord::microns_to_dbu 30.0]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [regexp {^clkbuf_[01]_} [$inst getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set centre_x [expr {$sum_x / $loads}]
  set centre_y [expr {$sum_y / $loads}]
  if {abs($centre_x - $x) + abs($centre_y - $y) > $far} {
    $inst setLocation $centre_x $centre_y
    incr moved
  }
}
utl::info FLW 1008 "tree buffers: $moved moved to their loads' centre"

# WIDE BRANCHES
# A buffer above the leaf buffers drives 11 to 19 of them over a region up to 90 x 115 um,
# and at the slow corner its wire alone took up to 34 ps to the farthest leaf buffer, with a
# 64 ps edge. Every such net whose loads span more than 60 um of half perimeter is split at
# the median of its longer side, and a copy of its buffer, fed from the same net, drives
# the second half. Each buffer then stands at the centre of its own half.
set wide [ord::microns_to_dbu 60.0]
set splits 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set pins [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set leaves [lmap pin $pins {expr {[string match clkbuf_leaf_* [[$pin getInst] getName]] ? $pin : [continue]}}]
  if {[llength $leaves] < 4} {
    continue
  }
  set keyed {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend keyed [list $x $y $pin]
  }
  set xs [lmap entry $keyed {lindex $entry 0}]
  set ys [lmap entry $keyed {lindex $entry 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $wide} {
    continue
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $keyed]
  set half [expr {[llength $sorted] / 2}]
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_half"]
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  set net [odb::dbNet_create $block "[$output getName]_half"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] driver [list $inst $copy] {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry x y pin
      incr sum_x $x
      incr sum_y $y
      if {$driver eq $copy} {
        $pin disconnect
        $pin connect $net
      }
    }
    $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $driver setPlacementStatus PLACED
  }
  incr splits
}
utl::info FLW 1010 "wide branches: $splits split in two"

# SHORT BRANCHES
# The tree builder hangs a cluster that lies alone near a branch straight on that branch's
# net, a stage above the leaf buffers, and its registers came 35 to 55 ps ahead of the rest.
# Such gate clones and free buffers get a BUFx24 in front of them, one for all of them on a
# net, placed at their centre.
set drivers {}
set deepest 0
set nets [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net level
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clock_leaf_buffer_* [$inst getName]]} {
      lappend drivers [list $level $net $iterm]
      set deepest [expr {max($deepest, $level)}]
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
    }
  }
}
set short [dict create]
foreach driver $drivers {
  lassign $driver level net iterm
  if {$level < $deepest} {
    dict lappend short [$net getName] $iterm
  }
}
set stage_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set lifted 0
set index 0
dict for {net_name pins} $short {
  set buffer [odb::dbInst_create $block $stage_master "clock_stage_buffer_$index"]
  [$buffer findITerm A] connect [$block findNet $net_name]
  set net [odb::dbNet_create $block "clock_stage_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  incr lifted [llength $pins]
  incr index
}
utl::info FLW 1009 "short branches: $lifted drivers under $index added buffers"

# SRAM CLOCK PINS
# Each SRAM gets a BUFx16f of its own at its clock pin, fed from the tree net nearest it that
# feeds the register clusters, so that it sits at the registers' depth. Its clock pin takes
# 25 fF, as much as a whole cluster, and on a cluster's own net it made that cluster 75 ps
# late. A BUFx12 took 38 to 48 ps into that pin at the slow corner, and the bank's latest
# SRAMs came 5 ps after its latest registers.
set feeds {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set net [[$inst findITerm CLK] getNet]
  } elseif {[string match BUF* $master]} {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set drives_registers 0
    foreach iterm [$output getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set drives_registers 1
        break
      }
    }
    if {!$drives_registers} {
      continue
    }
    set net [[$inst findITerm A] getNet]
  } else {
    continue
  }
  if {$net ne "NULL"} {
    dict set feeds [$net getName] $net
  }
}

set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set index 0
foreach {name net_name} $::sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {feed_name feed} $feeds {
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $feed
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1003 "SRAM clock: no register cluster feed for $name"
  }
  set buffer [odb::dbInst_create $block $buffer_master "clock_macro_buffer_$index"]
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block "clock_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [$inst getBBox]
  set gap [ord::microns_to_dbu 0.3]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - [$buffer_master getWidth] - $gap}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 1004 [format "SRAM clock: %s on %s, feed driver %.1f um away" $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
  incr index
}

# CLOCK ROOT
# The tree builder puts the root buffer at the centre of the tree, 25 um from the clock pin,
# where the port's edge behind the BUFx2 that drives it came to 58 ps against the 60 ps
# limit. The buffer moves to the pin.
set clock_port [$block findBTerm clk]
set loads [lmap iterm [[$clock_port getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $loads] == 1} {
  set root_buffer [[lindex $loads 0] getInst]
  set port_box [$clock_port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$root_buffer getMaster] getWidth], [$port_box xCenter]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$root_buffer getMaster] getHeight], [$port_box yCenter]))}]
  $root_buffer setLocation $x $y
  $root_buffer setPlacementStatus PLACED
}

# TREE SUPPLIES
# The tree's cells are connected before they are marked do-not-touch, which global_connect
# skips. This comes ahead of the estimate, which an edit of the netlist leaves out of step
# (EST-0104).
global_connect

# PORT BUDGETS
# The budgets count from the mean clock arrival, which exists only now that the tree is
# built, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(REASM_SDC)
estimate_parasitics -placement

# CLOCK BUFFERS
# The tree's buffers are kept out of repair. In the first run with this tree, repair swapped
# the flavour of 64 of them to speed single paths and spread the registers' arrivals from 73
# to 174 ps. The gates need no such mark, since no other gate is allowed in their place.
set clock_buffers 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    $inst setDoNotTouch 1
    incr clock_buffers
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
utl::info FLW 1007 "clock buffers: $clock_buffers kept out of repair"

# REPAIR
# The gate clones share their gate's enable and test enable, which then drive up to 28 pins
# that placement never buffered. Setup repair is bounded, because in the second run it held
# at -140 ps for 1,000 moves without gain, and the hold repair after it matters more.
repair_design_helper
repair_timing_helper -setup -max_iterations 300
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# CLOCK NETS
# The tree's own nets, those that drive only clock buffers, are routed at double spacing on M5
# and M6, at the minimum width. The kit's deck allows no M5 or M6 shape whose width across is
# an even multiple of the layer's minimum (rules M5.W.3 and M6.W.3), and the technology's width
# tables allow nothing between the minimum and five times it. Double-width M5 stubs broke those
# rules where they joined two stacked vias or the clk port's minimum-width pin (bank-r4: 9
# markers on three nets, and the router's own 'Rect Only' markers on the same stubs when they
# were routed again), and a double-width M6 trunk wire broke M6.W.3 (release-r6: 2 markers on
# clknet_3_6_0_clk). Leaf nets keep the default rule. They are hundreds of short nets that
# each took three M5 tracks, and over the RAM column, where M3 is blocked, the router had to
# take the rule off them again to reduce congestion. The rule goes on after repair, which can
# stop on nets that carry one (ODB-0445).
create_ndr -name clock_double -spacing {M5:M6 *2}
set rule [$block findNonDefaultRule clock_double]
if {$rule eq "NULL"} {
  set rule [[ord::get_db_tech] findNonDefaultRule clock_double]
}
set trunks 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set buffers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    } else {
      incr others
    }
  }
  if {$others == 0} {
    $net setNonDefaultRule $rule
    incr trunks
  }
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
utl::info FLW 1006 "clock nets: $trunks trunk nets at double spacing"

# SUPPLY
global_connect
