proc fail {message} {
  utl::error FLW 1301 "vt eco: $message"
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# INPUTS
if {![info exists ::env(VT_ECO_SDC)] || ![file readable $::env(VT_ECO_SDC)]} {
  fail "cannot read the constraints named by VT_ECO_SDC"
}
foreach corner $::env(CORNERS) {
  set key "[string toupper $corner]_LIB_FILES"
  if {![info exists ::env($key)] || [llength $::env($key)] == 0} {
    fail "no Liberty files for corner $corner ($key)"
  }
  foreach lib $::env($key) {
    if {![file readable $lib]} {
      fail "cannot read Liberty $lib"
    }
  }
}
set database $::env(RESULTS_DIR)/6_final.odb
set parasitics $::env(RESULTS_DIR)/6_final.spef
foreach file [list $database $parasitics] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# SESSION
# The port budgets count from the mean arrival of the built tree, so the SDC is read after the
# routed parasitics, with the tree marked as built. Each corner reads the extraction itself,
# or the fast corner's hold is read a few picoseconds off.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_sdc $::env(VT_ECO_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

foreach vt {R L SL} {
  if {[llength [get_lib_cells -quiet */INVx2_ASAP7_75t_$vt]] == 0} {
    fail "no Liberty view of the ${vt} flavour"
  }
}

# Every loaded net must stay annotated, or a swap would look faster than it is.
proc unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  set count 0
  foreach {- number} [regexp -all -inline {Found (\d+) (?:partially )?unannotated} $text] {
    incr count $number
  }
  if {![regexp {Found \d+ unannotated} $text]} {
    fail "cannot read the parasitic annotation report"
  }
  return $count
}
set unannotated_before [unannotated]

proc slacks {} {
  set found {}
  foreach {scene delay} {slow max fast min slow min} {
    set slack [worst_slack -scene $scene -$delay]
    if {![string is double -strict $slack]} {
      fail "no $delay slack at the $scene corner"
    }
    lappend found $slack
  }
  return $found
}
set before [slacks]
set setup_endpoints_before [llength [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
  -group_path_count 1000 -endpoint_path_count 1]]
utl::info FLW 1302 "vt eco: before, setup [lindex $before 0] ps at slow on $setup_endpoints_before endpoints, hold [lindex $before 1] ps at fast, [lindex $before 2] ps at slow"

# CANDIDATES
# A cell may take the next faster flavour of its own footprint: R to L, L to SL. Clock cells,
# clock gates, do-not-touch cells and registers stay as they are (registers only with
# VT_ECO_REGISTERS=1).
set block [ord::get_db_block]
set allow_registers [expr {[info exists ::env(VT_ECO_REGISTERS)] && $::env(VT_ECO_REGISTERS)}]
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]

proc faster {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
    return ""
  }
  set next ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
  if {[[ord::get_db] findMaster $next] eq "NULL" || [llength [get_lib_cells -quiet */$next]] == 0} {
    return ""
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $next]} {
      return ""
    }
  }
  return $next
}

proc swappable {inst} {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [string match ICG* [$master getName]]} {
    return 0
  }
  if {[$master isSequential] && !$::allow_registers} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Output pins of the swappable cells on one path, from its endpoint back to the launching
# register; the clock part of the path is left out.
proc path_outputs {end} {
  set found {}
  foreach pin [[$end path] pins] {
    if {[get_property $pin is_register_clock]} {
      break
    }
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[swappable $inst] && [faster [[$inst getMaster] getName]] ne ""} {
      lappend found $pin
    }
  }
  return $found
}

proc swap {inst master} {
  replace_cell [$inst getName] [lindex [get_lib_cells */$master] 0]
  if {[[$inst getMaster] getName] ne $master} {
    fail "[$inst getName] did not take $master"
  }
}

# SLVT SHARE
# Counted as the Vt mix check counts it, over core cells without taps and fill. A swap to SL is
# skipped once the share would pass VT_ECO_SLVT_SHARE, which stays below the level's limit.
set slvt_share [expr {[info exists ::env(VT_ECO_SLVT_SHARE)] ? $::env(VT_ECO_SLVT_SHARE) : 30.0}]
set core_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr core_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$core_cells == 0} {
  fail "no core cells in the database"
}
set capped 0

# SETUP
# Each round takes the worst failing endpoints at the slow corner and moves every swappable
# cell on their paths one flavour faster.
set setup_margin [expr {[info exists ::env(VT_ECO_SETUP_MARGIN)] ? $::env(VT_ECO_SETUP_MARGIN) : 0}]
set path_count [expr {[info exists ::env(VT_ECO_PATHS)] ? $::env(VT_ECO_PATHS) : 20}]
set rounds [expr {[info exists ::env(VT_ECO_ROUNDS)] ? $::env(VT_ECO_ROUNDS) : 10}]
set original [dict create]
set output_pin [dict create]
set swap_round [dict create]

for {set round 1} {$round <= $rounds} {incr round} {
  set worst [worst_slack -scene slow -max]
  if {$worst >= $setup_margin} {
    break
  }
  set ends [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set targets [dict create]
  foreach end $ends {
    foreach pin [path_outputs $end] {
      dict set targets [[sta::sta_to_db_pin $pin] getInst] $pin
    }
  }
  if {[dict size $targets] == 0} {
    utl::warn FLW 1303 "vt eco: round $round, [llength $ends] paths at $worst ps and no cell left to swap"
    break
  }
  set swapped 0
  dict for {inst pin} $targets {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set next [faster $master]
    if {[string match *_SL $next]} {
      if {100.0 * ($slvt_cells + 1) / $core_cells > $slvt_share} {
        incr capped
        continue
      }
      incr slvt_cells
    }
    incr swapped
    if {![dict exists $original $name]} {
      dict set original $name $master
      dict set output_pin $name $pin
    }
    dict set swap_round $name $round
    swap $inst $next
  }
  utl::info FLW 1304 "vt eco: round $round, $swapped cells on [llength $ends] paths swapped, setup was $worst ps"
  if {$swapped == 0} {
    utl::warn FLW 1308 "vt eco: round $round, every cell left is held by the SLVT share of $slvt_share%"
    break
  }
}

# HOLD
# A swapped cell whose paths now miss hold by the margin, at either corner, goes back to its
# own flavour.
set hold_margin [expr {[info exists ::env(VT_ECO_HOLD_MARGIN)] ? $::env(VT_ECO_HOLD_MARGIN) : 0}]
set undone {}
set hold_through [dict create]
dict for {name pin} $output_pin {
  set worst ""
  foreach scene {fast slow} {
    set ends [find_timing_paths -path_delay min -scenes $scene -through $pin]
    if {[llength $ends]} {
      set slack [[lindex $ends 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  dict set hold_through $name $worst
  if {$worst ne "" && $worst * 1e12 < $hold_margin} {
    lappend undone $name
  }
}
foreach name $undone {
  swap [$block findInst $name] [dict get $original $name]
  utl::warn FLW 1305 "vt eco: $name back to [dict get $original $name], hold [ps [dict get $hold_through $name]] ps through it"
}

# REPORT
set after [slacks]
if {[unannotated] != $unannotated_before} {
  fail "unannotated nets went from $unannotated_before to [unannotated]"
}
set setup_endpoints_after [llength [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
  -group_path_count 1000 -endpoint_path_count 1]]
puts [format "%-64s %-26s %-26s %5s %8s" instance from to round hold_ps]
dict for {name master} $original {
  if {$name in $undone} {
    continue
  }
  set hold [dict get $hold_through $name]
  puts [format "%-64s %-26s %-26s %5d %8s" $name $master [[[$block findInst $name] getMaster] getName] \
    [dict get $swap_round $name] [expr {$hold eq "" ? "-" : [ps $hold]}]]
}
puts [format "%-22s %10s %10s" "worst slack (ps)" before after]
foreach label {"setup, slow" "hold, fast" "hold, slow"} old $before new $after {
  puts [format "%-22s %10.1f %10.1f" $label $old $new]
}
puts [format "%-22s %10d %10d" "setup misses, slow" $setup_endpoints_before $setup_endpoints_after]
set kept [expr {[dict size $original] - [llength $undone]}]
utl::info FLW 1306 "vt eco: $kept cells swapped, [llength $undone] undone for hold"
utl::info FLW 1309 "vt eco: SLVT share [format %.2f [expr {100.0 * $slvt_cells / $core_cells}]]% before hold undoes, $capped swaps to SL held by the $slvt_share% cap"

# WRITE
# The routed database is edited in place; the DEF, from which the GDS is streamed, and the
# netlist are written again from it, as the final report writes them.
if {$kept > 0} {
  write_db $database
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
}
if {[lindex $after 0] < 0} {
  utl::warn FLW 1307 "vt eco: setup still misses by [lindex $after 0] ps at the slow corner"
}
