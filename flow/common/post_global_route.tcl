# REPAIR AT GLOBAL ROUTE
# The partitions repair after the tree only (SKIP_INCREMENTAL_REPAIR = 1), and the routed
# release-r8 then missed what the tree-step estimate could not see: hold at 157 input ports by
# up to 28.4 ps (the flow's own final report read -21.0 ps on the same path), data transitions
# over 120 ps at 595 pins, up to 157 ps, where routed wires run longer than estimated, and
# output setup by up to 18.0 ps. Here the flow repairs again on global-route parasitics, at
# both corners, before the detailed router runs. Setup repair is bounded as after the tree,
# and hold repair keeps 20 ps of margin, since hold at the ports read 7 ps worse at sign-off
# than in the flow's final report. Only the repaired nets are routed again.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::info FLW 1101 [format "before repair at global route: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Hold repair is bounded too: on the first run with this hook (release-r10) it spent 40
# minutes on one scan input that it could not mend. Setup, met after its first repair there,
# read -83.7 ps once hold buffers were in and the nets routed again, so setup is repaired a
# second time last.
# REASM_GRT_SETUP_ITERATIONS bounds each setup repair (default 300); 0 skips setup repair here.
set setup_iterations 300
if {[info exists ::env(REASM_GRT_SETUP_ITERATIONS)]} {
  set setup_iterations $::env(REASM_GRT_SETUP_ITERATIONS)
}
estimate_parasitics -global_routing
global_route -start_incremental
if {$setup_iterations > 0} {
  repair_timing_helper -setup -max_iterations $setup_iterations
}
# -max_iterations did not bound that loop either (bank-r9: 2,010 iterations at a bound of 1,500,
# 2,086 buffers, all for one scan input that it could not mend), so the buffers it may add are
# capped too. Reaching the cap stops the command with an error (RSZ-0060); the buffers it
# inserted stay, and what is left is mended by hand below.
if {[catch {repair_timing -hold -hold_margin 20 -max_iterations 1500 -max_buffer_percent 1.5 -verbose} message]} {
  utl::warn FLW 1106 "hold repair at global route stopped: $message"
}
source flow/common/mend_hold.tcl
mend_hold grt
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
utl::info FLW 1103 [format "after hold repair at global route: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$setup_iterations > 0} {
  global_route -start_incremental
  repair_timing_helper -setup -max_iterations [expr {min(150, $setup_iterations)}]
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt
}

estimate_parasitics -global_routing
utl::info FLW 1102 [format "after repair at global route: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
