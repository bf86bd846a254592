set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4
set first_bit 20

# CHAIN ORDER
# Flops are grouped by the clock gate (or clock net) that drives them, since gated branches of the tree arrive
# at other times than the free one and a chain that hops between them needs hold buffers. Within a group they
# are taken in columns 20 um wide, up one column and down the next, and the whole order is cut into four chains
# of equal length. Every second group runs east to west, because the ingress entries each span the spine and
# a jump back to the west end missed the functional mode's setup at SI by 250 ps.
set column [expr {20 * $dbu}]
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set flops {}
set ordinal 0
foreach clock_net [lsort -dictionary [dict keys $groups]] {
  set keyed {}
  foreach inst [dict get $groups $clock_net] {
    lassign [$inst getLocation] x y
    set index [expr {$x / $column}]
    if {$ordinal % 2} {
      set index [expr {-$index}]
    }
    set along [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $along $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend flops [lindex $entry 2]
  }
  incr ordinal
}
set length [expr {int(ceil([llength $flops] / double($chains)))}]

proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Synthesis drives a tied port through a buffer, so the tie and its buffer are removed net by
# net back from the port. Left in, the buffer drove a dead net that kept the port's name, and
# the netlist written from the database had two drivers on scan_out[20] to [23].
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
}

# STITCH
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order "# chain position instance (each stage inverts: SI to QN of SDFH)"
for {set chain 0} {$chain < $chains} {incr chain} {
  set bit [expr {$first_bit + $chain}]
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # The flop nearest scan_out ends the chain, because the functional mode times that port
  # path against 400 ps.
  set box [[$block findBTerm "scan_out\[$bit\]"] getBBox]
  set nearest ""
  foreach flop $members {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  set members [concat [lsearch -all -inline -not -exact $members $nearest] [list $nearest]]

  set previous [net_of_port $block "scan_in\[$bit\]"]
  set position 0
  foreach flop $members {
    puts $order "$bit $position [$flop getName]"
    incr position
    [$flop findITerm SI] connect $previous
    set output_pin [$flop findITerm QN]
    if {[$output_pin getNet] eq "NULL"} {
      $output_pin connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output_pin getNet]
  }

  # The RTL ties the top's own scan outputs low: the tie gives way to the chain's last flop.
  set output [$block findBTerm "scan_out\[$bit\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  remove_dead_driver $tied
  puts "Scan chain $bit: [llength $members] flops"
}
close $order

# SUPPLY
# Cells that placement inserted join the supply nets here, not only in the final report.
global_connect
