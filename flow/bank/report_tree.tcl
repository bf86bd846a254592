source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[string match 5_* $stage] || [string match 6_* $stage]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set summary [open $::env(REPORTS_DIR)/${stage}_tree.txt w]
proc note {channel text} {
  puts $text
  puts $channel $text
}

# SLACK
foreach scene {slow fast} {
  foreach side {max min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    set failing [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    note $summary [format "%-5s %-5s worst %8.1f ps  total %12.1f ps  endpoints %6d" $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns $failing]
  }
}

# CLOCK ARRIVALS
# Latency of the rising edge at every register and SRAM clock pin, latest at the slow corner
# and earliest at the fast one.
proc arrival {pin scene side} {
  set best ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* $scene *" " [$path tag] "]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
      set best $time
    }
  }
  $paths finish
  return $best
}

set registers {}
set srams {}
set gates {}
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend srams [get_pins -of_objects $inst -filter "name == clk"]
  } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
    lappend registers [get_pins -of_objects $inst -filter "name == CLK"]
  } elseif {[string match ICG* $name]} {
    lappend gates [get_pins -of_objects $inst -filter "name == CLK"]
  }
}

set latencies [dict create]
foreach scene {slow fast} side {max min} {
  foreach group {registers srams gates} {
    set times {}
    foreach pin [set $group] {
      set time [arrival $pin $scene $side]
      if {$time ne ""} {
        lappend times $time
        dict set latencies $scene [get_full_name $pin] $time
      }
    }
    if {![llength $times]} {
      note $summary [format "%-5s %-9s no clocked pins" $scene $group]
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note $summary [format "%-5s %-9s %6d pins  latency %7.1f to %7.1f ps, mean %7.1f, spread %6.1f" \
      $scene $group [llength $times] $low $high $mean [expr {$high - $low}]]
  }
}

# Latency histogram of the registers at the slow corner, 20 ps bins.
set bins [dict create]
foreach pin $registers {
  set name [get_full_name $pin]
  if {[dict exists $latencies slow $name]} {
    dict incr bins [expr {int([dict get $latencies slow $name] / 20) * 20}]
  }
}
foreach bin [lsort -integer [dict keys $bins]] {
  note $summary [format "  slow %4d ps  %6d" $bin [dict get $bins $bin]]
}

# TREE CELLS
set counts [dict create]
set area [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set kind [expr {[string match clkbuf* $name] || [string match clkload* $name] ? "clock" :
    [string match hold* $name] ? "hold" : [string match SDFH* [$master getName]] ? "flop" : "other"}]
  if {[string match HB* [$master getName]] && $kind ne "hold"} {
    set kind delay
  }
  dict incr counts $kind
  dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + \
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach kind [lsort [dict keys $counts]] {
  note $summary [format "cells %-6s %7d  %9.1f um2" $kind [dict get $counts $kind] [dict get $area $kind]]
}

# HOLD ENDPOINTS
# Failing hold endpoints at each corner by the pin they end on.
foreach scene {slow fast} {
  set pins [dict create]
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set label [expr {[$pin is_top_level_port] ? "port" : [get_property $pin lib_pin_name]}]
    dict incr pins $label
  }
  note $summary "$scene hold misses by pin: $pins"
}
close $summary

report_clock_skew -setup -scenes slow > $::env(REPORTS_DIR)/${stage}_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/${stage}_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/${stage}_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/${stage}_hold_slow.rpt
