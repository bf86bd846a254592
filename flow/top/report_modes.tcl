source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# MODES
# Each mode is read on its own, with scan_en held as the mode holds it (the flow leaves it free).
unset -nocomplain ::env(REASM_SCAN_FREE)
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
set mode $::env(REPORT_MODE)
read_sdc constraints/reasm_top_$mode.sdc
if {[string match 5_* $stage] || [string match 6_* $stage]} {
  estimate_parasitics -global_routing
} else {
  # Clock wires as the tree step estimates them (pre_cts.tcl)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# SLACK
set summary [open $::env(REPORTS_DIR)/${stage}_$mode.txt w]
foreach scene {slow fast} {
  foreach side {max min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    set line [format "%-5s %-5s %-5s worst %8.1f ps  total %10.1f ps" $mode $scene [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns]
    puts $line
    puts $summary $line
  }
}

# CROSSINGS
# Worst slow-corner setup slack of each bus between the top and the partitions.
set crossings [list \
  "top to banks (ig_*)" [list -to [get_pins -quiet {u_bank0/ig_* u_bank2/ig_*}]] \
  "ingress feedthrough (igf_*)" [list -to [get_pins -quiet {u_bank1/ig_* u_bank3/ig_*}]] \
  "banks to top (ig_credit)" [list -through [get_pins -quiet u_bank*/ig_credit]] \
  "outbound feedthrough (obf_*)" [list -to [get_pins -quiet u_bank*/obf_*]] \
  "banks to release (ob_*)" [list -to [get_pins -quiet u_release/ob*]] \
  "release to banks (rb_*)" [list -to [get_pins -quiet u_bank*/rb_*]] \
  "return feedthrough (rbf_*)" [list -to [get_pins -quiet u_bank*/rbf_*]]]
foreach {label through} $crossings {
  set ends [find_timing_paths -path_delay max -scenes slow {*}$through -group_path_count 1]
  set slack [expr {[llength $ends] ? [format "%8.1f ps" [sta::time_sta_ui [[lindex $ends 0] slack]]] : "no path"}]
  set line [format "%-5s %-26s %s" $mode $label $slack]
  puts $line
  puts $summary $line
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/${stage}_${mode}_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  > $::env(REPORTS_DIR)/${stage}_${mode}_hold_fast.rpt
