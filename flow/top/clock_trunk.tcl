set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TRUNK
# From the clock pin at the middle of the south edge the trunk rises through the channel
# between the bank columns to a hub at the spine. Six branches leave the hub along the spine,
# to the middle of each bank's edge, to the middle of the release's west edge, and to the root
# of the builder's tree of the top's own flops in the west strip. Every branch is a chain of
# SLVT BUFx16f 120 um apart, the first at the
# pin, so that the BUFx2 that drives the pin sees a short stub. With BUFx12 45 um apart the
# release's pin was 585 ps after the die's pin (RVT, 12 stages of about 45 ps), with SLVT
# BUFx16f 120 um apart 480 ps, of which 115 ps before the first buffer 88 um up the channel.
set segment_um [expr {[info exists ::env(REASM_TRUNK_SEGMENT)] ? $::env(REASM_TRUNK_SEGMENT) : 120.0}]
set trunk_cell [expr {[info exists ::env(REASM_TRUNK_CELL)] ? $::env(REASM_TRUNK_CELL) : "BUFx16f_ASAP7_75t_SL"}]
set ::segment [expr {round($segment_um * $dbu)}]
set ::trunk_master [[ord::get_db] findMaster $trunk_cell]
set ::pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set ::trunk_index 0

proc add_buffer {master input x y} {
  set name "clock_trunk_$::trunk_index"
  incr ::trunk_index
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers along a path of corner points, one segment apart, the last at the path's end. A leg
# shorter than 10 um gets no buffer of its own.
proc run_path {input points} {
  set net $input
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    lassign $previous x0 y0
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length < 10.0 * [ord::microns_to_dbu 1.0]} {
      continue
    }
    set count [expr {max(1, int(ceil($length / double($::segment))))}]
    for {set step 1} {$step <= $count} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
      set net [add_buffer $::trunk_master $net $x $y]
    }
    set previous $point
  }
  return $net
}

# Length of a path of corner points
proc path_length {points} {
  set length 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# A branch to a partition's pin: count buffers spread evenly along the path, the pin driven over
# the last segment.
proc run_branch {input points count} {
  set length [path_length $points]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set distance [expr {$length * $step / double($count + 1)}]
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
      set leg [path_length [list $start $end]]
      if {$distance <= $leg && $leg > 0} {
        lassign $start x0 y0
        lassign $end x1 y1
        set net [add_buffer $::trunk_master $net [expr {$x0 + ($x1 - $x0) * $distance / $leg}] \
          [expr {$y0 + ($y1 - $y0) * $distance / $leg}]]
        break
      }
      set distance [expr {$distance - $leg}]
    }
  }
  return $net
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set ::top_tree_roots [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $::top_tree_roots] != 1} {
  utl::error FLW 1058 "clock trunk: the clock pin feeds [llength $::top_tree_roots] tree roots, not one"
}
lassign [centre [$clock_port getBBox]] port_x port_y
set core [$block getCoreArea]
set port_y [expr {max($port_y, [$core yMin])}]
set north [[$block findInst u_bank0] getBBox]
set south [[$block findInst u_bank2] getBBox]
set hub_y [expr {([$north yMin] + [$south yMax]) / 2}]

set start [add_buffer $::trunk_master $port_net $port_x $port_y]
set hub [run_path $start [list [list $port_x $port_y] [list $port_x $hub_y]]]

# PARTITION BRANCHES
# Every branch gets the buffers that the longest one needs to keep its segments within one
# segment length, and the pin is driven over the last segment. With the last buffer at the pin,
# as run_path places it, the release's branch had three 94 um segments and a stub, and its pin
# came 259 ps after the die's pin against the 240 ps that the partitions' views were built for.
set branches {}
foreach name $::partition_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  lassign [centre [$pin getBBox]] pin_x pin_y
  dict set branches $name [list [list $port_x $hub_y] [list $pin_x $hub_y] [list $pin_x $pin_y]]
}
set longest [tcl::mathfunc::max {*}[lmap points [dict values $branches] {path_length $points}]]
set branch_buffers [expr {max(1, int(ceil($longest / double($::segment))) - 1)}]
set ::branch_ends {}
dict for {name points} $branches {
  set end [run_branch $hub $points $branch_buffers]
  [[$block findInst $name] findITerm clk] connect $end
  dict set ::branch_ends $name $end
}

# TOP REGISTERS
# The builder puts the root of the top's tree in the west strip beside its registers and drives
# it from the pin through a chain of its own wire repeaters over 450 um, which made the root
# 661 ps late. The chain is taken out, and a sixth branch runs west along the spine from the
# hub to the roots that it fed.
set roots {}
set repeaters {}
set pending $::top_tree_roots
while {[llength $pending]} {
  set load [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {![string match wire* [[$load getInst] getName]]} {
    lappend roots $load
    continue
  }
  set repeater [$load getInst]
  lappend repeaters $repeater
  foreach iterm [[[$repeater findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending $iterm
    }
  }
}
set xs {}
set ys {}
foreach root $roots {
  lassign [centre [[$root getInst] getBBox]] x y
  lappend xs $x
  lappend ys $y
  $root disconnect
}
foreach repeater $repeaters {
  set output [[$repeater findITerm Y] getNet]
  [$repeater findITerm A] disconnect
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $output
}
set root_x [tcl::mathfunc::min {*}$xs]
set root_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
set west_end [run_path $hub [list [list $port_x $hub_y] [list $root_x $hub_y] [list $root_x $root_y]]]
foreach root $roots {
  $root connect $west_end
}
foreach iterm [$west_end getITerms] {
  if {[$iterm isOutputSignal]} {
    set ::top_tree_driver [[$iterm getInst] findITerm A]
  }
}
utl::info FLW 1062 "clock trunk: [llength $repeaters] of the builder's repeaters removed, [llength $roots] tree roots on the west branch"

utl::info FLW 1054 [format "clock trunk: %d buffers from the pin to the hub and its six branches" $::trunk_index]
