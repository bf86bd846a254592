# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own, which arrived apart from the
# registers that talk to them. Their clock pins leave the net here and join the register
# tree once it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 1001 "SRAM clock: [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 1002 "SRAM clock: [expr {[llength $::sram_clocks] / 2}] macro clock pins held off the tree"

# CLOCK GATE SPLIT
# Every register hangs one stage below the tree's leaves. Each clock gate is split into
# clones of ICGx5, one for every cluster of at most 13 of its registers, placed at the
# cluster's centre, and the free registers get a BUFx12 for each cluster of at most 24. A
# cluster is also split while its half perimeter exceeds 30 um. The tree is then built over
# these drivers alone. Both drivers are LVT, like the tree: at the slow corner a gate clone
# then takes its cluster in 26 to 43 ps, and a free buffer in 30 to 43 ps. In RVT, clusters
# cut by count alone reached 75 um across and took up to 77 ps with a 73 ps edge. With a tree
# of its own under each gate (the tree builder's default), the gates were clocked 220 ps
# ahead of their registers, and the builder put 230 ps of delay buffers in front of the free
# registers. ICGx8DC would drive twice the cluster, but its enable setup is 110 ps at the
# slow corner against 60 ps for ICGx5. Clusters come from halving a register set at the
# median of its longer side.
set gate_most 13
set free_most 24
set span_most [ord::microns_to_dbu 30.0]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]

proc split_cluster {pins most span} {
  set keyed {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend keyed [list $x $y $pin]
  }
  set xs [lmap entry $keyed {lindex $entry 0}]
  set ys [lmap entry $keyed {lindex $entry 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $most && $dx + $dy <= $span} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $keyed]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 2}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 2}]
  return [concat [split_cluster $low $most $span] [split_cluster $high $most $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set ::gate_nets {}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set pins [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set inputs {}
  foreach pin {CLK ENA SE} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }
  set index 0
  foreach cluster [split_cluster $pins $gate_most $span_most] {
    if {$index == 0} {
      set clone $gate
      $gate swapMaster $gate_master
      set net $output
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_split$index"]
      foreach {pin input} $inputs {
        [$clone findITerm $pin] connect $input
      }
      set net [odb::dbNet_create $block "[$output getName]_split$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach pin $cluster {
        $pin disconnect
        $pin connect $net
      }
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach pin $cluster {
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $clone setPlacementStatus PLACED
    lappend ::gate_nets $net
    incr index
  }
}

# FREE REGISTERS
set root [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set pins {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend pins $iterm
  }
}
set buffers 0
foreach cluster [split_cluster $pins $free_most $span_most] {
  set buffer [odb::dbInst_create $block $buffer_master "clock_leaf_buffer_$buffers"]
  [$buffer findITerm A] connect $root
  set net [odb::dbNet_create $block "clock_leaf_$buffers"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach pin $cluster {
    $pin disconnect
    $pin connect $net
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
  $buffer setPlacementStatus PLACED
  lappend ::gate_nets $net
  incr buffers
}

foreach net $::gate_nets {
  cts::set_skip_clock_nets $net
}
utl::info FLW 1005 "clock gates: [llength $gates] split into [expr {[llength $gates] + $clones}], free registers under $buffers buffers"
