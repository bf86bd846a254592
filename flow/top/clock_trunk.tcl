set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION TRUNK
# From the clock pin at the middle of the south edge the trunk rises through the channel
# between the bank columns to a hub at the spine. Five branches leave the hub along the spine
# and end at the partitions' clock pins: up or down to the middle of each bank's edge, and
# east to the middle of the release's west edge. Every branch is a chain of BUFx12 one segment
# apart, on the rows of the channel and the spine, and the shorter branches are then padded
# until every partition pin sees the clock at the same time, at most 240 ps after the die's
# pin at the slow corner.
set ::segment [expr {round(45.0 * $dbu)}]
set ::trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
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

# Buffers along a path of corner points, one segment apart, the last at the path's end.
proc run_path {input points} {
  set net $input
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    lassign $previous x0 y0
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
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

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
lassign [centre [$clock_port getBBox]] port_x port_y
set north [[$block findInst u_bank0] getBBox]
set south [[$block findInst u_bank2] getBBox]
set hub_y [expr {([$north yMin] + [$south yMax]) / 2}]

set hub [run_path $port_net [list [list $port_x $port_y] [list $port_x $hub_y]]]
set ::branch_ends {}
foreach name $::partition_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set end [run_path $hub [list [list $port_x $hub_y] [list $pin_x $hub_y] [list $pin_x $pin_y]]]
  $pin connect $end
  dict set ::branch_ends $name $end
}
utl::info FLW 1054 "partition clock: $::trunk_index trunk buffers from the pin to the hub and five branches"

# ARRIVALS
proc arrival {pin} {
  set clock [lindex [all_clocks] 0]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 1055 "partition clock: the clock does not reach [get_full_name $pin]"
  }
  return [sta::time_sta_ui [expr {[$path arrival] - [$clock time rise]}]]
}

proc partition_arrivals {} {
  global_connect
  estimate_parasitics -placement
  sta::find_timing
  set arrivals {}
  foreach name $::partition_clock_pins {
    dict set arrivals $name [arrival [get_pins $name/clk]]
  }
  return $arrivals
}

set_propagated_clock [all_clocks]

# PADDING
# A branch more than 8 ps early gets one more BUFx4 in front of its pin.
for {set round 0} {$round < 12} {incr round} {
  set arrivals [partition_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set padded 0
  dict for {name value} $arrivals {
    if {$latest - $value > 8.0} {
      set pin [[$block findInst $name] findITerm clk]
      set end [dict get $::branch_ends $name]
      lassign [centre [$pin getBBox]] pin_x pin_y
      $pin disconnect
      set end [add_buffer $::pad_master $end $pin_x $pin_y]
      $pin connect $end
      dict set ::branch_ends $name $end
      incr padded
    }
  }
  if {!$padded} {
    break
  }
}
set arrivals [partition_arrivals]
dict for {name value} $arrivals {
  utl::info FLW 1056 [format "partition clock: %s pin at %.1f ps" $name $value]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
if {$latest > 240.0} {
  utl::warn FLW 1057 [format "partition clock: the latest partition pin is at %.1f ps, past 240 ps" $latest]
}

# TOP REGISTERS
# The top's own flops belong in the partitions' flat window (490 to 560 ps after the die's
# pin), so the tree the builder made for them is delayed at its root by a chain of BUFx4
# until their mean arrival is within 10 ps of REASM_TOP_ARRIVAL.
set target [expr {[info exists ::env(REASM_TOP_ARRIVAL)] ? $::env(REASM_TOP_ARRIVAL) : 525.0}]
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
    lappend roots $iterm
  }
}
if {[llength $roots] != 1} {
  utl::error FLW 1058 "partition clock: the clock port feeds [llength $roots] tree roots besides the trunk, not one"
}
set root [lindex $roots 0]
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend sinks $pin
  }
}
proc mean_arrival {sinks} {
  global_connect
  estimate_parasitics -placement
  sta::find_timing
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $sinks]}]
}
lassign [centre [[$root getInst] getBBox]] root_x root_y
set mean [mean_arrival $sinks]
for {set round 0} {$round < 40 && $mean < $target - 10.0} {incr round} {
  set input [$root getNet]
  $root disconnect
  $root connect [add_buffer $::pad_master $input $root_x $root_y]
  set mean [mean_arrival $sinks]
}
utl::info FLW 1059 [format "partition clock: %d top registers at a mean of %.1f ps after %d delay buffers" \
  [llength $sinks] $mean $round]
