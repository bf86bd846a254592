set block [ord::get_db_block]

# ARRIVALS
proc arrival {pin} {
  set clock [lindex [all_clocks] 0]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 1055 "clock balance: the clock does not reach [get_full_name $pin]"
  }
  return [sta::time_sta_ui [expr {[$path arrival] - [$clock time rise]}]]
}

proc update_timing {} {
  global_connect
  estimate_parasitics -placement
  sta::find_timing
}

proc driver_pin {name} {
  foreach iterm [[[[[ord::get_db_block] findInst $name] findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  utl::error FLW 1060 "clock balance: no driver of $name/clk"
}

# The branches' last buffers stand up to a segment away from the pins, so the arrival is read at
# the pin. Its driver's output bounds it: a pin more than 30 ps later would carry the abstract's
# own insertion.
proc partition_arrivals {} {
  update_timing
  set arrivals {}
  foreach name $::partition_clock_pins {
    set driven [arrival [driver_pin $name]]
    set value [arrival [get_pins $name/clk]]
    if {$value - $driven > 30.0} {
      utl::error FLW 1064 [format "clock balance: %s/clk at %.1f ps, %.1f ps after its driver" $name $value [expr {$value - $driven}]]
    }
    dict set arrivals $name $value
  }
  return $arrivals
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A BUFx4 between a pin and its net, at the pin.
proc pad_in_front {iterm} {
  set net [$iterm getNet]
  lassign [centre [$iterm getBBox]] x y
  $iterm disconnect
  $iterm connect [add_buffer $::pad_master $net $x $y]
}

set_propagated_clock [all_clocks]

# PARTITION PINS
# A branch more than 8 ps earlier than the latest, or than 235 ps where the latest is later,
# gets one more BUFx4 in front of its pin. The branches stay within 240 ps where they can.
for {set round 0} {$round < 12} {incr round} {
  set arrivals [partition_arrivals]
  set latest [expr {min(235.0, [tcl::mathfunc::max {*}[dict values $arrivals]])}]
  set padded 0
  dict for {name value} $arrivals {
    if {$latest - $value > 8.0} {
      pad_in_front [[$block findInst $name] findITerm clk]
      incr padded
    }
  }
  if {!$padded} {
    break
  }
}
set arrivals [partition_arrivals]
dict for {name value} $arrivals {
  utl::info FLW 1056 [format "clock balance: %s pin at %.1f ps" $name $value]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
if {$latest > 240.0} {
  utl::warn FLW 1057 [format "clock balance: the latest partition pin is at %.1f ps, past 240 ps" $latest]
}

# TOP REGISTERS
# The top's own flops belong in the partitions' flat window (490 to 560 ps after the die's
# pin), so the west branch is delayed in front of its last buffer by BUFx4 until their mean
# arrival is within 10 ps of REASM_TOP_ARRIVAL.
set target [expr {[info exists ::env(REASM_TOP_ARRIVAL)] ? $::env(REASM_TOP_ARRIVAL) : 540.0}]
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend sinks $pin
  }
}
proc mean_arrival {sinks} {
  update_timing
  set total 0.0
  set early ""
  set late ""
  foreach pin $sinks {
    set value [arrival $pin]
    set total [expr {$total + $value}]
    set early [expr {$early eq "" ? $value : min($early, $value)}]
    set late [expr {$late eq "" ? $value : max($late, $value)}]
  }
  return [list [expr {$total / [llength $sinks]}] $early $late]
}
set root_driver $::top_tree_driver
lassign [mean_arrival $sinks] mean early late
for {set round 0} {$round < 40 && $mean < $target - 10.0} {incr round} {
  pad_in_front $root_driver
  lassign [mean_arrival $sinks] mean early late
}
utl::info FLW 1059 [format "clock balance: %d top registers at %.1f to %.1f ps, mean %.1f ps, after %d delay buffers" \
  [llength $sinks] $early $late $mean $round]
