# PARASITICS AFTER AN ECO
# The flow's final report extracts 6_final.spef from the database it writes. An ECO that edits
# 6_final.odb afterwards extracts again here, so that the partition's timing views
# (flow/top/abstract.tcl reads 6_final.spef) and the flat timing see the edited wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
if {![info exists ::env(RCX_RULES)] || $::env(RCX_RULES) eq ""} {
  utl::error FLW 1111 "extraction: the platform names no RCX_RULES"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
file delete $::env(DESIGN_NAME).totCap
utl::info FLW 1112 "extraction: $::env(RESULTS_DIR)/6_final.spef written from 6_final.odb"
