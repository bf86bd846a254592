# The B0 constraints are read in place of the copy that the flow wrote with A0. The port
# budgets count from the mean clock arrival of the built tree, so the SDC is read with the tree
# marked as built and after the routed parasitics: read before them and with ideal clocks
# (the first run on release-r8), port hold read +16 ps where sign-off found -28.4 ps.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# The flow's dont-use list is set by each step's script, and read_db sets none. Without it the
# first run on release-r8 repaired with the HB*xp67 delay cells: 499 HB4xp67 hold buffers and
# 111 HB1xp67 repeaters on long nets, which drove a 436 ps transition after routing.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set rounds [expr {[info exists ::env(B0_ROUNDS)] ? $::env(B0_ROUNDS) : 3}]
set folder $::env(B0_FOLDER)
set path_count [expr {[info exists ::env(B0_PATHS)] ? $::env(B0_PATHS) : 20}]
set hold_margin [expr {[info exists ::env(B0_HOLD_MARGIN)] ? $::env(B0_HOLD_MARGIN) : 5}]
set displacement [expr {[info exists ::env(B0_MAX_DISPLACEMENT)] ? $::env(B0_MAX_DISPLACEMENT) : 5}]
set moved_share [expr {[info exists ::env(B0_MOVED_SHARE)] ? $::env(B0_MOVED_SHARE) : 0.02}]

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc timing_summary {} {
  set summary [dict create]
  dict set summary setup_wns [worst_slack -scene slow -max]
  dict set summary setup_tns [total_negative_slack -scene slow -max]
  foreach corner $::env(CORNERS) {
    dict set summary hold_wns_$corner [worst_slack -scene $corner -min]
    dict set summary hold_tns_$corner [total_negative_slack -scene $corner -min]
  }
  dict set summary slew_violations [sta::max_slew_violation_count]
  dict set summary slew_worst [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]
  return $summary
}

proc is_clean {summary} {
  expr {[dict get $summary setup_tns] >= 0 && [dict get $summary hold_wns_slow] >= 0
    && [dict get $summary hold_wns_fast] >= 0 && [dict get $summary slew_violations] == 0}
}

# Cells with signal pins only: taps, fill and the like do not count.
proc cells {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    dict set found [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc vt_base {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

proc write_list {file items} {
  set channel [open $file w]
  puts $channel $items
  close $channel
}

# Worst paths of one check, each as its pins from the endpoint back, with the instances and
# the nets that it crosses.
proc worst_paths {delay corner count} {
  set found {}
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    # The path's pins run back through the launching register's clock pin into the tree; the
    # clock part is dropped.
    set pins {}
    foreach pin [[$end path] pins] {
      lappend pins $pin
      if {[get_property $pin is_register_clock]} break
    }
    set insts {}
    set nets {}
    foreach pin $pins {
      if {[sta::Pin_is_top_level_port $pin]} continue
      set iterm [sta::sta_to_db_pin $pin]
      lappend insts [[$iterm getInst] getName]
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    set data_delay [expr {([$end data_arrival_time] - [$end source_clk_latency]) * 1e12}]
    lappend found [list $delay $corner [expr {[$end slack] * 1e12}] $data_delay \
      [lmap pin $pins {get_full_name $pin}] [lsort -unique $insts] [lsort -unique $nets]]
  }
  return $found
}

# The same path again: from its start, through every pin between, to its end.
proc retime {delay corner pins} {
  set through {}
  foreach name [lreverse [lrange $pins 1 end-1]] {
    lappend through -through [sta::find_pin $name]
  }
  if {[catch {find_timing_paths -path_delay $delay -scenes $corner -from [sta::find_pin [lindex $pins end]] \
      {*}$through -to [sta::find_pin [lindex $pins 0]]} ends] || ![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [expr {[$end slack] * 1e12}] [expr {([$end data_arrival_time] - [$end source_clk_latency]) * 1e12}]
}

# Nets in each extraction, and their total capacitance.
proc spef_totals {spef} {
  set totals [dict create]
  set names [dict create]
  set channel [open $spef]
  set section ""
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      lassign $line - name total
      if {[dict exists $names $name]} { set name [dict get $names $name] }
      dict set totals $name $total
    } elseif {[regexp {^\*[A-Z]} $line]} {
      set section [expr {[string match {\*NAME_MAP*} $line] ? "map" : ""}]
    } elseif {$section eq "map" && [regexp {^\*[0-9]+\s} $line]} {
      lassign $line key value
      dict set names $key $value
    }
  }
  close $channel
  return $totals
}

# A0
# A0's cells and worst paths, timed on A0's extraction, are kept for every round.
read_parasitics $::env(RESULTS_DIR)/6_final.spef
set a0_cells [cells $block]
set a0_count [dict size $a0_cells]
set a0_paths [concat [worst_paths max slow [expr {10 * $path_count}]] [worst_paths min fast [expr {10 * $path_count}]]]
set a0_totals [spef_totals $::env(B0_A0_SPEF)]
set touched_insts [dict create]
set touched_nets [dict create]
set clean 0
file delete $folder/rounds.tsv

define_process_corner -ext_model_index 0 X

# ROUNDS
# All rounds run in one session: a database written after an ECO route held guides that the next
# session's detailed router could not use ("pin not visited", then a crash).
for {set round 1} {$round <= $rounds} {incr round} {

  set before [timing_summary]
  report_check_types -max_slew -violators > $::env(REPORTS_DIR)/b0_round${round}_slew_before.rpt
  utl::info FLW 1201 "B0 round $round, before: $before"
  if {[is_clean $before]} {
    set clean 1
    utl::info FLW 1202 "B0 round $round: no hold, slew or setup miss left, nothing changed"
    break
  }

  # FROZEN OBJECTS
  # Clock nets and the cells that drive them are do-not-touch, which the resizer leaves alone.
  # The registers and macros that they reach stay free for hold buffers on their data pins, but
  # no register may be resized, and all of them are locked while the legalizer runs.
  set held_nets {}
  set held_insts {}
  set clock_drivers {}
  set clock_sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lappend clock_drivers $inst
        # A clock gate stays free: its scan-enable pin is a data load that repair_design must be
        # able to buffer (RSZ-3006 stopped the first run on release-r8), and the ICG masters are
        # dont-use below, so that it is never resized.
        if {![$inst isDoNotTouch] && ![string match ICG* [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
          lappend held_insts $inst
        }
      } elseif {[$iterm isInputSignal]} {
        lappend clock_sinks $inst
      }
    }
  }
  set_dont_use [get_lib_cells {*/DFF* */SDF* */DHL* */DLL* */ICG*}]

  # REPAIR
  set start [cells $block]
  remove_fillers
  global_route -start_incremental

  # Nets that the repair leaves alone are timed on the extraction (the routed database's in the
  # first round, each round's own after it), and nets that it makes or changes on a placement
  # estimate, so the whole block is estimated and the extraction read over it. With no estimate
  # the resizer times its own nets without wire (EST-0027): on release-r8 it read +0.6 ps of
  # setup after repair, and the routed round -252 ps. The estimate must follow remove_fillers,
  # or repair_design stops with EST-0104. On estimates alone only 24 of the 595 transitions over
  # the limit on the extracted layout showed.
  estimate_parasitics -placement
  read_parasitics $::env(RESULTS_DIR)/6_final.spef
  repair_design -slew_margin 0 -cap_margin 0
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  # RSZ-0064 left 19.8 ps on scan inputs (eco-t2): those get a hold buffer at their pin.
  source flow/common/mend_hold.tcl
  mend_hold eco$round

  # SETUP
  set setup_repair [expr {[info exists ::env(B0_SETUP_REPAIR)] ? $::env(B0_SETUP_REPAIR) : 1}]
  if {$setup_repair && [total_negative_slack -scene slow -max] < 0} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }

  # LEGALIZE
  # Cells that the repair left alone are locked, so that new and resized cells find room first.
  # Only if that fails may unchanged cells shift too, within the same displacement. The clock's
  # cells and sinks stay locked in both passes.
  set repaired [cells $block]
  set clock_cells [dict create]
  foreach inst [concat $clock_drivers $clock_sinks] {
    dict set clock_cells $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start $name]} continue
    if {[dict exists $clock_cells $inst] || [lindex [dict get $start $name] 0] eq [lindex [dict get $repaired $name] 0]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[catch {detailed_placement -max_displacement $displacement} message]} {
    utl::warn FLW 1203 "B0 round $round: legalization with unchanged cells locked failed ($message), trying with only the clock held"
    foreach inst $locked {
      if {![dict exists $clock_cells $inst]} {
        $inst setPlacementStatus PLACED
      }
    }
    detailed_placement -max_displacement $displacement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # CHANGES
  set end_cells [cells $block]
  set added {}
  set resized {}
  set swapped {}
  set moved {}
  set removed {}
  dict for {name place} $start {
    if {![dict exists $end_cells $name]} {
      lappend removed $name
      continue
    }
    set now [dict get $end_cells $name]
    if {[lindex $now 0] ne [lindex $place 0]} {
      if {[vt_base [lindex $now 0]] eq [vt_base [lindex $place 0]]} {
        lappend swapped $name
      } else {
        lappend resized $name
      }
    }
    if {[lrange $now 1 end] ne [lrange $place 1 end]} {
      lappend moved $name
    }
  }
  dict for {name place} $end_cells {
    if {![dict exists $start $name]} {
      lappend added $name
    }
  }
  if {[llength $removed]} {
    utl::error FLW 1204 "B0 round $round: [llength $removed] cells removed ([lrange $removed 0 4] ...), which the ECO does not allow"
  }

  set moved_since_a0 0
  dict for {name place} $a0_cells {
    if {[dict exists $end_cells $name] && [lrange [dict get $end_cells $name] 1 end] ne [lrange $place 1 end]} {
      incr moved_since_a0
    }
  }
  if {$moved_since_a0 > $moved_share * $a0_count} {
    utl::error FLW 1205 [format "B0 round %d: %d of A0's %d cells moved (%.2f%%), over the limit of %.0f%%" \
      $round $moved_since_a0 $a0_count [expr {100.0 * $moved_since_a0 / $a0_count}] [expr {100 * $moved_share}]]
  }

  # ECO ROUTE
  # A Vt swap keeps the footprint and pins, so only nets on added, resized or moved cells lose
  # their wires. The detailed router still routes every net again from its guide: on release-r8
  # 13,102 nets that kept their pins changed capacitance by more than 0.5%.
  set rerouted [dict create]
  foreach name [concat $added $resized $moved] {
    foreach net [signal_nets [$block findInst $name]] {
      if {[$net getSigType] eq "CLOCK"} {
        utl::error FLW 1206 "B0 round $round: clock net [$net getName] would be routed again ($name)"
      }
      dict set rerouted [$net getName] $net
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion

  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }

  set args {}
  if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} { lappend args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
  if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} { lappend args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
  # The router's guide updates are kept in the database: without them, the next round's router
  # found guides that reach no pin on nets of this round, and stopped.
  # The router can stop on a pin with no access point (DRT-1231) on a net whose wires were
  # kept (the first run on release-r8, on a register's scan-enable pin). The wires of each
  # such pin's net are destroyed too and the router runs again, at most three more times.
  set access_nets {}
  set route_command [list detailed_route -output_drc $::env(REPORTS_DIR)/b0_round${round}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -save_guide_updates -verbose 1 {*}$args]
  for {set attempt 1} {1} {incr attempt} {
    set route_log $::env(REPORTS_DIR)/b0_round${round}_route$attempt.log
    set failed [catch {tee -file $route_log $route_command} message]
    if {!$failed} break
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt > 3 || ![llength $pins]} {
      error "B0 round $round: detailed route failed ($message)"
    }
    foreach {- name} $pins {
      # The router names the pin as the database does, brackets escaped.
      set cut [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$cut + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "B0 round $round: detailed route stopped on pin $name, which the database does not name"
      }
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK"} {
        error "B0 round $round: detailed route stopped on clock pin $name"
      }
      utl::warn FLW 1209 "B0 round $round: no access point at $name, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted [$net getName] $net
      lappend access_nets [$net getName]
    }
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 1207 "B0 round $round: $open supply pins on no net"
  }

  # EXTRACTION
  # OpenRCX has no incremental mode, so the whole block is extracted again with A0's rules. The
  # comparison with A0's extraction below is what shows which nets changed.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_final.spef
  file delete $::env(DESIGN_NAME).totCap
  read_parasitics $::env(RESULTS_DIR)/6_final.spef
  set after [timing_summary]
  report_check_types -max_slew -violators > $::env(REPORTS_DIR)/b0_round${round}_slew_after.rpt

  set b0_totals [spef_totals $::env(RESULTS_DIR)/6_final.spef]

  # TOUCHED SINCE A0
  foreach name [concat $added $resized $swapped $moved] {
    dict set touched_insts $name 1
  }
  dict for {name net} $rerouted {
    dict set touched_nets $name 1
  }

  set signal_nets 0
  set a0_total 0.0
  set b0_total 0.0
  set shifted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    incr signal_nets
  }
  dict for {name total} $b0_totals {
    set b0_total [expr {$b0_total + $total}]
    if {[dict exists $a0_totals $name] && ![dict exists $touched_nets $name]} {
      set old [dict get $a0_totals $name]
      if {$old > 0 && abs($total - $old) > 0.005 * $old} {
        incr shifted
      }
    }
  }
  dict for {name total} $a0_totals {
    set a0_total [expr {$a0_total + $total}]
  }

  # UNTOUCHED PATHS
  # The worst A0 paths of each check that pass no touched cell or net, timed again on this
  # extraction. A move over 0.5% of the data delay is flagged.
  set rows {}
  foreach check {max min} {
    set count 0
    foreach path $a0_paths {
      lassign $path delay corner slack data_delay pins insts nets
      if {$delay ne $check || $count >= $path_count} continue
      set hit 0
      foreach inst $insts { if {[dict exists $touched_insts $inst]} { set hit 1 } }
      foreach net $nets { if {[dict exists $touched_nets $net]} { set hit 1 } }
      if {$hit} continue
      incr count
      set now [retime $delay $corner $pins]
      if {$now eq ""} {
        lappend rows [list $check $corner [lindex $pins 0] $slack $data_delay - - - - lost]
        continue
      }
      lassign $now new_slack new_delay
      set change [expr {$new_delay - $data_delay}]
      set share [expr {$data_delay > 0 ? 100.0 * $change / $data_delay : 0.0}]
      lappend rows [list $check $corner [lindex $pins 0] $slack $data_delay $new_slack $new_delay $change $share \
        [expr {abs($share) > 0.5 ? "over" : "ok"}]]
    }
  }

  # REPORT
  set report [open $::env(REPORTS_DIR)/b0_round${round}.rpt w]
  puts $report "B0 round $round"
  puts $report ""
  puts $report [format "%-28s %10s %10s" figure before after]
  dict for {key value} $before {
    puts $report [format "%-28s %10.1f %10.1f" $key $value [dict get $after $key]]
  }
  puts $report ""
  puts $report [format "cells added %d, resized %d, Vt-swapped %d, moved %d in this round" \
    [llength $added] [llength $resized] [llength $swapped] [llength $moved]]
  puts $report [format "cells moved since A0: %d of %d (%.3f%%, limit %.0f%%)" \
    $moved_since_a0 $a0_count [expr {100.0 * $moved_since_a0 / $a0_count}] [expr {100 * $moved_share}]]
  puts $report [format "nets routed again in this round: %d of %d signal nets (%.2f%%)" \
    [dict size $rerouted] $signal_nets [expr {100.0 * [dict size $rerouted] / max(1, $signal_nets)}]]
  puts $report "detailed route attempts: $attempt, nets routed again for DRT-1231: [llength $access_nets] $access_nets"
  puts $report "cells moved in this round: [lrange $moved 0 49][expr {[llength $moved] > 50 ? " ..." : ""}]"
  puts $report ""
  puts $report [format "extraction: %d nets against %d signal nets (%.2f%% covered)" \
    [dict size $b0_totals] $signal_nets [expr {100.0 * [dict size $b0_totals] / max(1, $signal_nets)}]]
  puts $report [format "extraction: total capacitance %.5g against A0's %.5g (%+.2f%%)" \
    $b0_total $a0_total [expr {100.0 * ($b0_total - $a0_total) / max(1e-9, $a0_total)}]]
  puts $report "extraction: $shifted untouched nets changed capacitance by more than 0.5%"
  puts $report ""
  puts $report "untouched paths against A0's extraction (ps)"
  puts $report [format "%-5s %-5s %-48s %9s %9s %9s %9s %8s %8s %s" check corner endpoint \
    a0_slack a0_delay slack delay change "%" flag]
  foreach row $rows {
    lassign $row check corner endpoint slack data_delay new_slack new_delay change share flag
    if {$flag eq "lost"} {
      puts $report [format "%-5s %-5s %-48s %9.1f %9.1f %9s %9s %8s %8s %s" $check $corner $endpoint $slack $data_delay - - - - $flag]
    } else {
      puts $report [format "%-5s %-5s %-48s %9.1f %9.1f %9.1f %9.1f %8.2f %8.3f %s" \
        $check $corner $endpoint $slack $data_delay $new_slack $new_delay $change $share $flag]
    }
  }
  close $report

  set flagged [llength [lsearch -all -index end $rows over]]
  set lost [llength [lsearch -all -index end $rows lost]]
  set summary [open $folder/rounds.tsv a]
  if {$round == 1} {
    puts $summary [join {round added resized vt_swapped moved moved_since_a0 moved_pct nets_rerouted
      setup_wns_before setup_wns_after setup_tns_after hold_wns_fast_before hold_wns_fast_after
      hold_wns_slow_after slew_violations_before slew_violations_after slew_worst_after
      untouched_paths paths_over_half_percent paths_lost} "\t"]
  }
  puts $summary [join [list $round [llength $added] [llength $resized] [llength $swapped] [llength $moved] \
    $moved_since_a0 [format %.3f [expr {100.0 * $moved_since_a0 / $a0_count}]] [dict size $rerouted] \
    [format %.1f [dict get $before setup_wns]] [format %.1f [dict get $after setup_wns]] \
    [format %.1f [dict get $after setup_tns]] [format %.1f [dict get $before hold_wns_fast]] \
    [format %.1f [dict get $after hold_wns_fast]] [format %.1f [dict get $after hold_wns_slow]] \
    [dict get $before slew_violations] [dict get $after slew_violations] [format %.1f [dict get $after slew_worst]] \
    [llength $rows] $flagged $lost] "\t"]
  close $summary


  utl::info FLW 1208 "B0 round $round, after: $after"
  write_db $::env(RESULTS_DIR)/6_final.odb
  if {[is_clean $after]} {
    set clean 1
    break
  }
}

# DATABASE
# The DEF, netlist and SDC are written in every case: the GDS, the views and flat timing are
# made from them.
if {$clean} {
  write_list $folder/clean [list $round]
}
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
