# SCAN STITCH
# Four chains from scan_in[i] to scan_out[i], stitched once the cells are globally placed.
# Flops are grouped by the clock net that drives them, so that a chain hops between branches
# of the tree only where one group ends. Branches arrive apart after the tree, and each such
# hop needs hold buffers. The groups follow a serpentine of their centres over bands of rows,
# the flops of each group a serpentine of their own, and the whole order is cut into four
# runs of equal length. SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]
set group_band [ord::microns_to_dbu 20.0]
set flop_band [ord::microns_to_dbu 10.0]
set groups {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    set clock_name [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    dict lappend groups $clock_name $inst
  }
}

set centres {}
dict for {clock_name members} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set row [expr {$sum_y / [llength $members] / $group_band}]
  lappend centres [list $row [expr {$row % 2 ? -$x : $x}] $clock_name]
}
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]

set flops {}
foreach centre $centres {
  set keyed {}
  foreach inst [dict get $groups [lindex $centre 2]] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $flop_band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName]]
  }
  lappend flops {*}[lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
}
set count [llength $flops]
if {$count < 4} {
  utl::error FLW 951 "scan stitch: only $count scan flops"
}

proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes a net that drives nothing, with its drivers and, in turn, their unloaded inputs.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# Moves the member nearest a port to the start (0) or the end of the list.
proc move_nearest {block members port where} {
  set box [[$block findBTerm $port] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach name $members {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set members [lsearch -all -inline -not -exact $members $best]
  if {$where eq "end"} {
    return [concat $members [list $best]]
  }
  return [concat [list $best] $members]
}

set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  set first [expr {$chain * $count / 4}]
  set last [expr {($chain + 1) * $count / 4 - 1}]
  lappend chains [lmap entry [lrange $flops $first $last] {lindex $entry 2}]
}

# CHAIN ENDS
# The scan pins stand together, so the outer chains' own flops are far from them. The flop
# nearest each scan_out pin, taken from any chain, ends that chain, because the port keeps
# its 150 ps budget in the functional mode too. It gets the x4 twin, as the other output
# flops do.
set ends {}
set taken {}
for {set chain 0} {$chain < 4} {incr chain} {
  set candidates {}
  foreach name [concat {*}$chains] {
    if {![dict exists $taken $name]} {
      lappend candidates $name
    }
  }
  set end [lindex [move_nearest $block $candidates "scan_out\[$chain\]" end] end]
  dict set taken $end 1
  lappend ends $end
}
set chains [lmap members $chains {
  lmap name $members {expr {[dict exists $taken $name] ? [continue] : $name}}
}]
set db [ord::get_db]
for {set chain 0} {$chain < 4} {incr chain} {
  set end [lindex $ends $chain]
  lset chains $chain [concat [lindex $chains $chain] [list $end]]
  set inst [$block findInst $end]
  regsub {x[123]_} [[$inst getMaster] getName] {x4_} strong
  $inst swapMaster [$db findMaster $strong]
}

set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order "# chain position instance (each stage inverts: SI to QN of SDFH)"
for {set chain 0} {$chain < 4} {incr chain} {
  set members [lindex $chains $chain]

  # The flop nearest scan_in takes the start of the chain, so that the port path stays
  # short even in the functional mode.
  set members [move_nearest $block [lrange $members 0 end-1] "scan_in\[$chain\]" 0]
  lappend members [lindex $chains $chain end]

  set previous [net_of_port $block "scan_in\[$chain\]"]
  set position 0
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $order "$chain $position [$inst getName]"
    incr position
  }

  # The RTL ties scan_out low. The port leaves that net and joins the last flop's output.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
}
close $order

# PORT BUFFERS
# The flow buffers the ports before global placement, when the scan ports have no load yet,
# so each chain's ends get a buffer of their own here, beside the port: scan_in[i] drives
# only the buffer, and scan_out[i] is driven only by one. Without them the first flop's scan
# input hung straight on the port, where hold repair inserts nothing, and its hold missed at
# every corner (bank-r9 -38.3 ps on scan_in[3], release-r11 -19.8 ps on scan_in[1]); and
# sign-off counted the ports as meeting logic unbuffered.
proc port_buffer {block port_name side} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set label [string map {[ "" ] ""} $port_name]
  set buffer [odb::dbInst_create $block $master "${label}_port_buffer"]
  set inner [odb::dbNet_create $block "${label}_buffered"]
  if {$side eq "in"} {
    # The port keeps its net; the loads move to the buffer's output.
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  # Beside the port, inside the core; detailed placement legalizes it.
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

for {set chain 0} {$chain < 4} {incr chain} {
  port_buffer $block "scan_in\[$chain\]" in
  port_buffer $block "scan_out\[$chain\]" out
}
utl::info FLW 953 "scan stitch: a buffer beside each of the 8 scan ports"
utl::info FLW 952 "scan stitch: $count flops of [dict size $groups] clock nets in four chains, order in $::env(RESULTS_DIR)/scan_chains.txt"

# SUPPLY
# Cells that placement inserted (port buffers, timing-driven buffers) join the supply nets
# here. The stock flow connects them only in its final report, so every database from
# placement onwards would otherwise carry unconnected supply pins.
global_connect
