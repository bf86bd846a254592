set design $::env(DESIGN_NAME)
set stage $::env(HANDOFF_STAGE)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_FOLDER)

# SLOW CORNER
# The top reads its partitions as cells of their slow views and leaves the SRAM views out,
# so that its SDC names no SRAM.
if {[info exists ::env(HANDOFF_PARTITION_LIBS)]} {
  set libs [concat $::env(WC_NLDM_LIB_FILES) $::env(HANDOFF_PARTITION_LIBS)]
} else {
  set libs [concat $::env(WC_NLDM_LIB_FILES) [lsearch -all -inline -glob $::env(ADDITIONAL_LIBS) *fakeram*]]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# PARASITICS
source $::env(SET_RC_TCL)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# The flow reads the functional SDC with scan_en free. The hand-off gives each mode as
# sign-off reads it, with the mode's case analysis.
unset -nocomplain ::env(REASM_SCAN_FREE)
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(HANDOFF_SDC)
file mkdir $folder
write_sdc -no_timestamp $folder/${design}_$mode.sdc

# CLOCK ARRIVAL
# The registers' arrivals are the midpoints that the port budgets count from, behind the
# SDC's driver on clk. At the top, each partition's clock pin is listed as well.
if {$mode eq "func"} {
  lassign [::clock_arrival::measure clk] name pins means
  set report [open $folder/${design}_clock_slow.txt w]
  if {[dict size $pins] == 0} {
    puts $report "$design: clock not propagated at $stage, no arrivals"
  } else {
    set arrivals {}
    dict for {pin corners} $pins {
      lappend arrivals [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    set arrivals [lsort -real $arrivals]
    puts $report [format "%s registers %d, clock arrival at the slow corner: min %.1f, mean %.1f, max %.1f ps" \
      $design [llength $arrivals] [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [lindex $arrivals end]]
    foreach pin [get_pins -quiet {u_bank*/clk u_release/clk}] {
      set vertex [lindex [$pin vertices] 0]
      set early [dict values [::clock_arrival::edges $vertex rise min]]
      set late [dict values [::clock_arrival::edges $vertex rise max]]
      if {[llength $early] == 0 || [llength $late] == 0} {
        puts $report "[get_full_name $pin]: no clock arrival"
        continue
      }
      puts $report [format "%s arrival at the slow corner: early %.1f, late %.1f ps" [get_full_name $pin] \
        [expr {[lindex $early 0] * 1e12}] [expr {[lindex $late 0] * 1e12}]]
    }
  }
  close $report
}
utl::info FLW 1301 "handoff: ${design}_$mode.sdc written from $stage.odb"
